#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_timing.py : model wrapper and port slack comparison
# ----------------------------------------------------------------------

import argparse
import csv
import re
import sys

# ----------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([A-Za-z_]\w*)\s*;")


def block_ports(netlist, top):
    """Port declarations of the top module, in the netlist's order."""
    ports = []
    inside = False
    with open(netlist) as source:
        for line in source:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            match = DECLARATION.match(line)
            if match:
                ports.append((match.group(1), match.group(2) or "", match.group(3)))
            elif ports and line.strip():
                break
    if not ports:
        sys.exit(f"handoff_timing: no ports of module {top} in {netlist}")
    return ports


def write_wrapper(arguments):
    ports = block_ports(arguments.netlist, arguments.top)
    lines = [f"module {arguments.wrapper} ("]
    lines.append(",\n".join(f"    {name}" for _, _, name in ports) + ");")
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("")
    lines.append(f"  {arguments.top} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def read_slacks(path):
    with open(path) as source:
        return {row["port"]: row for row in csv.DictReader(source, delimiter="\t")}


def read_listed(path, corner):
    """Listed misses of this corner: (port, check) to the largest pessimism allowed."""
    listed = {}
    if not path:
        return listed
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in ("setup", "hold"):
                sys.exit(f"handoff_timing: {path}:{number}: expected corner, check, port, bound and reason")
            if fields[0] == corner:
                listed[(fields[2], fields[1])] = float(fields[3])
    return listed


def compare(arguments):
    flat = read_slacks(arguments.flat)
    model = read_slacks(arguments.model)
    with open(arguments.excepted) as source:
        excepted = {line.strip() for line in source if line.strip()}
    listed = read_listed(arguments.listed, arguments.corner)
    listed_seen = []

    tolerances = {"input": arguments.input_tolerance, "output": arguments.output_tolerance}
    rows = []
    failures = []
    for port in sorted(set(flat) | set(model)):
        if port not in model:
            failures.append(f"{port}: missing from the model")
            continue
        if port not in flat:
            failures.append(f"{port}: in the model, not in the block")
            continue
        if flat[port]["direction"] != model[port]["direction"]:
            failures.append(f"{port}: direction {model[port]['direction']} in the model, "
                            f"{flat[port]['direction']} in the block")
            continue
        if flat[port]["direction"] == "clock" or port in excepted:
            continue
        for check in ("setup", "hold"):
            block_slack = flat[port][check]
            model_slack = model[port][check]
            if block_slack == "none" and model_slack == "none":
                continue
            if "none" in (block_slack, model_slack):
                where = "model" if model_slack == "none" else "block"
                failures.append(f"{port}: {check} check missing in the {where}")
                continue
            credit = float(flat[port][f"{check}_crpr"])
            tolerance = tolerances.get(flat[port]["direction"], arguments.input_tolerance)
            difference = float(model_slack) - float(block_slack)
            # The model may be pessimistic by the common clock path credit,
            # which it cannot carry, and by the tolerance. It may never be
            # optimistic by more than the tolerance.
            low = -(tolerance + credit)
            high = tolerance
            state = "ok" if low <= difference <= high else "FAIL"

            # A listed miss may only be pessimistic, and only up to its
            # listed bound, so that it cannot grow or turn unseen.
            bound = listed.get((port, check))
            if bound is not None:
                if state == "ok":
                    failures.append(f"{port}: listed {check} miss no longer fails ({difference:+.2f}), "
                                    f"remove its row")
                elif -(bound + credit) <= difference < low:
                    state = "listed"
                    listed_seen.append(f"{port}: {check} slack {float(model_slack):.2f} ps in the model, "
                                       f"{float(block_slack):.2f} ps in the block ({difference:+.2f}, "
                                       f"allowed {low:.2f} to {high:.2f}, listed to {-(bound + credit):.2f})")
            rows.append((port, check, float(block_slack), float(model_slack), credit, difference, state))
            if state == "FAIL":
                failures.append(f"{port}: {check} slack {float(model_slack):.2f} ps in the model, "
                                f"{float(block_slack):.2f} ps in the block ({difference:+.2f}, "
                                f"allowed {low:.2f} to {high:.2f})")

    with open(arguments.report, "w") as report:
        report.write("port\tcheck\tblock_ps\tmodel_ps\tcrpr_ps\tdifference_ps\tstate\n")
        for row in rows:
            report.write("%s\t%s\t%.3f\t%.3f\t%.3f\t%+.3f\t%s\n" % row)

    corner = arguments.corner
    for check in ("setup", "hold"):
        chosen = [row for row in rows if row[1] == check]
        if not chosen:
            failures.append(f"no {check} check compared at {corner}")
            continue
        widest = max(chosen, key=lambda row: abs(row[5]))
        optimistic = max(chosen, key=lambda row: row[5])
        print(f"{corner} {check}: {len(chosen)} ports, largest difference {widest[5]:+.2f} ps at {widest[0]} "
              f"(block {widest[2]:.2f}, model {widest[3]:.2f}, crpr {widest[4]:.2f}), "
              f"most optimistic {optimistic[5]:+.2f} ps at {optimistic[0]}")
    skipped = sorted(port for port in excepted if port in flat)
    if skipped:
        print(f"{corner} not compared, under an exception that the model leaves out: {' '.join(skipped)}")
    for port, check in sorted(set(listed) - {(row[0], row[1]) for row in rows}):
        failures.append(f"{port}: listed {check} miss not compared")
    for miss in listed_seen:
        print(f"{corner} LISTED MISS {miss}")
    for failure in failures[:40]:
        print(f"{corner} FAIL {failure}")
    if len(failures) > 40:
        print(f"{corner} FAIL ... {len(failures) - 40} more")
    verdict = "FAIL" if failures else ("pass with listed misses" if listed_seen else "pass")
    print(f"{corner} model check: {verdict} (tolerance {arguments.input_tolerance} ps "
          f"at inputs, {arguments.output_tolerance} ps at outputs)")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--wrapper", required=True)
    wrapper.add_argument("--output", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--flat", required=True)
    check.add_argument("--model", required=True)
    check.add_argument("--excepted", required=True)
    check.add_argument("--input-tolerance", type=float, required=True)
    check.add_argument("--output-tolerance", type=float, required=True)
    check.add_argument("--corner", required=True)
    check.add_argument("--report", required=True)
    check.add_argument("--listed", default="")

    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
