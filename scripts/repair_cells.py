#!/usr/bin/env python3
# ----------------------------------------------------------------------
# repair_cells.py : hold and repair buffer classes of a netlist
# ----------------------------------------------------------------------

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

from scan_chains import base_name, read_outputs

# ----------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

# Names that the layout steps give their cells, tried in order after the
# macros, flops and clock gates.
NAMED_CLASSES = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv)")),
    ("input port buffer", re.compile(r"^(input\d+|port_buffer_\w+|scan_in_\d+_buffer)$")),
    ("output port buffer", re.compile(r"^(output\d+|scan_out_\d+_buffer)$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("rebuffer", re.compile(r"^rebuffer\d+$")),
]
REPAIR_NAME = re.compile(r"^([a-z][a-z_]*?)_?\d+$")

# A hold cell whose chain reaches several classes of pin is counted under
# the first of them, so that "scan SI" holds only cells that serve the
# shift path alone.
LOAD_ORDER = ["macro input", "output port", "flop D", "logic input", "other", "scan SI"]

CONTROL_PORTS = {"rst_n", "ring_rst_n", "scan_en", "test_mode"}

# Cell name of a port in drivers and loads
PORT = "<port>"


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

CHUNK = re.compile(r"\\\S*\s?|//[^\n]*|/\*.*?\*/|[^;\\/]+|/|;", re.S)
IDENTIFIER = r"\\\S+\s?|[A-Za-z_][\w$]*"
HEAD = re.compile(r"\s*([A-Za-z_][\w$]*)")
MODULE = re.compile(rf"\s*({IDENTIFIER})")
INSTANCE = re.compile(rf"\s*([A-Za-z_][\w$]*)\s+({IDENTIFIER})\s*\(")
CONNECTION = re.compile(r"\s*\.([A-Za-z_][\w$]*)\s*\(")
TERM = re.compile(r"""\s*(?:
    (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\s*(?P<bit>\d+)\s*\])?
)""", re.X)
RANGE = re.compile(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]")
CLOSE = re.compile(r"\s*\)")
SEPARATOR = re.compile(r"\s*([,}])")
DECLARATIONS = {"input", "output", "inout", "wire"}


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def statements(text):
    """Offset and text of each statement, with escaped names kept whole."""
    pieces = []
    start = None
    for match in CHUNK.finditer(text):
        piece = match.group(0)
        if piece.startswith("//") or piece.startswith("/*"):
            continue
        if piece == ";":
            yield start, "".join(pieces)
            pieces = []
            start = None
            continue
        if start is None and not piece.isspace():
            start = match.start()
        pieces.append(piece)
    if pieces:
        yield start, "".join(pieces)


class Netlist:
    def __init__(self, path, top, names_only=False):
        self.path = path
        self.top = top
        self.names_only = names_only
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.aliases = []
        self.instances = {}
        self.physical = 0
        try:
            self.text = Path(path).read_text()
        except OSError as error:
            raise NetlistError(f"cannot read netlist {path}: {error.strerror}")
        self._parse()
        del self.text

    def _fail(self, offset, message):
        line = self.text.count("\n", 0, offset or 0) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def _parse(self):
        module = None
        found = False
        for offset, statement in statements(self.text):
            head = HEAD.match(statement)
            if head and head.group(1) == "endmodule":
                module = None
                statement = statement[head.end():]
                head = HEAD.match(statement)
            if not head:
                if statement.strip():
                    self._fail(offset, f"cannot read {statement.strip()[:60]!r}")
                continue
            keyword = head.group(1)
            if keyword == "module":
                if module is not None:
                    self._fail(offset, "module inside module")
                name = MODULE.match(statement, head.end())
                if not name:
                    self._fail(offset, "module without a name")
                module = plain(name.group(1))
                found |= module == self.top
                continue
            if module is None:
                self._fail(offset, f"statement outside a module: {statement.strip()[:60]!r}")
            if module != self.top:
                continue
            if keyword in DECLARATIONS:
                if not self.names_only:
                    self._declare(offset, keyword, statement[head.end():])
            elif keyword == "assign":
                if not self.names_only:
                    self._assign(offset, statement[head.end():])
            else:
                self._instance(offset, statement)
        if not found:
            raise NetlistError(f"{self.path}: no module {self.top}")
        if module is not None:
            raise NetlistError(f"{self.path}: module {module} has no endmodule")

    def _declare(self, offset, keyword, rest):
        rest = re.sub(r"^(\s*\b(wire|reg|logic|signed)\b)+", "", rest)
        span = None
        match = RANGE.match(rest)
        if match:
            span = (int(match.group(1)), int(match.group(2)))
            rest = rest[match.end():]
        for piece in rest.replace(",", " , ").split():
            if piece == ",":
                continue
            if not re.fullmatch(IDENTIFIER, piece):
                self._fail(offset, f"cannot read declaration of {piece!r}")
            name = plain(piece)
            self.widths[name] = span
            if keyword == "input":
                self.inputs.extend(self.bits_of(name))
            elif keyword == "output":
                self.outputs.extend(self.bits_of(name))

    def bits_of(self, name):
        span = self.widths.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def _term(self, offset, text, position, context):
        match = TERM.match(text, position)
        if not match:
            self._fail(offset, f"cannot read the connection of {context}")
        if match.group("constant"):
            value = match.group("constant")
            width = int(value.split("'")[0] or 1)
            return [f"'{value}"] * width, match.end()
        name = plain(match.group("name"))
        if match.group("bit") is not None:
            return [f"{name}[{match.group('bit')}]"], match.end()
        return self.bits_of(name), match.end()

    # One pin connection
    def _expression(self, offset, text, position, context):
        close = CLOSE.match(text, position)
        if close:
            return [], close.end()
        bits = []
        brace = re.compile(r"\s*\{").match(text, position)
        if brace:
            position = brace.end()
            while True:
                part, position = self._term(offset, text, position, context)
                bits.extend(part)
                separator = SEPARATOR.match(text, position)
                if not separator:
                    self._fail(offset, f"cannot read the connection of {context}")
                position = separator.end()
                if separator.group(1) == "}":
                    break
        else:
            bits, position = self._term(offset, text, position, context)
        close = CLOSE.match(text, position)
        if not close:
            self._fail(offset, f"cannot read the connection of {context}")
        return bits, close.end()

    def _assign(self, offset, rest):
        target, _, source = rest.partition("=")
        if not source:
            self._fail(offset, "cannot read assign")
        targets, _ = self._expression(offset, target + ")", 0, "assign")
        sources, _ = self._expression(offset, source + ")", 0, "assign")
        if len(targets) != len(sources):
            self._fail(offset, f"assign of {len(sources)} bits to {len(targets)}")
        self.aliases.extend(zip(targets, sources))

    def _instance(self, offset, statement):
        match = INSTANCE.match(statement)
        if not match:
            self._fail(offset, f"cannot read instance {statement.strip()[:60]!r}")
        master = match.group(1)
        name = plain(match.group(2))
        if name in self.instances:
            self._fail(offset, f"instance {name} appears twice")
        if self.names_only:
            self.instances[name] = (master, None)
            return
        pins = {}
        position = match.end()
        while True:
            close = CLOSE.match(statement, position)
            if close and not pins:
                position = close.end()
                break
            connection = CONNECTION.match(statement, position)
            if not connection:
                self._fail(offset, f"cannot read the pins of {name} ({master})")
            pin = connection.group(1)
            if pin in pins:
                self._fail(offset, f"pin {pin} of {name} is connected twice")
            pins[pin], position = self._expression(offset, statement, connection.end(), f"{name}.{pin}")
            separator = re.compile(r"\s*([,)])").match(statement, position)
            if not separator:
                self._fail(offset, f"cannot read the pins of {name} ({master})")
            position = separator.end()
            if separator.group(1) == ")":
                break
        if statement[position:].strip():
            self._fail(offset, f"text after instance {name}: {statement[position:].strip()[:40]!r}")
        if not pins and PHYSICAL.match(base_name(master)):
            self.physical += 1
            return
        self.instances[name] = (master, pins)


def stage_names(path, top):
    """Names of the standard cells and macros of a netlist."""
    netlist = Netlist(path, top, names_only=True)
    return {name for name, (master, _) in netlist.instances.items() if not PHYSICAL.match(base_name(master))}


# ----------------------------------------------------------------------
# Connectivity and classes
# ----------------------------------------------------------------------

def bus_of(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return "(top)"
    if parts[0].startswith("g_") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


class Design:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.instances = netlist.instances
        self.outputs = {}
        self.kind = {}
        self.base = {}
        for name, (master, _) in self.instances.items():
            base = base_name(master)
            if base not in outputs:
                raise NetlistError(f"no cell model for {master} ({name})")
            self.base[name] = base
            self.outputs[name] = outputs[base]
            self.kind[name] = self._classify(name, master, base)

        # Nets joined by assigns
        source_of = dict(netlist.aliases)
        self.root = {}
        for target in source_of:
            net = target
            for _ in range(len(source_of) + 1):
                if net not in source_of:
                    break
                net = source_of[net]
            else:
                raise NetlistError(f"assigns around {target} form a loop")
            self.root[target] = net

        self.driver = {}
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)
        for bit in netlist.inputs:
            self._drive(self.net(bit), (PORT, bit))
        for bit in netlist.outputs:
            net = self.net(bit)
            if not net.startswith("'"):
                self.port_loads[net].append(bit)
        for name, (_, pins) in self.instances.items():
            driven = self.outputs[name]
            for pin, bits in pins.items():
                for bit in bits:
                    if bit.startswith("'"):
                        continue
                    net = self.net(bit)
                    if pin in driven:
                        self._drive(net, (name, pin))
                    else:
                        self.loads[net].append((name, pin))

    def net(self, bit):
        return self.root.get(bit, bit)

    def _drive(self, net, driver):
        def describe(pair):
            return f"port {pair[1]}" if pair[0] == PORT else f"{pair[0]} pin {pair[1]}"

        if net.startswith("'"):
            raise NetlistError(f"{describe(driver)} drives constant {net}")
        if net in self.driver:
            raise NetlistError(f"net {net} has two drivers: {describe(self.driver[net])} and {describe(driver)}")
        self.driver[net] = driver

    @staticmethod
    def _classify(name, master, base):
        if not STANDARD.search(master):
            return "macro"
        if FLOP.match(base):
            return "flop"
        if CLOCK_GATE.match(base):
            return "clock gate"
        for kind, pattern in NAMED_CLASSES:
            if pattern.match(name):
                return kind
        match = REPAIR_NAME.match(name)
        if match:
            return f"repair {match.group(1)}"
        return "logic"

    def pin_net(self, name, pin):
        bits = self.instances[name][1].get(pin)
        if not bits or len(bits) != 1 or bits[0].startswith("'"):
            return None
        return self.net(bits[0])

    def is_repair(self, name):
        kind = self.kind[name]
        return kind in ("hold", "rebuffer") or kind.startswith("repair ")

    # Repair buffers and inverters
    def passes(self, name):
        return self.is_repair(name) and (BUFFER.match(self.base[name]) or INVERTER.match(self.base[name]))

    def forward(self, start):
        """Pins that finally take the nets of a cell, through repair buffers.

        Returns the (cell, pin) pairs, with PORT and the bit for an output
        port, and the repair buffers passed on the way.
        """
        ends = []
        passed = []
        stack = [start]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                raise NetlistError(f"the chain from {start} runs in a loop through {name}")
            seen.add(name)
            nets = [self.pin_net(name, pin) for pin in sorted(self.outputs[name]) if pin in self.instances[name][1]]
            nets = [net for net in nets if net is not None]
            if not nets:
                raise NetlistError(f"cannot follow the chain from {start}: {name} drives no net")
            for net in nets:
                loads = self.loads.get(net, [])
                ports = self.port_loads.get(net, [])
                if not loads and not ports:
                    raise NetlistError(f"cannot follow the chain from {start}: net {net} has no load")
                for load, pin in loads:
                    if self.passes(load):
                        stack.append(load)
                        passed.append(load)
                    else:
                        ends.append((load, pin))
                ends.extend((PORT, bit) for bit in ports)
        return ends, passed

    def backward(self, start):
        """Driver that starts the chain into a repair buffer."""
        name = start
        for _ in range(len(self.instances) + 1):
            net = self.pin_net(name, "A")
            if net is None:
                raise NetlistError(f"cannot follow the chain into {start}: {name} has no input A")
            driver = self.driver.get(net)
            if driver is None:
                raise NetlistError(f"cannot follow the chain into {start}: net {net} has no driver")
            if driver[0] == PORT or not self.passes(driver[0]):
                return driver
            name = driver[0]
        raise NetlistError(f"the chain into {start} runs in a loop")

    def load_class(self, name, pin):
        if name == PORT:
            return "output port"
        kind = self.kind[name]
        if kind == "output port buffer":
            return "output port"
        if kind == "macro":
            return "macro input"
        if kind == "flop":
            return {"SI": "scan SI", "D": "flop D"}.get(pin, "other")
        if kind in ("clock gate", "clock tree", "input port buffer"):
            return "other"
        return "logic input"

    def load_detail(self, name, pin):
        if name == PORT:
            return f"port {bus_of(pin)}"
        kind = self.kind[name]
        if kind == "macro":
            return f"{self.instances[name][0]} {pin}"
        if kind in ("flop", "clock gate"):
            return f"{kind} {pin}"
        return kind

    # Port behind an input buffer
    def origin(self, driver):
        if driver[0] != PORT and self.kind[driver[0]] == "input port buffer":
            source = self.driver.get(self.pin_net(driver[0], "A"))
            if source and source[0] == PORT:
                return source
        return driver

    def source_class(self, driver):
        name, pin = self.origin(driver)
        if name == PORT:
            return f"input port {bus_of(pin)}"
        kind = self.kind[name]
        if kind == "flop":
            return f"flop {unit_of(name)}"
        if kind == "macro":
            return f"macro {self.instances[name][0]}"
        if kind in ("clock gate", "clock tree", "input port buffer"):
            return kind
        return "logic"


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def cell_table(design):
    kinds = Counter(design.kind.values())
    macros = Counter(master for name, (master, _) in design.instances.items() if design.kind[name] == "macro")
    scan = sum(1 for name, (_, pins) in design.instances.items() if design.kind[name] == "flop" and "SI" in pins)
    named = Counter(re.sub(r"\d+$", "<N>", name) for name, kind in design.kind.items()
                    if kind.endswith("port buffer") and re.fullmatch(r"(in|out)put\d+", name))
    entries = [("standard cells", sum(count for kind, count in kinds.items() if kind != "macro")),
               ("flops", kinds["flop"]),
               ("  scan flops", scan),
               ("clock gates", kinds["clock gate"]),
               ("clock tree buffers and inverters", kinds["clock tree"]),
               ("input port buffers", kinds["input port buffer"]),
               ("  named input<N>", named["input<N>"]),
               ("output port buffers", kinds["output port buffer"]),
               ("  named output<N>", named["output<N>"]),
               ("hold cells", kinds["hold"]),
               ("rebuffer cells", kinds["rebuffer"])]
    for kind in sorted(kind for kind in kinds if kind.startswith("repair ")):
        entries.append((f"other repair cells, {kind[7:]}<N>", kinds[kind]))
    entries.append(("other logic", kinds["logic"]))
    entries.append(("macros", kinds["macro"]))
    entries.extend((f"  {master}", count) for master, count in sorted(macros.items()))
    if design.netlist.physical:
        entries.append(("physical cells, not counted", design.netlist.physical))
    return entries


def hold_tables(design):
    holds = sorted(name for name, kind in design.kind.items() if kind == "hold")
    by_load = Counter()
    details = Counter()
    mixed = Counter()
    through = Counter()
    by_source = Counter()
    first = Counter()
    for name in holds:
        if not design.passes(name):
            raise NetlistError(f"cannot follow hold cell {name}: {design.instances[name][0]} is no buffer or inverter")

        # Forward to the loads
        ends, passed = design.forward(name)
        classes = {design.load_class(load, pin) for load, pin in ends}
        chosen = min(classes, key=LOAD_ORDER.index)
        by_load[chosen] += 1
        if len(classes) > 1:
            mixed[" + ".join(sorted(classes, key=LOAD_ORDER.index))] += 1
        if any(design.kind[cell] != "hold" for cell in passed):
            through[chosen] += 1
        if chosen in ("macro input", "output port", "other"):
            for detail in {design.load_detail(load, pin) for load, pin in ends
                           if design.load_class(load, pin) == chosen}:
                details[detail] += 1

        # Back to the source
        driver = design.backward(name)
        source = design.source_class(driver)
        by_source[source] += 1
        feed = design.driver[design.pin_net(name, "A")]
        first[source] += feed[0] == PORT or not design.passes(feed[0])

    load_entries = [(key, by_load[key]) for key in ["scan SI", "flop D", "logic input", "macro input", "output port", "other"]]
    load_entries.append(("total", sum(by_load.values())))
    load_entries.extend((f"  {key}", value) for key, value in sorted(details.items()))
    load_entries.extend((f"  several classes, {key}", value) for key, value in sorted(mixed.items()))
    load_entries.extend((f"  through other repair buffers, {key}", value) for key, value in sorted(through.items()))

    def group(source):
        return 0 if source.startswith("flop ") else 1 if source.startswith("input port ") else 2

    sources = sorted(by_source, key=lambda source: (group(source), -by_source[source], source))
    source_entries = [(source, [by_source[source], first[source]]) for source in sources]
    source_entries.append(("total", [sum(by_source.values()), sum(first.values())]))
    return load_entries, source_entries


def shift_table(design):
    flops = sorted(name for name, (_, pins) in design.instances.items()
                   if design.kind[name] == "flop" and "SI" in pins)
    paths = Counter()
    holds = Counter()
    leaves = Counter()
    for flop in flops:
        capture_clock = design.pin_net(flop, "CLK")
        if capture_clock is None:
            raise NetlistError(f"scan flop {flop} has no clock net")
        leaves[capture_clock] += 1

        # Back through any buffer or inverter
        net = design.pin_net(flop, "SI")
        count = 0
        others = 0
        for _ in range(len(design.instances) + 1):
            driver = design.driver.get(net) if net else None
            if driver is None:
                raise NetlistError(f"cannot follow the shift path into {flop}: net {net} has no driver")
            name, pin = driver
            if name == PORT or design.kind[name] == "flop":
                break
            if not (BUFFER.match(design.base[name]) or INVERTER.match(design.base[name])):
                raise NetlistError(f"the shift path into {flop} starts at {name} ({design.instances[name][0]})")
            if design.kind[name] == "hold":
                count += 1
            else:
                others += 1
            net = design.pin_net(name, "A")
        else:
            raise NetlistError(f"the shift path into {flop} runs in a loop")

        if name == PORT:
            paths["from a scan input port"] += 1
            holds["after a scan input port"] += count
            continue
        if pin != "QN" or "SI" not in design.instances[name][1]:
            raise NetlistError(f"the shift path into {flop} starts at {name} pin {pin}")
        place = "same leaf" if design.pin_net(name, "CLK") == capture_clock else "crossing"
        paths[f"{'with' if count else 'without'} hold cells, {place}"] += 1
        if others:
            paths[f"through other buffers or inverters, {'with' if count else 'without'} hold cells"] += 1
        holds[f"on {place} paths"] += count

    sizes = sorted(leaves.values())
    launched = sum(paths[f"{group} hold cells, {place}"] for group in ("with", "without")
                   for place in ("same leaf", "crossing"))
    entries = [("scan flops", len(flops)),
               ("paths from a scan input port", paths["from a scan input port"]),
               ("paths from a scan flop", launched)]
    for group in ("with", "without"):
        entries.append((f"  {group} hold cells", paths[f"{group} hold cells, same leaf"] + paths[f"{group} hold cells, crossing"]))
        entries.extend((f"    {group} hold cells, {place}", paths[f"{group} hold cells, {place}"])
                       for place in ("same leaf", "crossing"))
    entries.extend((f"  through other buffers or inverters, {group} hold cells",
                    paths[f"through other buffers or inverters, {group} hold cells"]) for group in ("with", "without"))
    entries.append(("hold cells on shift paths", sum(holds.values())))
    entries.extend((f"  {key}", holds[key]) for key in ("on crossing paths", "on same leaf paths", "after a scan input port"))
    entries.append(("clock nets that carry scan flops", len(leaves)))
    if sizes:
        entries.extend([("  scan flops per net, minimum", sizes[0]),
                        ("  scan flops per net, median", f"{statistics.median(sizes):g}"),
                        ("  scan flops per net, maximum", sizes[-1])])
    return entries


def net_class(design, name):
    """Class of the net that a repair cell drives, by its source and loads."""
    ends, _ = design.forward(name)
    if design.passes(name):
        driver = design.backward(name)
        driver = design.origin(driver)
    else:
        driver = (name, None)
    source = "port" if driver[0] == PORT else design.kind[driver[0]]
    classes = {design.load_class(load, pin) for load, pin in ends}

    if source == "port" and driver[1] in CONTROL_PORTS:
        return f"{driver[1]} fanout"
    if source == "flop" and unit_of(driver[0]).endswith("rst_sync"):
        return "synchronized reset fanout"
    if classes == {"scan SI"}:
        return "scan SI only"
    if "macro input" in classes:
        return "macro input"
    if "output port" in classes:
        return "output port"
    if any(load != PORT and design.kind[load] == "clock gate" for load, _ in ends):
        return "clock gate enable"
    if source == "flop":
        return "flop output fanout"
    if source == "port":
        return "input port fanout"
    if source == "macro":
        return "macro output fanout"
    return "logic fanout"


def repair_tables(design, stages, final_step):
    """Repair cells by the net they drive and the step that added them."""
    steps = [label for label, _ in stages] + [final_step]
    counts = defaultdict(Counter)
    for name in sorted(design.instances):
        if not design.is_repair(name):
            continue
        kind = design.kind[name]
        prefix = kind[7:] if kind.startswith("repair ") else kind
        step = next((label for label, names in stages if name in names), final_step)
        counts[prefix][("all" if prefix == "hold" else net_class(design, name), step)] += 1

    tables = []
    for prefix in sorted(counts, key=lambda key: (key not in ("hold", "rebuffer"), key != "hold", key)):
        table = counts[prefix]
        classes = sorted({label for label, _ in table},
                         key=lambda key: (-sum(table[(key, step)] for step in steps), key))
        entries = []
        for label in classes:
            values = [table[(label, step)] for step in steps]
            entries.append((f"  {label}", values + [sum(values)]))
        if len(classes) > 1:
            totals = [sum(table[(label, step)] for label in classes) for step in steps]
            entries.append(("total", totals + [sum(totals)]))
        tables.append((prefix, entries))
    return steps + ["total"], tables


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.rows = []

    def table(self, name, title, entries, columns=None, note=None):
        self.lines.extend(["", "-" * 72, title, "-" * 72])
        if note:
            self.lines.extend(note.splitlines())
        width = max([len(label) for label, _ in entries] + [36])
        column_width = max([len(column) + 2 for column in columns or []] + [10])
        if columns:
            self.lines.append(" " * width + "".join(f"{column:>{column_width}}" for column in columns))
        for label, values in entries:
            if not isinstance(values, list):
                values = [values]
            self.lines.append(f"{label:<{width}}" + "".join(f"{value:>{column_width}}" for value in values))
            for column, value in zip(columns or [None], values):
                key = label.strip() if column is None else f"{label.strip()}, {column}"
                self.rows.append((name, key, value))


def main():
    parser = argparse.ArgumentParser(description="Classes of the hold and repair cells of a flat netlist.")
    parser.add_argument("netlist", type=Path, help="final netlist")
    parser.add_argument("--stages", nargs="*", type=Path, default=[], help="earlier netlists of the build, in flow order")
    parser.add_argument("--final-step", default="eco", help="step named for cells first seen in the final netlist")
    parser.add_argument("--cells", nargs="+", type=Path, required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--top", default="txg")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--tsv", type=Path)
    arguments = parser.parse_args()

    report = Report()
    try:
        for path in [arguments.netlist, *arguments.stages, *arguments.cells]:
            if not path.is_file():
                raise NetlistError(f"{path}: no such file")
        design = Design(Netlist(arguments.netlist, arguments.top), read_outputs(arguments.cells))
        labels = [path.stem for path in arguments.stages] + [arguments.final_step]
        if len(set(labels)) != len(labels):
            raise NetlistError(f"steps must have distinct names: {' '.join(labels)}")
        stages = [(path.stem, stage_names(path, arguments.top)) for path in arguments.stages]

        report.lines.append(f"netlist {arguments.netlist} (top {arguments.top})")
        report.rows.append(("read", "netlist", arguments.netlist))
        for path, (label, names) in zip(arguments.stages, stages):
            report.lines.append(f"stage   {path} ({len(names)} cells, step {label})")
            report.rows.append(("read", f"stage {label}", path))
        report.lines.append(f"models  {' '.join(str(path) for path in arguments.cells)}")

        report.table("cells", "1. Cells by class", cell_table(design))

        load_entries, source_entries = hold_tables(design)
        report.table("hold_load", "2. Hold cells by load", load_entries, note=(
            "Each hold cell is followed forward through hold cells and the buffers and inverters of\n"
            "other repair steps. A cell whose pins fall in several classes counts under the first of\n"
            f"{', '.join(LOAD_ORDER)}."))
        report.table("hold_source", "3. Hold cells by source", source_entries, ["hold cells", "first in chain"], note=(
            "Each hold cell is followed back the same way to the pin that starts its chain. The second\n"
            "column counts the cells whose input that pin drives without a repair buffer between."))

        report.table("shift_paths", "4. Shift paths", shift_table(design), note=(
            "Each scan flop's SI is followed back through buffers and inverters to the scan flop or port\n"
            "that launches it. A path stays on one leaf when both flops take CLK from the same net."))

        steps, tables = repair_tables(design, stages, arguments.final_step)
        note = ("Each cell counts under the first netlist that holds its name, or under the final step.\n"
                "Other repair cells are followed like hold cells to the source and loads of the net they drive.")
        for index, (prefix, entries) in enumerate(tables, 1):
            title = f"5.{index} {prefix} cells by step" if prefix == "hold" else f"5.{index} {prefix} cells by driven net and step"
            report.table(f"steps_{prefix}", title, entries, steps, note=note if index == 1 else None)
    except (NetlistError, OSError) as error:
        print(f"repair_cells: {error}", file=sys.stderr)
        return 1

    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    try:
        if arguments.report:
            arguments.report.parent.mkdir(parents=True, exist_ok=True)
            arguments.report.write_text(text)
        if arguments.tsv:
            arguments.tsv.parent.mkdir(parents=True, exist_ok=True)
            arguments.tsv.write_text("table\tkey\tvalue\n" + "".join(f"{name}\t{key}\t{value}\n" for name, key, value in report.rows))
    except OSError as error:
        print(f"repair_cells: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
