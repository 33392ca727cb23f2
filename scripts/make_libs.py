#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_libs.py : restricted ASAP7 Liberty files and cell lists
# ----------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FAMILIES = {"AO": "211120", "OA": "211120", "INVBUF": "220122", "SIMPLE": "211120", "SEQ": "220123"}
THRESHOLDS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ["SS", "TT", "FF"]
MACROS = ["fakeram_256x128", "fakeregfile_32x46"]
CELL_LEFS = {"RVT": "asap7sc7p5t_28_R_1x_220121a.lef",
             "LVT": "asap7sc7p5t_28_L_1x_220121a.lef",
             "SLVT": "asap7sc7p5t_28_SL_1x_220121a.lef"}
# Multi-bit flops of the kit that are typical-only placeholders, never used here.
PLACEHOLDER_LIBS = ["DFFHQNH2V2X", "DFFHQNV2X", "DFFHQNV4X"]

TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|[{}]|\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', re.S)
SEQUENTIAL = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', re.M)
CLOCK_GATE = re.compile(r'clock_gating_integrated_cell')
INPUT_PIN = re.compile(r'direction\s*:\s*"?input"?\s*;')
FRACTIONAL = re.compile(r'x\d*p\d+')
COMPOUND = re.compile(r'^(AOI?\d|OAI?\d|A2O1A1|O2A1O1)')


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="utf-8") as handle:
        return handle.read()


def cell_spans(text):
    """Yield (name, start, end) of each cell group at library level, whole lines."""
    depth = 0
    pending = None
    scanner = TOKEN.finditer(text)
    for match in scanner:
        token = match.group(0)
        if token == "{":
            depth += 1
            if pending is None or depth != 2:
                continue
            name, start = pending
            pending = None
            for inner in scanner:
                if inner.group(0) == "{":
                    depth += 1
                elif inner.group(0) == "}":
                    depth -= 1
                    if depth == 1:
                        break
            else:
                raise ValueError(f"cell {name} is not closed")
            newline = text.find("\n", inner.end())
            end = len(text) if newline < 0 else newline + 1
            yield name, text.rfind("\n", 0, start) + 1, end
        elif token == "}":
            depth -= 1
        elif token.startswith("cell") and depth == 1:
            pending = (match.group(1), match.start())
    if depth != 0:
        raise ValueError("unbalanced braces in library")


def classify(name, body, threshold):
    """Return (class, inputs, reason); reason is empty for a kept cell."""
    base = name.split("_ASAP7_")[0]
    inputs = len(INPUT_PIN.findall(body))
    if CLOCK_GATE.search(body):
        kind = "clock_gate"
    elif SEQUENTIAL.search(body):
        kind = "sequential"
    else:
        kind = "logic"

    if kind == "logic" and FRACTIONAL.search(base):
        return kind, inputs, "fractional drive"
    if kind == "logic" and COMPOUND.match(base) and inputs > 4:
        return kind, inputs, f"compound gate of {inputs} inputs"
    if threshold == "SLVT" and kind != "logic":
        return kind, inputs, f"SLVT {kind.replace('_', ' ')}"
    return kind, inputs, ""


def source_file(kit, family, threshold, corner):
    stem = f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_{FAMILIES[family]}"
    found = [path for path in (kit / f"{stem}.lib", kit / f"{stem}.lib.gz") if path.exists()]
    if len(found) != 1:
        sys.exit(f"make_libs: expected one file for {stem}, found {len(found)}")
    return found[0], stem


