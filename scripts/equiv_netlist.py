#!/usr/bin/env python3
# ----------------------------------------------------------------------
# equiv_netlist.py : netlist copies for the equivalence check
# ----------------------------------------------------------------------

import argparse
import re
import sys

STATEMENT = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
NET = re.compile(r"\\\S+\s|[^{},\s]+")


def fail(message):
    print(f"equiv_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def read_statements(text, top):
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if start is None:
        fail(f"no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"module {top} has no end")
    return start.start(), end


# ----------------------------------------------------------------------
# Port removal
# ----------------------------------------------------------------------

def remove_output(text, top, name):
    begin, end = read_statements(text, top)
    body = text[begin:end]

    header_end = body.find(");")
    header = body[:header_end]
    ports = re.search(r"\((.*)", header, re.S)
    names = [port.strip() for port in ports.group(1).split(",")]
    if name not in names:
        fail(f"{name} is not a port of {top}")
    names.remove(name)
    header = header[:ports.start()] + "(" + ",\n    ".join(names)

    # The port stays as a wire, so that its drivers still have a net.
    rest, count = re.subn(rf"(^|\n)(\s*)output(\s+(\[[^\]]*\]\s*)?){re.escape(name)}\s*;",
                          rf"\1\2wire\3{name};", body[header_end:], count=1)
    if count != 1:
        fail(f"no output declaration of {name}")
    return text[:begin] + header + rest + text[end:]


# ----------------------------------------------------------------------
# Physical cells
# ----------------------------------------------------------------------

def drop_unconnected(text, top, cells):
    begin, end = read_statements(text, top)
    pattern = re.compile(r"\n\s*(" + cells + r")\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*\)\s*;")
    body, count = pattern.subn("", text[begin:end])

    # A matching cell that is still there has connections and is logic.
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if match and re.fullmatch(cells, match.group(1)):
            fail(f"{match.group(2).strip()} ({match.group(1)}) has connections")
    return text[:begin] + body + text[end:], count


# ----------------------------------------------------------------------
# Cell swap
# ----------------------------------------------------------------------

def pick_instance(text, top, cell, output_pin, sink_cells, sink_pins, buffers):
    begin, end = read_statements(text, top)
    statements = text[begin:end].split(";")

    drivers = []
    sinks = {}
    buffer_inputs = {}
    sink_cell_pattern = re.compile(sink_cells)
    sink_pin_pattern = re.compile(sink_pins)
    buffer_pattern = re.compile(buffers)
    for statement in statements:
        match = STATEMENT.match(statement)
        if match is None:
            continue
        master, instance, pins = match.groups()
        connections = {pin: [net.strip() for net in NET.findall(nets)] for pin, nets in PIN.findall(pins)}
        if cell.fullmatch(master) and len(connections.get(output_pin, [])) == 1:
            drivers.append((instance.strip(), master, connections[output_pin][0]))
        if sink_cell_pattern.fullmatch(master):
            for pin, nets in connections.items():
                if not sink_pin_pattern.fullmatch(pin):
                    continue
                # A concatenation lists the most significant bit first.
                name = instance.strip().lstrip("\\")
                for bit, net in enumerate(reversed(nets)):
                    point = f"{name}.{pin}"
                    if len(nets) > 1:
                        point += f"[{bit}]"
                    sinks.setdefault(net, []).append(point)
        if buffer_pattern.fullmatch(master) and len(connections.get("A", [])) == 1:
            for net in connections.get("Y", []):
                buffer_inputs[net] = connections["A"][0]

    # Repair and hold buffers may stand between the driver and the sink.
    reached = {}
    for net, points in sinks.items():
        reached.setdefault(net, []).extend(points)
        seen = {net}
        while net in buffer_inputs and buffer_inputs[net] not in seen:
            net = buffer_inputs[net]
            seen.add(net)
            reached.setdefault(net, []).extend(points)

    # The first driver in file order keeps the choice repeatable.
    for instance, master, net in drivers:
        if net in reached:
            return instance, master, net, sorted(set(reached[net]))
    fail(f"no {cell.pattern} cell drives a pin {sink_pins} of a {sink_cells} cell")


def swap_cell(text, top, instance, new_cell):
    begin, end = read_statements(text, top)
    pattern = re.compile(r"(^|;)(\s*)([A-Za-z_][A-Za-z0-9_$]*)(\s+)" + re.escape(instance) + r"(\s|\()")
    matches = list(pattern.finditer(text, begin, end))
    if len(matches) != 1:
        fail(f"instance {instance} found {len(matches)} times")
    match = matches[0]
    return text[:match.start(3)] + new_cell + text[match.end(3):]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write an edited copy of a flat netlist.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--drop-unconnected", metavar="PATTERN",
                        help="remove instances of these cells that have no connections")
    parser.add_argument("--swap", nargs=2, metavar=("PATTERN", "REPLACEMENT"),
                        help="the first cell matching PATTERN that drives a --sink-pins pin of a "
                             "--sink-cells cell takes the master that REPLACEMENT makes of its own")
    parser.add_argument("--output-pin", default="Y")
    parser.add_argument("--sink-cells", default="SDF.*", metavar="PATTERN")
    parser.add_argument("--sink-pins", default="D", metavar="PATTERN")
    parser.add_argument("--buffers", default="BUF.*", metavar="PATTERN")
    parser.add_argument("--points", metavar="FILE", help="where the sink pins of the swapped cell are listed")
    args = parser.parse_args()

    with open(args.input) as handle:
        text = handle.read()

    if args.drop_unconnected:
        text, count = drop_unconnected(text, args.top, args.drop_unconnected)
        print(f"equiv_netlist: {count} unconnected cells removed")

    for port in args.remove_output:
        text = remove_output(text, args.top, port)
        print(f"equiv_netlist: output {port} removed")

    if args.swap:
        cell = re.compile(args.swap[0])
        instance, master, net, points = pick_instance(text, args.top, cell, args.output_pin,
                                                      args.sink_cells, args.sink_pins, args.buffers)
        new_cell = cell.sub(args.swap[1], master)
        text = swap_cell(text, args.top, instance, new_cell)
        print(f"equiv_netlist: {instance} ({master} driving {net}) is now {new_cell}")
        for point in points:
            print(f"equiv_netlist: {net} reaches {point}")
        if args.points:
            with open(args.points, "w") as handle:
                handle.write("".join(point + "\n" for point in points))

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
