#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py : scan chain trace of a gate netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)[A-Za-z0-9]*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG[A-Za-z0-9]*_ASAP7_75t_")
SCAN_PINS = {"SI", "SE", "CLK", "QN"}


class NetlistError(Exception):
    pass


def base_name(master):
    return VT_SUFFIX.sub("", master)


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

def read_outputs(paths):
    """Output pins of every module in the cell and macro models."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = set()
            # Port lists and body declarations alike
            for declaration in re.finditer(r"\boutput\b(.*?)(?=;|\)|\binput\b|\binout\b|\boutput\b)", match.group(2), flags=re.S):
                for piece in re.sub(r"\[[^\]]*\]", " ", declaration.group(1)).split(","):
                    words = [word for word in piece.split() if word not in ("reg", "wire", "logic", "signed")]
                    if words:
                        pins.add(words[-1])
            outputs[base_name(match.group(1))] = pins
    return outputs


# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;=:#])
""", re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    size = len(text)
    while position < size:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(kind), match.start(), match.end()))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.text = open(path).read()
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = []
        self._parse(top)

    # Statements of the top module, each a list of tokens
    def _statements(self, top):
        tokens = tokenize(self.text)
        index = 0
        while index < len(tokens):
            if tokens[index][1] == "module" and tokens[index + 1][1] == top:
                break
            index += 1
        else:
            raise NetlistError(f"no module {top} in {self.path}")
        while tokens[index][1] != ";":
            index += 1
        index += 1
        statement = []
        while index < len(tokens):
            token = tokens[index]
            if token[1] == "endmodule" and token[0] == "name":
                return
            if token[1] == ";":
                yield statement
                statement = []
            else:
                statement.append(token)
            index += 1
        raise NetlistError(f"module {top} has no endmodule")

    def _parse(self, top):
        for statement in self._statements(top):
            keyword = statement[0][1]
            if keyword in ("input", "output", "inout", "wire"):
                self._declare(statement)
            elif keyword == "assign":
                self._assign(statement)
            else:
                self._instance(statement)

    def _declare(self, statement):
        keyword = statement[0][1]
        rest = statement[1:]
        msb, lsb = 0, 0
        bus = False
        if rest and rest[0][1] == "[":
            msb, lsb = int(rest[1][1]), int(rest[3][1])
            bus = True
            rest = rest[5:]
        for token in rest:
            if token[1] == ",":
                continue
            name = token[1]
            self.widths[name] = (msb, lsb) if bus else None
            bits = self.bits_of(name)
            if keyword == "input":
                self.inputs.extend(bits)
            elif keyword == "output":
                self.outputs.extend(bits)

    def bits_of(self, name):
        span = self.widths.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    # One expression as a list of bit nets, most significant first
    def _expression(self, tokens):
        bits = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index][0], tokens[index][1]
            if value in ("{", "}", ","):
                index += 1
                continue
            if kind == "constant":
                digits = value.split("'")
                width = int(digits[0]) if digits[0] else 1
                bits.extend([f"'{value}"] * width)
                index += 1
                continue
            if kind in ("name", "escaped"):
                if index + 1 < len(tokens) and tokens[index + 1][1] == "[":
                    if tokens[index + 3][1] == ":":
                        raise NetlistError(f"part select of {value} is not read")
                    bits.append(f"{value}[{tokens[index + 2][1]}]")
                    index += 4
                else:
                    bits.extend(self.bits_of(value))
                    index += 1
                continue
            raise NetlistError(f"cannot read connection token {value!r}")
        return bits

    def _assign(self, statement):
        equal = next(index for index, token in enumerate(statement) if token[1] == "=")
        targets = self._expression(statement[1:equal])
        sources = self._expression(statement[equal + 1:])
        if len(targets) != len(sources):
            raise NetlistError(f"assign of {len(sources)} bits to {len(targets)}")
        self.aliases.extend(zip(targets, sources))

    def _instance(self, statement):
        master = statement[0][1]
        name = statement[1][1]
        if statement[2][1] != "(":
            raise NetlistError(f"instance {name} of {master} is not read")
        pins = {}
        spans = {}
        index = 3
        while index < len(statement):
            if statement[index][1] == ".":
                pin = statement[index + 1][1]
                depth = 0
                start = index + 2
                end = start
                while True:
                    value = statement[end][1]
                    depth += value == "("
                    depth -= value == ")"
                    if depth == 0:
                        break
                    end += 1
                inner = statement[start + 1:end]
                pins[pin] = self._expression(inner)
                if inner:
                    spans[pin] = (inner[0][2], inner[-1][3])
                index = end + 1
            else:
                index += 1
        self.instances[name] = {"master": master, "pins": pins, "spans": spans}


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