def lef_macros(path):
    return re.findall(r'^MACRO\s+(\S+)', path.read_text(), re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/libs")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("make_libs: FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "asap7"
    kit = platform / "lib" / "NLDM"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = set()

    # filter every library by removal only
    table = {}
    kept_by_corner = {corner: set() for corner in CORNERS}
    file_rows = []
    for family in FAMILIES:
        for threshold in THRESHOLDS:
            for corner in CORNERS:
                path, stem = source_file(kit, family, threshold, corner)
                text = read_text(path)
                pieces = []
                position = 0
                kept = removed = 0
                for name, start, end in cell_spans(text):
                    kind, inputs, reason = classify(name, text[start:end], threshold)
                    table.setdefault(name, (threshold, kind, inputs, reason, family))
                    if table[name][3] != reason:
                        sys.exit(f"make_libs: {name} is judged differently across corners")
                    if reason:
                        pieces.append(text[position:start])
                        position = end
                        removed += 1
                    else:
                        kept_by_corner[corner].add(name)
                        kept += 1
                pieces.append(text[position:])
                # Each file is replaced whole, since the flow may be reading it.
                if kept:
                    temporary = out / f".{stem}.lib.part"
                    temporary.write_text("".join(pieces))
                    os.replace(temporary, out / f"{stem}.lib")
                    written.add(f"{stem}.lib")
                file_rows.append((f"{stem}.lib" if kept else f"{stem} (not written)", kept, removed))

    for stale in out.glob("*.lib"):
        if stale.name not in written:
            stale.unlink()

    if not (kept_by_corner["SS"] == kept_by_corner["TT"] == kept_by_corner["FF"]):
        sys.exit("make_libs: the corners keep different cells")
    approved = kept_by_corner["SS"]

    # physical cells stay whatever their drive name
    physical = {}
    for threshold, lef in CELL_LEFS.items():
        for name in lef_macros(platform / "lef" / lef):
            if name.startswith("TAPCELL"):
                physical[name] = (threshold, "tap")
            elif name.startswith("FILLER"):
                physical[name] = (threshold, "fill")
            elif name.startswith("DECAP"):
                physical[name] = (threshold, "decap")

    # cell lists
    with open(out / "approved_cells.txt", "w") as handle:
        handle.write("# cell  class  threshold\n")
        for name in sorted(approved):
            threshold, kind = table[name][0], table[name][1]
            handle.write(f"{name} {kind} {threshold}\n")
        for name in sorted(physical):
            threshold, kind = physical[name]
            handle.write(f"{name} {kind} {threshold}\n")
        for name in MACROS:
            handle.write(f"{name} macro -\n")

    refused = set(table) - approved
    for threshold, lef in CELL_LEFS.items():
        refused |= set(lef_macros(platform / "lef" / lef)) - approved - set(physical)
    for family in PLACEHOLDER_LIBS:
        for path in kit.glob(f"asap7sc7p5t_{family}_*_nldm_FAKE.lib"):
            refused |= {name for name, _, _ in cell_spans(path.read_text())}
    (out / "dont_use_cells.txt").write_text("".join(f"{name}\n" for name in sorted(refused)))

    with open(out / "cells.tsv", "w") as handle:
        handle.write("cell\tthreshold\tfamily\tclass\tinputs\tstatus\treason\n")
        for name in sorted(table):
            threshold, kind, inputs, reason, family = table[name]
            status = "removed" if reason else "approved"
            handle.write(f"{name}\t{threshold}\t{family}\t{kind}\t{inputs}\t{status}\t{reason}\n")

    # summary
    lines = ["Restricted libraries from " + str(kit), ""]
    lines.append(f"{'file':60s} {'kept':>5s} {'removed':>8s}")
    for name, kept, removed in file_rows:
        lines.append(f"{name:60s} {kept:5d} {removed:8d}")
    lines.append("")
    lines.append(f"{'threshold':10s} {'logic':>6s} {'sequential':>11s} {'clock_gate':>11s} {'removed':>8s}")
    for threshold in THRESHOLDS:
        counts = {"logic": 0, "sequential": 0, "clock_gate": 0}
        removed = 0
        for name, row in table.items():
            if row[0] != threshold:
                continue
            if name in approved:
                counts[row[1]] += 1
            else:
                removed += 1
        lines.append(f"{threshold:10s} {counts['logic']:6d} {counts['sequential']:11d} "
                     f"{counts['clock_gate']:11d} {removed:8d}")
    reasons = {}
    for row in table.values():
        if row[3]:
            key = row[3] if not row[3].startswith("compound") else "compound gate over 4 inputs"
            reasons[key] = reasons.get(key, 0) + 1
    lines.append("")
    for key in sorted(reasons):
        lines.append(f"removed, {key}: {reasons[key]}")
    lines.append(f"approved library cells: {len(approved)}")
    lines.append(f"approved physical cells: {len(physical)}")
    lines.append(f"dont-use names: {len(refused)}")
    lines.append("left out whole: the SRAM-flavour libraries, the placeholder multi-bit flops ("
                 + ", ".join(PLACEHOLDER_LIBS) + ") and any second dated copy of a file")
    flops = sorted(name for name in approved if table[name][1] != "logic")
    lines.append("")
    lines.append("sequential cells kept: " + " ".join(flops))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
