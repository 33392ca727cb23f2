#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_cells.py : approved cells and threshold mix of netlists
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<mark>[^\s])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "logic",
                "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "genvar"}
THRESHOLD_NAMES = ["RVT", "LVT", "SLVT"]
SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ["fill", "tap", "decap"]


class NetlistError(Exception):
    pass


def statements(text):
    """Yield token lists, one per statement; module and endmodule stand alone."""
    current = []
    depth = 0
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        token = match.group(0)
        if kind == "mark" and token in "([{":
            depth += 1
        elif kind == "mark" and token in ")]}":
            depth -= 1
        if kind == "name" and token == "endmodule" and depth == 0:
            if current:
                raise NetlistError(f"statement before endmodule is not closed: {' '.join(current[:6])}")
            yield ["endmodule"]
            continue
        if kind == "mark" and token == ";" and depth == 0:
            yield current
            current = []
            continue
        current.append(token)
    if current:
        raise NetlistError(f"text after the last statement: {' '.join(current[:6])}")


def skip_group(tokens, index):
    """Return the index after the bracketed group that starts at tokens[index]."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    closing = pairs[tokens[index]]
    opening = tokens[index]
    level = 0
    for position in range(index, len(tokens)):
        if tokens[position] == opening:
            level += 1
        elif tokens[position] == closing:
            level -= 1
            if level == 0:
                return position + 1
    raise NetlistError("unbalanced brackets")


def instances_of(tokens):
    """Parse 'TYPE [#(...)] name [range] (...) {, name (...)}' into (type, count)."""
    kind = tokens[0]
    index = 1
    if index < len(tokens) and tokens[index] == "#":
        index = skip_group(tokens, index + 1)
    count = 0
    while True:
        if index >= len(tokens) or not re.match(r"\\|[A-Za-z_]", tokens[index]):
            raise NetlistError(f"cannot read instance statement: {' '.join(tokens[:8])}")
        index += 1
        width = 1
        if index < len(tokens) and tokens[index] == "[":
            end = skip_group(tokens, index)
            inner = tokens[index + 1:end - 1]
            if len(inner) == 3 and inner[1] == ":" and inner[0].isdigit() and inner[2].isdigit():
                width = abs(int(inner[0]) - int(inner[2])) + 1
            else:
                raise NetlistError(f"cannot read instance array range: {' '.join(tokens[:8])}")
            index = end
        if index >= len(tokens) or tokens[index] != "(":
            raise NetlistError(f"cannot read instance statement: {' '.join(tokens[:8])}")
        index = skip_group(tokens, index)
        count += width
        if index == len(tokens):
            return kind, count
        if tokens[index] != ",":
            raise NetlistError(f"cannot read instance statement: {' '.join(tokens[:8])}")
        index += 1


def read_netlist(path):
    """Return {module: Counter(instance type -> count)}."""
    modules = {}
    current = None
    for tokens in statements(path.read_text(errors="replace")):
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            if current is not None:
                raise NetlistError("module inside module")
            current = tokens[1]
            modules[current] = Counter()
        elif head == "endmodule":
            if current is None:
                raise NetlistError("endmodule without module")
            current = None
        elif current is None:
            raise NetlistError(f"statement outside a module: {' '.join(tokens[:6])}")
        elif head in DECLARATIONS:
            continue
        else:
            kind, count = instances_of(tokens)
            modules[current][kind] += count
    if current is not None:
        raise NetlistError(f"module {current} has no endmodule")
    if not modules:
        raise NetlistError("no module found")
    return modules


def flatten(modules, top):
    """Leaf cell counts of the top, with every hierarchical instance expanded."""
    memo = {}

    def leaves(name, trail):
        if name in trail:
            raise NetlistError(f"recursive module {name}")
        if name not in memo:
            total = Counter()
            for kind, count in modules[name].items():
                if kind in modules:
                    for leaf, inner in leaves(kind, trail | {name}).items():
                        total[leaf] += inner * count
                else:
                    total[kind] += count
            memo[name] = total
        return memo[name]

    return leaves(top, frozenset())


def find_top(modules, requested):
    if requested:
        if requested not in modules:
            raise NetlistError(f"top module {requested} not found")
        return requested
    used = {kind for body in modules.values() for kind in body}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {tops}; give --top")
    return tops[0]


def load_approved(path):
    approved = {}
    for line in path.read_text().splitlines():
        line = line.split("#")[0].split()
        if not line:
            continue
        if len(line) != 3:
            raise NetlistError(f"{path}: cannot read line {' '.join(line)}")
        approved[line[0]] = (line[1], line[2])
    if not approved:
        raise NetlistError(f"{path} lists no cells")
    return approved


def load_reasons(path):
    reasons = {}
    if path.exists():
        for line in path.read_text().splitlines()[1:]:
            fields = line.split("\t")
            if len(fields) >= 7 and fields[5] == "removed":
                reasons[fields[0]] = fields[6]
    return reasons


def check(path, top, approved, reasons, slvt_limit):
    modules = read_netlist(path)
    top = find_top(modules, top)
    leaves = flatten(modules, top)

    thresholds = Counter()
    physical = Counter()
    macros = Counter()
    refused = Counter()
    for kind, count in leaves.items():
        if kind not in approved:
            refused[kind] += count
            suffix = re.search(r"_ASAP7_75t_([A-Z]+)$", kind)
            if suffix and suffix.group(1) in SUFFIXES:
                thresholds[SUFFIXES[suffix.group(1)]] += count
            continue
        category, threshold = approved[kind]
        if category in PHYSICAL:
            physical[category] += count
        elif category == "macro":
            macros[kind] += count
        else:
            thresholds[threshold] += count

    standard = sum(thresholds.values())
    lines = [f"netlist {path} (top {top})"]
    lines.append(f"  {'standard cells':22s} {standard:8d}")
    for threshold in THRESHOLD_NAMES:
        share = 100.0 * thresholds[threshold] / standard if standard else 0.0
        lines.append(f"  {threshold:22s} {thresholds[threshold]:8d} {share:7.2f} %")
    for category in PHYSICAL:
        lines.append(f"  {category:22s} {physical[category]:8d}")
    for name in sorted(macros):
        lines.append(f"  {name:22s} {macros[name]:8d}")

    failures = []
    if standard == 0:
        failures.append("no standard cell found")
    slvt_share = 100.0 * thresholds["SLVT"] / standard if standard else 0.0
    if slvt_share > slvt_limit:
        failures.append(f"SLVT share {slvt_share:.2f} % is over {slvt_limit:g} %")
    if refused:
        failures.append(f"{sum(refused.values())} instances of {len(refused)} cells outside the approved list")
        for kind in sorted(refused):
            lines.append(f"  refused {kind:30s} {refused[kind]:8d}  {reasons.get(kind, 'not in the approved list')}")
    for failure in failures:
        lines.append(f"  FAIL {failure}")
    lines.append(f"  result {'FAIL' if failures else 'PASS'}")
    return not failures, lines, {"standard": standard, "slvt_pct": slvt_share}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--approved", type=Path, default=Path("build/libs/approved_cells.txt"))
    parser.add_argument("--table", type=Path, default=Path("build/libs/cells.tsv"))
    parser.add_argument("--top")
    parser.add_argument("--slvt-max", type=float, default=32.0)
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    report = []
    passed = True
    try:
        approved = load_approved(args.approved)
        reasons = load_reasons(args.table)
        for path in args.netlists:
            if not path.is_file():
                raise NetlistError(f"{path}: no such netlist")
            good, lines, _ = check(path, args.top, approved, reasons, args.slvt_max)
            passed &= good
            report.extend(lines)
    except (NetlistError, OSError) as error:
        report.append(f"check_cells: cannot check: {error}")
        print("\n".join(report))
        if args.report:
            args.report.write_text("\n".join(report) + "\n")
        return 2

    report.append(f"check_cells: {len(args.netlists)} netlists, {'PASS' if passed else 'FAIL'}")
    print("\n".join(report))
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(report) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