class Design:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        for bit in netlist.inputs:
            self.driver[bit] = ("port", bit)
        for target, source in netlist.aliases:
            self.driver[target] = ("alias", source)
        for name, instance in netlist.instances.items():
            base = base_name(instance["master"])
            if base not in outputs:
                raise NetlistError(f"no model for {instance['master']} ({name})")
            for pin, bits in instance["pins"].items():
                for bit in bits:
                    if bit.startswith("'"):
                        continue
                    if pin in outputs[base]:
                        if bit in self.driver:
                            raise NetlistError(f"net {bit} has two drivers")
                        self.driver[bit] = ("cell", name, pin)

    def master(self, name):
        return self.netlist.instances[name]["master"]

    def pin_net(self, name, pin):
        bits = self.netlist.instances[name]["pins"].get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]

    def trace_back(self, net, through_gates=False):
        """Source of a net through buffers, inverters and aliases.

        Returns (kind, name, pin, inversions) with kind port, cell,
        constant or open. With through_gates, clock gates pass CLK on.
        """
        inversions = 0
        for _ in range(256):
            if net is None:
                return ("open", None, None, inversions)
            if net.startswith("'"):
                return ("constant", net, None, inversions)
            driver = self.driver.get(net)
            if driver is None:
                return ("open", net, None, inversions)
            if driver[0] == "port":
                return ("port", driver[1], None, inversions)
            if driver[0] == "alias":
                net = driver[1]
                continue
            _, name, pin = driver
            master = self.master(name)
            if BUFFER.match(master):
                net = self.pin_net(name, "A")
            elif INVERTER.match(master):
                inversions += 1
                net = self.pin_net(name, "A")
            elif through_gates and CLOCK_GATE.match(master):
                net = self.pin_net(name, "CLK")
            else:
                return ("cell", name, pin, inversions)
        raise NetlistError(f"net {net} is driven through a loop of buffers")


# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------

def port_index(name, bus):
    match = re.fullmatch(rf"{bus}\[(\d+)\]", name or "")
    return int(match.group(1)) if match else None


def trace_chains(design, chain_count, clocks, enable_port):
    faults = []
    instances = design.netlist.instances
    flops = sorted(name for name, instance in instances.items() if SCAN_PINS <= set(instance["pins"]))
    if not flops:
        raise NetlistError("the netlist holds no scan flops")

    # Link into each flop
    previous = {}
    heads = {}
    followers = defaultdict(list)
    for flop in flops:
        kind, source, pin, inversions = design.trace_back(design.pin_net(flop, "SI"))
        if kind == "port" and port_index(source, "scan_in") is not None:
            chain = port_index(source, "scan_in")
            if chain in heads:
                faults.append(f"scan_in[{chain}] feeds both {heads[chain][0]} and {flop}")
            heads[chain] = (flop, inversions)
        elif kind == "cell" and flop_output(design, source, pin):
            previous[flop] = (source, inversions)
            followers[source].append(flop)
        else:
            faults.append(f"SI of {flop} comes from {kind} {source or ''} {pin or ''}".rstrip())

    for flop, successors in followers.items():
        if len(successors) > 1:
            faults.append(f"{flop} feeds the scan inputs of {len(successors)} flops: {' '.join(successors[:4])}")

    # Walk each chain back from its scan output
    chains = {}
    placed = {}
    for chain in range(chain_count):
        bit = f"scan_out[{chain}]"
        if bit not in design.netlist.outputs:
            faults.append(f"the netlist has no port {bit}")
            continue
        kind, source, pin, inversions = design.trace_back(bit)
        if not (kind == "cell" and flop_output(design, source, pin)):
            faults.append(f"{bit} comes from {kind} {source or ''}".rstrip())
            continue
        order = []
        parity = inversions
        flop = source
        while True:
            if flop in placed:
                if placed[flop] == chain:
                    faults.append(f"chain {chain} loops at {flop}")
                else:
                    faults.append(f"chain {chain} runs into chain {placed[flop]} at {flop}")
                break
            placed[flop] = chain
            order.append(flop)
            parity += 1
            if flop in previous:
                flop, link_inversions = previous[flop]
                parity += link_inversions
                continue
            head = next((index for index, value in heads.items() if value[0] == flop), None)
            if head is None:
                faults.append(f"chain {chain} is cut before {flop}")
            elif head != chain:
                faults.append(f"chain {chain} starts at scan_in[{head}]")
            else:
                parity += heads[head][1]
                order.reverse()
                chains[chain] = {"flops": order, "invert": parity % 2}
            break

    loose = [flop for flop in flops if flop not in placed]
    if loose:
        faults.append(f"{len(loose)} scan flops lie on no chain, such as {' '.join(loose[:3])}")

    # Clock and scan enable of every flop
    for chain, record in chains.items():
        expected = clocks.get(chain, clocks.get(None))
        found = set()
        for flop in record["flops"]:
            kind, source, _, inversions = design.trace_back(design.pin_net(flop, "CLK"), through_gates=True)
            found.add(source if kind == "port" and inversions % 2 == 0 else f"{kind} {source}")
            kind, source, _, inversions = design.trace_back(design.pin_net(flop, "SE"))
            if kind != "port" or source != enable_port or inversions % 2:
                faults.append(f"SE of {flop} comes from {kind} {source}")
        record["clock"] = " ".join(sorted(str(name) for name in found))
        if found != {expected}:
            faults.append(f"chain {chain} is clocked by {record['clock']}, not {expected}")

    return chains, faults


