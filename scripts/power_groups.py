#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_groups.py : instance power summed by cell group
# ----------------------------------------------------------------------

import argparse
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_cells import NetlistError, skip_group, statements

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COMPONENTS = ["internal", "switching", "leakage", "total"]

GROUPS = [
    ("ram", "RAM macros"),
    ("regfile", "regfile macros"),
    ("clock", "clock tree"),
    ("flop", "flops"),
    ("hold", "hold cells"),
    ("repair", "rebuffer and repair cells"),
    ("port", "port buffers"),
    ("logic", "other logic"),
    ("physical", "physical cells"),
]
MACRO_GROUPS = {"ram", "regfile"}
OUTSIDE_STANDARD = MACRO_GROUPS | {"physical"}

# ----------------------------------------------------------------------
# Cell and instance names
# ----------------------------------------------------------------------

PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
RAM_CELL = re.compile(r"^fakeram_")
REGFILE_CELL = re.compile(r"^fakeregfile_")
CLOCK_GATE_CELL = re.compile(r"^ICG")
SEQUENTIAL_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
REPEATER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")

CLOCK_NAME = re.compile(r"^(clkbuf_|clkload)")
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_NAME = re.compile(r"^(input\d+|output\d+|port_buffer_.+|scan_(in|out)_\d+_buffer)$")
REPAIR_NAME = re.compile(r"^(rebuffer|remap|load_slew|split|wire|max_length|max_cap|fanout|clone|gate_clone)\d+$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")

# clock pins of flops, clock gates and macros
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


class TableError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Clock network from the netlist
# ----------------------------------------------------------------------

def connections(tokens):
    """Pin to net of one instance statement; buses and constants map to None."""
    pins = {}
    index = 2
    if tokens[1] == "#":
        raise NetlistError(f"parameters on leaf instance: {' '.join(tokens[:6])}")
    if index >= len(tokens) or tokens[index] != "(":
        raise NetlistError(f"cannot read instance statement: {' '.join(tokens[:6])}")
    end = skip_group(tokens, index)
    index += 1
    while index < end - 1:
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != "." or tokens[index + 2] != "(":
            raise NetlistError(f"cannot read pin list of {tokens[1]}")
        pin = tokens[index + 1]
        close = skip_group(tokens, index + 2)
        inner = tokens[index + 3:close - 1]
        pins[pin] = plain(inner[0]) if len(inner) == 1 and not inner[0][0].isdigit() else None
        index = close
    return pins


def clock_network(path):
    """Repeaters and clock gates that some clock pin is reached through."""
    # Repeaters pass the clock from A to Y, clock gates from CLK to GCLK.
    cells = {}
    drivers = {}
    sinks = []
    for tokens in statements(path.read_text(errors="replace")):
        if not tokens or tokens[0] in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
            continue
        cell, name = tokens[0], plain(tokens[1])
        pins = connections(tokens)
        cells[name] = cell
        if REPEATER_CELL.match(cell) and pins.get("Y"):
            drivers[pins["Y"]] = (name, pins.get("A"))
        elif CLOCK_GATE_CELL.match(cell) and pins.get("GCLK"):
            drivers[pins["GCLK"]] = (name, pins.get("CLK"))
        for pin in CLOCK_PINS & pins.keys():
            if pins[pin] and not REPEATER_CELL.match(cell):
                sinks.append(pins[pin])
    if not cells:
        raise NetlistError("no instance found")

    network = set()
    pending = list(sinks)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in drivers:
            name, source = drivers[net]
            network.add(name)
            if source:
                pending.append(source)
    return network, set(cells)


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def classify(name, cell, clock_cells):
    if PHYSICAL_CELL.match(cell):
        return "physical"
    if RAM_CELL.match(cell):
        return "ram"
    if REGFILE_CELL.match(cell):
        return "regfile"
    if CLOCK_GATE_CELL.match(cell) or CLOCK_NAME.match(name) or name in clock_cells:
        return "clock"
    if SEQUENTIAL_CELL.match(cell):
        return "flop"
    if HOLD_NAME.match(name):
        return "hold"
    if PORT_NAME.match(name):
        return "port"
    if REPAIR_NAME.match(name):
        return "repair"
    if SYNTHESIS_NAME.match(name) or "." in name or TIE_CELL.match(cell):
        return "logic"
    return None


