#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py : placed layout against floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

ASPECT_RATIO = 1.5
UTILIZATION_START = 58.0
UTILIZATION_CEILING = 72.0
RAM_CHANNEL_UM = 12.0
CORE_CHAINS = 15
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_PIN_LAYERS = {"M9"}
STRAP_LAYERS = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}

# RAM m holds bytes 16m to 16m+15; columns count up from the west, the
# even RAM of a pair faces east, the south row is mirrored about x.
RAM_ORIENT = {("north", 0): "FN", ("north", 1): "N", ("south", 0): "S", ("south", 1): "FS"}

PIN_SIDES = [
    ("west", re.compile(r"^(cpl_|req_|tag_)")),
    ("east", re.compile(r"^pkt_")),
    ("north", re.compile(r"^(ring_|scan_|test_mode$|clk$|rst_n$|ring_clk$|ring_rst_n$)")),
]

SETTINGS = {
    "CORE_UTILIZATION": lambda value: float(value) == UTILIZATION_START,
    "CORE_ASPECT_RATIO": lambda value: float(value) == ASPECT_RATIO,
    "MIN_ROUTING_LAYER": lambda value: value in ("M1", "M2"),
    "MAX_ROUTING_LAYER": lambda value: value == "M7",
}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_settings(path):
    settings = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not masters:
        raise CheckError("no cells in the LEF files")
    return masters