def flop_output(design, name, pin):
    instance = design.netlist.instances.get(name)
    return instance is not None and pin == "QN" and SCAN_PINS <= set(instance["pins"])


# The order report: chain, position, inversions, flop and leaf clock net
# on each line after the heading.
def read_order_report(path):
    orders = {}
    lines = open(path).read().splitlines()
    if not lines or not lines[0].split()[:3] == ["chain", "position", "inverted"]:
        raise NetlistError(f"{path} has no order heading")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5 or not all(field.isdigit() for field in fields[:3]):
            raise NetlistError(f"{path}:{number}: cannot read '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        order = orders.setdefault(chain, [])
        if position != len(order):
            raise NetlistError(f"{path}:{number}: position {position} of chain {chain} out of turn")
        order.append(fields[3])
    if not orders:
        raise NetlistError(f"no flops in {path}")
    return orders


def read_stitch_report(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"^\s*(\d+)\s+(\S+)\s+(\d+)\s", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        raise NetlistError(f"no chain lengths in {path}")
    return lengths


# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

def write_header(path, chains, chain_count):
    lengths = ", ".join(str(len(chains[chain]["flops"])) for chain in range(chain_count))
    inverts = ", ".join(f"1'b{chains[chain]['invert']}" for chain in range(chain_count))
    with open(path, "w") as header:
        header.write(f"localparam int CHAINS = {chain_count};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        header.write(f"localparam bit CHAIN_INVERT [CHAINS] = '{{{inverts}}};\n")
        header.write(f"localparam int CHAIN_LONGEST = {max(len(chains[chain]['flops']) for chain in range(chain_count))};\n")


def write_stubs(path, netlist, outputs, masters):
    """Port-only modules for macros that no scan path passes through."""
    with open(path, "w") as stubs:
        for master in masters:
            widths = {}
            for instance in netlist.instances.values():
                if instance["master"] == master:
                    for pin, bits in instance["pins"].items():
                        widths[pin] = max(widths.get(pin, 0), len(bits))
            if not widths:
                continue
            stubs.write(f"module {master} (\n")
            ports = []
            for pin, width in sorted(widths.items()):
                direction = "output" if pin in outputs[base_name(master)] else "input"
                vector = f"[{width - 1}:0] " if width > 1 else ""
                ports.append(f"  {direction} wire {vector}{pin}")
            stubs.write(",\n".join(ports) + "\n);\n")
            for pin in sorted(widths):
                if pin in outputs[base_name(master)]:
                    stubs.write(f"  assign {pin} = '0;\n")
            stubs.write("endmodule\n\n")


# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------

def parse_clocks(values):
    clocks = {}
    for value in values:
        if "=" in value:
            chain, port = value.split("=", 1)
            clocks[int(chain)] = port
        else:
            clocks[None] = value
    return clocks


def command_trace(arguments):
    outputs = read_outputs(arguments.cells)
    netlist = Netlist(arguments.netlist, arguments.top)
    design = Design(netlist, outputs)
    chains, faults = trace_chains(design, arguments.chains, parse_clocks(arguments.clock), arguments.enable)

    if arguments.expect:
        stitched = read_stitch_report(arguments.expect)
        for chain, record in sorted(chains.items()):
            if stitched.get(chain) != len(record["flops"]):
                faults.append(f"chain {chain} holds {len(record['flops'])} flops, the stitch report {stitched.get(chain)}")

    # Every flop must stand where the order report puts it.
    if arguments.order:
        orders = read_order_report(arguments.order)
        for chain, record in sorted(chains.items()):
            traced = [flop.lstrip("\\") for flop in record["flops"]]
            reported = orders.get(chain, [])
            for position in range(max(len(traced), len(reported))):
                found = traced[position] if position < len(traced) else "nothing"
                expected = reported[position] if position < len(reported) else "nothing"
                if found != expected:
                    faults.append(f"chain {chain} position {position} holds {found}, the order report {expected}")
                    break

    lines = [f"{'chain':<6} {'clock':<9} {'flops':>6} {'invert':>6}  first / last"]
    for chain, record in sorted(chains.items()):
        flops = record["flops"]
        lines.append(f"{chain:<6} {record['clock']:<9} {len(flops):>6} {record['invert']:>6}  {flops[0]} / {flops[-1]}")
    lines.extend(f"FAULT {fault}" for fault in faults[:20])
    if len(faults) > 20:
        lines.append(f"FAULT and {len(faults) - 20} more")
    lines.append(f"scan chains: {len(chains)} traced, {len(faults)} faults")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        open(arguments.report, "w").write(text)

    if faults or len(chains) != arguments.chains:
        return 1
    if arguments.header:
        write_header(arguments.header, chains, arguments.chains)
    if arguments.stubs:
        write_stubs(arguments.stubs, netlist, outputs, arguments.stub)
    return 0


# A flop's scan input is moved to the link into the flop before it, which
# drops that flop from the chain and leaves its output hanging.
def command_break(arguments):
    outputs = read_outputs(arguments.cells)
    netlist = Netlist(arguments.netlist, arguments.top)
    design = Design(netlist, outputs)
    chains, faults = trace_chains(design, arguments.chains, parse_clocks(arguments.clock), arguments.enable)
    if faults or arguments.chain not in chains:
        raise NetlistError(f"the netlist to break has faults already: {faults[:3]}")
    flops = chains[arguments.chain]["flops"]
    if not 2 <= arguments.position < len(flops):
        raise NetlistError(f"position {arguments.position} is outside chain {arguments.chain} of {len(flops)}")

    target = flops[arguments.position]
    skipped = flops[arguments.position - 1]
    new_net = design.pin_net(skipped, "SI")
    start, end = netlist.instances[target]["spans"]["SI"]
    replacement = f"{new_net} " if new_net.startswith("\\") else new_net
    text = netlist.text[:start] + replacement + netlist.text[end:]
    open(arguments.output, "w").write(text)
    print(f"chain {arguments.chain}: SI of {target} moved to {new_net}, {skipped} left out")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a gate netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    def common(command):
        command.add_argument("netlist")
        command.add_argument("--cells", nargs="+", required=True, help="cell and macro models, for pin directions")
        command.add_argument("--top", default="txg")
        command.add_argument("--chains", type=int, default=16)
        command.add_argument("--clock", action="append", default=[], help="PORT, or CHAIN=PORT")
        command.add_argument("--enable", default="scan_en")

    trace = commands.add_parser("trace")
    common(trace)
    trace.add_argument("--expect", help="stitch report with the chain lengths")
    trace.add_argument("--order", help="order report with each flop's chain and position")
    trace.add_argument("--report")
    trace.add_argument("--header", help="SystemVerilog include with lengths and inversions")
    trace.add_argument("--stubs", help="port-only models of the --stub macros")
    trace.add_argument("--stub", action="append", default=[])

    broken = commands.add_parser("break")
    common(broken)
    broken.add_argument("output")
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--position", type=int, required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return command_trace(arguments)
        return command_break(arguments)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