def read_table(path, clock_cells, problems):
    """Sum each group's power in watts; rows that cannot be read go to problems."""
    if not path.is_file():
        raise TableError(f"{path}: no such table")
    sums = {key: dict.fromkeys(COMPONENTS, 0.0) for key, _ in GROUPS}
    counts = defaultdict(int)
    seen = set()
    ungrouped = []
    traced_only = 0
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise TableError(f"{path}: header is {header}, expected {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                problems.append(f"{path} line {number}: {len(fields)} fields, expected {len(HEADER)}")
                continue
            name, cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                problems.append(f"{path} line {number}: cannot read the power of {name}")
                continue
            if not name or not cell or not all(math.isfinite(value) and value >= 0.0 for value in values):
                problems.append(f"{path} line {number}: empty name or negative or unknown power")
                continue
            # The timer sums in single precision, so a total may differ from its parts in the 8th digit.
            if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-15:
                problems.append(f"{path} line {number}: total of {name} is not the sum of its parts")
                continue
            if name in seen:
                problems.append(f"{path} line {number}: {name} listed twice")
                continue
            seen.add(name)
            group = classify(name, cell, clock_cells)
            if group == "clock" and not (CLOCK_GATE_CELL.match(cell) or CLOCK_NAME.match(name)):
                traced_only += 1
            if group is None:
                ungrouped.append(f"{name} ({cell})")
                continue
            counts[group] += 1
            for component, value in zip(COMPONENTS, values):
                sums[group][component] += value
    if not seen:
        problems.append(f"{path}: no instance rows")
    for entry in ungrouped[:20]:
        problems.append(f"{path}: instance {entry} is in no group")
    if len(ungrouped) > 20:
        problems.append(f"{path}: {len(ungrouped) - 20} more instances are in no group")
    if sums["physical"]["total"] > 0.0:
        problems.append(f"{path}: physical cells draw {sums['physical']['total']:.3g} W, expected none")
    return sums, counts, seen, traced_only


def subtotal(sums, keys):
    return {component: sum(sums[key][component] for key in keys) for component in COMPONENTS}


def macro_figures(path, counts):
    """Macro power that the specification adds on top of Liberty, in watts."""
    limits = tomllib.loads(path.read_text())
    figures = limits.get("power", {}).get("macro_mw", {})
    if not figures:
        raise TableError(f"{path}: no [power] macro_mw figures")
    added = 0.0
    lines = []
    for cell, milliwatts in sorted(figures.items()):
        group = "ram" if RAM_CELL.match(cell) else "regfile" if REGFILE_CELL.match(cell) else None
        if group is None:
            raise TableError(f"{path}: macro {cell} fits no macro group")
        added += counts[group] * milliwatts * 1e-3
        lines.append(f"{cell} {counts[group]} x {milliwatts:g} mW")
    return added, lines


# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

def milliwatts(value):
    return f"{value * 1e3:10.3f}"


def single_report(sums, counts, rows, figures):
    lines = [f"{'group':28s} {'cells':>8s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total':>10s}  (mW)"]
    for key, label in GROUPS:
        lines.append(f"{label:28s} {counts[key]:8d} " + " ".join(milliwatts(sums[key][c]) for c in COMPONENTS))
    standard_keys = [key for key, _ in GROUPS if key not in OUTSIDE_STANDARD]
    standard = subtotal(sums, standard_keys)
    everything = subtotal(sums, [key for key, _ in GROUPS])
    standard_count = sum(counts[key] for key in standard_keys)
    lines.append(f"{'standard cells':28s} {standard_count:8d} " + " ".join(milliwatts(standard[c]) for c in COMPONENTS))
    lines.append(f"{'all instances':28s} {rows:8d} " + " ".join(milliwatts(everything[c]) for c in COMPONENTS))
    if figures:
        added, notes = figures
        lines.append(f"{'macro figures added':28s} {'':8s} {'':10s} {'':10s} {'':10s} {milliwatts(added)}  ({', '.join(notes)})")
        lines.append(f"{'total with macro figures':28s} {'':8s} {'':10s} {'':10s} {'':10s} {milliwatts(everything['total'] + added)}")
    return lines


def compare_report(before, after, labels):
    (before_sums, before_counts, _), (after_sums, after_counts, _) = before, after
    first, second = (label[:10] for label in labels)
    lines = [f"{'group':28s} {'cells':>8s} {'cells':>8s} {first:>10s} {second:>10s} {'change':>10s} {'change':>8s}",
             f"{'':28s} {first[:8]:>8s} {second[:8]:>8s} {'mW':>10s} {'mW':>10s} {'mW':>10s} {'%':>8s}"]

    def row(label, count_before, count_after, value_before, value_after):
        change = value_after - value_before
        percent = f"{100.0 * change / value_before:8.1f}" if value_before > 0.0 else f"{'':8s}"
        return (f"{label:28s} {count_before:8d} {count_after:8d} {milliwatts(value_before)} "
                f"{milliwatts(value_after)} {milliwatts(change)} {percent}")

    for key, label in GROUPS:
        lines.append(row(label, before_counts[key], after_counts[key],
                         before_sums[key]["total"], after_sums[key]["total"]))
    standard_keys = [key for key, _ in GROUPS if key not in OUTSIDE_STANDARD]
    standard_before = subtotal(before_sums, standard_keys)
    standard_after = subtotal(after_sums, standard_keys)
    count_before = sum(before_counts[key] for key in standard_keys)
    count_after = sum(after_counts[key] for key in standard_keys)
    for component in COMPONENTS:
        lines.append(row(f"standard cells, {component}", count_before, count_after,
                         standard_before[component], standard_after[component]))
    all_keys = [key for key, _ in GROUPS]
    lines.append(row("all instances", sum(before_counts.values()), sum(after_counts.values()),
                     subtotal(before_sums, all_keys)["total"], subtotal(after_sums, all_keys)["total"]))
    return lines


def load(path, netlist, problems, report):
    clock_cells = set()
    if netlist:
        if not netlist.is_file():
            raise TableError(f"{netlist}: no such netlist")
        clock_cells, instances = clock_network(netlist)
        report.append(f"netlist {netlist}: {len(instances)} instances, "
                      f"{len(clock_cells)} repeaters and gates on clock nets")
    sums, counts, names, traced_only = read_table(path, clock_cells, problems)
    report.append(f"table   {path}: {len(names)} instances read")
    if netlist:
        report.append(f"        {traced_only} of them on clock nets without a tree cell's name")
        # A table of another layout would be grouped by the wrong clock network.
        absent = sorted(instances - names)
        if absent:
            problems.append(f"{path}: {len(absent)} instances of the netlist are not in the table, "
                            f"first {', '.join(absent[:3])}")
    return sums, counts, len(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", nargs="?", type=Path)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--before", type=Path)
    parser.add_argument("--after", type=Path)
    parser.add_argument("--before-netlist", type=Path)
    parser.add_argument("--after-netlist", type=Path)
    parser.add_argument("--before-label", default="before")
    parser.add_argument("--after-label", default="after")
    parser.add_argument("--limits", type=Path, help="adds the [power] macro_mw figures to the total")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    pair = args.before or args.after
    if pair and (args.table or not (args.before and args.after)):
        parser.error("give one table, or --before and --after")
    if not pair and not args.table:
        parser.error("give one table, or --before and --after")

    report = []
    problems = []
    try:
        if pair:
            before = load(args.before, args.before_netlist, problems, report)
            after = load(args.after, args.after_netlist, problems, report)
            tables = compare_report(before, after, (args.before_label, args.after_label))
        else:
            sums, counts, rows = load(args.table, args.netlist, problems, report)
            figures = macro_figures(args.limits, counts) if args.limits else None
            tables = single_report(sums, counts, rows, figures)
        if not problems:
            report.extend(tables)
    except (TableError, NetlistError, OSError, tomllib.TOMLDecodeError) as error:
        problems.append(str(error))

    for problem in problems[:40]:
        report.append(f"FAIL {problem}")
    if len(problems) > 40:
        report.append(f"FAIL {len(problems) - 40} more problems")
    report.append(f"power_groups: {'FAIL' if problems else 'done'}")
    print("\n".join(report))
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(report) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