def statements(lines):
    """Yield the statements of a DEF section, each up to its semicolon."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "straps": set()}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"the DEF has no {key}")
    for section in ("components", "pins", "nets"):
        if not design[section]:
            raise CheckError(f"the DEF has no {section}")
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
            design["components"][words[1]] = {"master": words[2], "place": place}
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            design["pins"][words[1]] = {
                "layers": set(re.findall(r"\+ LAYER (\S+)", statement)) if layer else set(),
                "place": (int(place.group(2)), int(place.group(3))) if place else None,
                "use": use.group(1) if use else "SIGNAL",
                "net": words[words.index("NET") + 1] if "NET" in words else None,
            }
        elif section == "NETS":
            routed = " ".join(statement.split("+ ROUTED")[1:])
            for layer in re.findall(r"(?:^|NEW )\s*(M\d+)", routed):
                design.setdefault("wire_layers", set()).add(layer)
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][words[1]] = [(owner, pin) for owner, pin in pairs if not re.match(r"^-?\d", owner)]
        elif section == "SPECIALNETS":
            # A segment with one point places a via, two points draw a wire.
            for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
                words = segment.split()
                shape = re.search(r"\+ SHAPE (\w+)", segment)
                if segment.count("(") >= 2 and shape and shape.group(1) in ("STRIPE", "FOLLOWPIN", "RING"):
                    design["straps"].add(words[0])


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def bare(name):
    return name.replace("\\", "")


def row_box(design):
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    boxes = []
    for words in design["rows"]:
        x, y = float(words[3]), float(words[4])
        boxes.append((x, y, x + int(words[7]) * float(words[11])))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[1] for box in boxes))


def check_settings(report, settings):
    for key, accept in SETTINGS.items():
        value = settings.get(key)
        report.result(f"setting {key}", value is not None and accept(value), f"{value}")


def check_outline(report, design, masters):
    dbu = design["dbu"]
    x0, y0, x1, top = row_box(design)
    row_height = None
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and master["class"].startswith("CORE"):
            row_height = master["size"][1]
            break
    if row_height is None:
        raise CheckError("no standard cell in the DEF")
    core = (x0 / dbu, y0 / dbu, x1 / dbu, top / dbu + row_height)
    width = core[2] - core[0]
    height = core[3] - core[1]
    ratio = height / width
    report.result("outline", abs(ratio - ASPECT_RATIO) < 0.01 * ASPECT_RATIO,
                  f"core {width:.1f} x {height:.1f} um, height over width {ratio:.3f}")

    area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        if "SPACER" in master["class"]:
            continue
        area += master["size"][0] * master["size"][1]
    utilization = 100.0 * area / (width * height)
    report.result("utilization", UTILIZATION_START <= utilization <= UTILIZATION_CEILING,
                  f"{utilization:.1f}% of the core (start {UTILIZATION_START:.0f}%, ceiling {UTILIZATION_CEILING:.0f}%)")
    return core


def placed_box(component, master, dbu):
    x, y, orient = component["place"]
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def check_macros(report, design, masters, core, settings):
    dbu = design["dbu"]
    rams = {}
    regfiles = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        if component["place"] is None:
            report.result("macro placed", False, f"{bare(name)} is not placed")
            continue
        ram = re.search(r"g_ram\[(\d+)\]", bare(name))
        slot = re.search(r"g_slot\[(\d+)\]", bare(name))
        box = placed_box(component, master, dbu)
        if component["master"] == "fakeram_256x128" and ram:
            rams[int(ram.group(1))] = (box, component["place"][2])
        elif component["master"] == "fakeregfile_32x46" and slot:
            regfiles[int(slot.group(1))] = (box, component["place"][2])
        else:
            report.result("macro known", False, f"{bare(name)} has no planned place")

    report.result("RAM count", sorted(rams) == list(range(16)), f"{len(rams)} RAMs")
    report.result("regfile count", sorted(regfiles) == list(range(4)), f"{len(regfiles)} regfiles")
    if sorted(rams) != list(range(16)):
        return None

    faults = []
    for m, (box, orient) in rams.items():
        row = "north" if m < 8 else "south"
        edge = box[3] if row == "north" else box[1]
        target = core[3] if row == "north" else core[1]
        if abs(edge - target) > 0.1:
            faults.append(f"RAM {m} stands {abs(edge - target):.2f} um off the {row} core edge")
        if orient != RAM_ORIENT[(row, m % 2)]:
            faults.append(f"RAM {m} is {orient}, not {RAM_ORIENT[(row, m % 2)]}")
        if m % 8 and rams[m - 1][0][0] >= box[0]:
            faults.append(f"RAM {m} is not east of RAM {m - 1}")
        if m % 2:
            channel = box[0] - rams[m - 1][0][2]
            if abs(channel - RAM_CHANNEL_UM) > 0.1:
                faults.append(f"channel of RAMs {m - 1} and {m} is {channel:.2f} um")
        if m < 8 and abs(box[0] - rams[m + 8][0][0]) > 0.1:
            faults.append(f"RAMs {m} and {m + 8} do not share a column")
        if box[0] < core[0] - 1e-3 or box[2] > core[2] + 1e-3 or box[1] < core[1] - 1e-3 or box[3] > core[3] + 1e-3:
            faults.append(f"RAM {m} leaves the core")
    report.result("RAM rows", not faults, "; ".join(faults[:4]) or "16 RAMs in facing pairs, columns in order")

    band = (max(rams[m][0][3] for m in range(8, 16)), min(rams[m][0][1] for m in range(8)))
    faults = []
    for slot, (box, orient) in regfiles.items():
        if box[1] < band[0] or box[3] > band[1]:
            faults.append(f"regfile {slot} leaves the band")
        if box[2] > core[0] + (core[2] - core[0]) / 3:
            faults.append(f"regfile {slot} is east of the west third")
        if orient not in ("N", "FN"):
            faults.append(f"regfile {slot} is {orient}")
    report.result("regfiles", not faults, "; ".join(faults) or "four in the west of the band")

    boxes = [value[0] for value in rams.values()] + [value[0] for value in regfiles.values()]
    overlaps = sum(1 for i, first in enumerate(boxes) for second in boxes[i + 1:]
                   if first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3])
    report.result("macro overlap", overlaps == 0, f"{overlaps} overlapping pairs")
    return band, boxes


def check_keepouts(report, design, masters, core, macro_boxes, settings):
    dbu = design["dbu"]
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    columns = defaultdict(list)
    for box in macro_boxes:
        for column in range(int((box[0] - halo_x) // 20), int((box[2] + halo_x) // 20) + 1):
            columns[column].append(box)

    inside_halo = 0
    outside_core = 0
    unplaced = 0
    example = ""
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        if component["place"] is None:
            unplaced += 1
            continue
        box = placed_box(component, master, dbu)
        if box[0] < core[0] - 1e-3 or box[2] > core[2] + 1e-3 or box[1] < core[1] - 1e-3 or box[3] > core[3] + 1e-3:
            outside_core += 1
        for macro in columns[int(box[0] // 20)] + columns[int(box[2] // 20)]:
            if (box[0] < macro[2] + halo_x - 1e-3 and macro[0] - halo_x + 1e-3 < box[2]
                    and box[1] < macro[3] + halo_y - 1e-3 and macro[1] - halo_y + 1e-3 < box[3]):
                inside_halo += 1
                example = example or bare(name)
                break
    report.result("placed cells", unplaced == 0, f"{unplaced} unplaced")
    report.result("core edge", outside_core == 0, f"{outside_core} cells outside the core")
    report.result("macro keep-out", inside_halo == 0,
                  f"{inside_halo} cells within {halo_x} x {halo_y} um of a macro {example}".rstrip())


def check_pins(report, design, band):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    faults = []
    for name, pin in design["pins"].items():
        if pin["place"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        if pin["use"] in ("POWER", "GROUND"):
            if not pin["layers"] or not pin["layers"] <= SUPPLY_PIN_LAYERS:
                faults.append(f"{name} is on {sorted(pin['layers'])}")
            continue
        if not pin["layers"] <= SIGNAL_LAYERS:
            faults.append(f"{name} is on {sorted(pin['layers'])}")
        side = next((side for side, pattern in PIN_SIDES if pattern.match(name)), None)
        if side is None:
            faults.append(f"{name} has no planned edge")
            continue
        found = {"west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5, "north": abs(y - die[3]) < 0.5}
        if not found[side]:
            faults.append(f"{name} is not on the {side} edge")
        elif side in ("west", "east") and band and not band[0] <= y <= band[1]:
            faults.append(f"{name} is outside the band between the RAM rows")
    report.result("pin sides", not faults, "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
                  if faults else f"{len(design['pins'])} pins on their edges")


def check_layers(report, design):
    straps = design["straps"]
    report.result("supply straps", straps == STRAP_LAYERS,
                  f"straps on {', '.join(sorted(straps))}")
    wires = design.get("wire_layers", set())
    report.result("signal wires", wires <= SIGNAL_LAYERS, f"wires on {', '.join(sorted(wires)) or 'no layer yet'}")


# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

def check_chains(report, design, masters):
    pins_of_net = design["nets"]
    net_of = {}
    for net, pins in pins_of_net.items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net
    for name, pin in design["pins"].items():
        if pin["net"]:
            net_of[("PIN", name)] = pin["net"]

    def master_of(owner):
        return design["components"][owner]["master"]

    def is_output(owner, pin):
        return owner != "PIN" and masters[master_of(owner)]["pins"].get(pin) == "OUTPUT"

    def passing(owner):
        master = master_of(owner)
        if re.match(r"^(BUF|HB|INV|CKINV)", master):
            return "A", "Y"
        if master.startswith("ICG"):
            return "CLK", "GCLK"
        return None

    def clock_port(owner):
        net = net_of.get((owner, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for pin_owner, pin in pins_of_net.get(net, []):
                if pin_owner == "PIN" and pin in design["pins"]:
                    return pin
                if is_output(pin_owner, pin):
                    driver = pin_owner
            if driver is None:
                return None
            through = passing(driver)
            if through is None:
                return None
            net = net_of.get((driver, through[0]))
        return None

    def next_stops(net):
        """Scan inputs and scan output ports behind a net, through buffers and inverters."""
        stops = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in pins_of_net.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("PIN", pin))
                elif pin == "SI":
                    stops.append((owner, pin))
                elif passing(owner) and pin == passing(owner)[0] and not master_of(owner).startswith("ICG"):
                    queue.append(net_of.get((owner, passing(owner)[1])))
        return stops

    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    plain_flops = [name for name, component in design["components"].items()
                   if re.match(r"^(DFF|DHL|DLL|SDFL)", component["master"])]
    report.result("full scan", not plain_flops,
                  f"{len(scan_flops)} scan flops, {len(plain_flops)} others {' '.join(bare(name) for name in plain_flops[:3])}".rstrip())

    chains = {}
    visited = set()
    faults = []
    for index in range(CORE_CHAINS + 1):
        start = design["pins"].get(f"scan_in[{index}]")
        if start is None or start["net"] is None:
            faults.append(f"scan_in[{index}] is not connected")
            continue
        order = []
        net = start["net"]
        end = None
        while True:
            stops = next_stops(net)
            ports = [pin for owner, pin in stops if owner == "PIN"]
            flops = [owner for owner, pin in stops if owner != "PIN"]
            if ports and not flops:
                end = ports[0]
                break
            if len(flops) != 1 or flops[0] in visited:
                faults.append(f"chain {index} branches or loops after {len(order)} flops")
                break
            visited.add(flops[0])
            order.append(flops[0])
            net = net_of.get((flops[0], "QN"))
            if net is None:
                faults.append(f"chain {index} stops at {bare(flops[0])}")
                break
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
        chains[index] = order

    missing = len(scan_flops - visited)
    if missing:
        faults.append(f"{missing} scan flops are in no chain")

    clocks = {}
    for index, order in chains.items():
        ports = {clock_port(flop) for flop in order}
        clocks[index] = ports
        expected = "ring_clk" if index == CORE_CHAINS else "clk"
        if ports != {expected}:
            faults.append(f"chain {index} runs on {sorted(str(port) for port in ports)}")
        if order and re.search(r"sync.*stage1", bare(order[-1])):
            faults.append(f"chain {index} ends on the synchronizer stage {bare(order[-1])}")

    core_lengths = [len(chains.get(index, [])) for index in range(CORE_CHAINS)]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        faults.append(f"core chains hold {min(core_lengths)} to {max(core_lengths)} flops")

    detail = "; ".join(faults[:4]) if faults else \
        f"16 chains, core {min(core_lengths)} to {max(core_lengths)} flops, ring {len(chains[CORE_CHAINS])}"
    report.result("scan chains", not faults, detail)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.config)
        masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        check_settings(report, settings)
        core = check_outline(report, design, masters)
        macros = check_macros(report, design, masters, core, settings)
        band = macros[0] if macros else None
        check_keepouts(report, design, masters, core, macros[1] if macros else [], settings)
        check_pins(report, design, band)
        check_layers(report, design)
        check_chains(report, design, masters)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  check could not run: {error!r}")
        return 2

    print(f"{report.failures} checks failed" if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
