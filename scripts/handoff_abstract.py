#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_abstract.py : abstract LEF against the routed layout
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as kdb

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_PIN_LAYER = "M9"

# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------


def read_lef(path):
    """Units, macros (size, pins, obstructions) and layer widths of a LEF."""
    lef = {"units": 1000, "macros": {}, "widths": {}}
    macro = pin = layer = None
    section = None
    with open(path) as source:
        for raw in source:
            words = raw.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            head = words[0]
            if head == "DATABASE" and words[1] == "MICRONS":
                lef["units"] = int(float(words[2]))
            elif head == "LAYER" and macro is None and len(words) == 2:
                section = ("layer", words[1])
            elif head == "WIDTH" and section and section[0] == "layer":
                lef["widths"].setdefault(section[1], float(words[1]))
            elif head == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}, "obs": defaultdict(list), "polygons": 0}
                lef["macros"][words[1]] = macro
            elif macro is None:
                if head == "END" and section and len(words) > 1 and words[1] == section[1]:
                    section = None
            elif head == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": defaultdict(list)}
                macro["pins"][words[1]] = pin
                layer = None
            elif head == "OBS":
                pin = None
                section = "obs"
                layer = None
            elif head == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif head == "USE" and pin is not None:
                pin["use"] = words[1]
            elif head == "LAYER":
                layer = words[1]
                if pin is not None:
                    pin["rects"].setdefault(layer, [])
                elif section == "obs":
                    macro["obs"].setdefault(layer, [])
            elif head in ("RECT", "POLYGON"):
                if words[1] == "MASK":
                    words = words[:1] + words[3:]
                values = [float(word) for word in words[1:] if word != ";"]
                if head == "POLYGON":
                    # Only the rectangles are compared, so a polygon counts as
                    # its bounding box and is reported.
                    macro["polygons"] += 1
                    xs, ys = values[0::2], values[1::2]
                    values = [min(xs), min(ys), max(xs), max(ys)]
                target = pin["rects"] if pin is not None else macro["obs"] if section == "obs" else None
                if target is not None and layer is not None:
                    target[layer].append(tuple(values[:4]))
            elif head == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
                    section = None
            elif head == "END" and section == "obs":
                section = None
    return lef


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def place(box, origin, orient):
    x1, y1 = ORIENT[orient](box[0], box[1])
    x2, y2 = ORIENT[orient](box[2], box[3])
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def points(text):
    return [(word[0], word[1]) for word in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text)]


class Layout:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.pins = {}
        self.shapes = defaultdict(list)
        self.supply_shapes = defaultdict(lambda: defaultdict(list))
        self.signal_layers = set()
        self.components = []


def read_def(path, widths):
    layout = Layout()
    section = None
    statement = []

    def wiring(text, special, net):
        # A path runs between points; regular wires are extended by half
        # their width at both ends, special ones only where SHAPE says so.
        for part in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b|\+ SHIELD\b", text)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            width = None
            if special and len(words) > 1 and re.fullmatch(r"\d+", words[1]):
                width = int(words[1])
            if width is None:
                width = round(widths.get(layer, 0) * layout.units)
            rect = re.search(r"\bRECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", part)
            coordinates = []
            last = None
            for x, y in points(part):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                coordinates.append((x, y))
                last = (x, y)
            if rect and coordinates:
                x, y = coordinates[0]
                dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
                box = (x + dx1, y + dy1, x + dx2, y + dy2)
                record(layer, box, special, net)
                continue
            half = width // 2
            extension = half if not special else 0
            for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
                if x1 == x2:
                    box = (x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension)
                else:
                    box = (min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half)
                record(layer, box, special, net)

    def record(layer, box, special, net):
        layout.shapes[layer].append(box)
        if special:
            layout.supply_shapes[net][layer].append(box)
        else:
            layout.signal_layers.add(layer)

    def finish(text):
        if section == "PINS":
            name = re.match(r"-\s+(\S+)", text).group(1)
            direction = re.search(r"\+ DIRECTION\s+(\S+)", text)
            use = re.search(r"\+ USE\s+(\S+)", text)
            pin = {"direction": direction.group(1) if direction else "INPUT",
                   "use": use.group(1) if use else "SIGNAL", "rects": defaultdict(list)}
            for port in re.split(r"\+ PORT\b", text)[1:] or [text]:
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
                if not placed:
                    sys.exit(f"handoff_abstract: pin {name} is not placed")
                origin = (int(placed.group(1)), int(placed.group(2)))
                for layer, x1, y1, x2, y2 in re.findall(
                        r"\+ LAYER\s+(\S+)(?:\s+\S+\s+\S+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                    box = place((int(x1), int(y1), int(x2), int(y2)), origin, placed.group(3))
                    pin["rects"][layer].append(box)
                    layout.shapes[layer].append(box)
            layout.pins[name] = pin
        elif section in ("NETS", "SPECIALNETS"):
            net = re.match(r"-\s+(\S+)", text).group(1)
            wiring(text, section == "SPECIALNETS", net)
        elif section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
            if match:
                layout.components.append((match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))

    with open(path) as source:
        for raw in source:
            line = raw.strip()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout.die = (values[0], values[1], values[2], values[3])
                else:
                    words = line.split()
                    if words and words[0] in ("PINS", "NETS", "SPECIALNETS", "COMPONENTS"):
                        section = words[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if line.startswith("-") and statement:
                finish(" ".join(statement))
                statement = []
            statement.append(line)
            if line.endswith(";"):
                finish(" ".join(statement))
                statement = []
    return layout


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------


def edge(box, die):
    sides = []
    if box[0] <= die[0]:
        sides.append("west")
    if box[2] >= die[2]:
        sides.append("east")
    if box[1] <= die[1]:
        sides.append("south")
    if box[3] >= die[3]:
        sides.append("north")
    return "/".join(sides) or "inside"


def region(boxes):
    shapes = kdb.Region()
    for box in boxes:
        shapes.insert(kdb.Box(*box))
    shapes.merge()
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs of the layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tolerance", type=int, required=True, help="pin and size tolerance in database units")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    libraries = {"units": 1000, "macros": {}, "widths": {}}
    for path in arguments.lef:
        lef = read_lef(path)
        libraries["macros"].update(lef["macros"])
        for layer, width in lef["widths"].items():
            libraries["widths"].setdefault(layer, width)
    abstract = read_lef(arguments.abstract)
    if arguments.top not in abstract["macros"]:
        sys.exit(f"handoff_abstract: no macro {arguments.top} in {arguments.abstract}")
    block = abstract["macros"][arguments.top]
    layout = read_def(arguments.layout, libraries["widths"])
    if layout.die is None:
        sys.exit(f"handoff_abstract: no die area in {arguments.layout}")

    # Abstract coordinates in database units from the die's corner
    scale = layout.units

    def units(rect):
        return tuple(round(value * scale) for value in rect)

    offset = layout.die[:2]

    def shifted(box):
        return (box[0] - offset[0], box[1] - offset[1], box[2] - offset[0], box[3] - offset[1])

    die = shifted(layout.die)
    tolerance = arguments.tolerance
    failures = []
    notes = []

    if block["polygons"]:
        failures.append(f"{block['polygons']} polygons in the abstract, which this check reads as boxes")

    # Outline
    size = tuple(round(value * scale) for value in block["size"])
    if abs(size[0] - die[2]) > tolerance or abs(size[1] - die[3]) > tolerance:
        failures.append(f"size {block['size'][0]} x {block['size'][1]} um, the die is "
                        f"{die[2] / scale} x {die[3] / scale} um")

    # Pins
    lef_pins = set(block["pins"])
    def_pins = set(layout.pins)
    for name in sorted(def_pins - lef_pins):
        failures.append(f"pin {name} is missing from the abstract")
    for name in sorted(lef_pins - def_pins):
        failures.append(f"pin {name} is in the abstract, not in the layout")

    edges = defaultdict(int)
    report_lines = []
    for name in sorted(lef_pins & def_pins, key=str):
        model = block["pins"][name]
        real = layout.pins[name]
        if model["direction"] != real["direction"]:
            failures.append(f"pin {name}: direction {model['direction']} in the abstract, {real['direction']} in the layout")
        if model["use"] != real["use"]:
            failures.append(f"pin {name}: use {model['use']} in the abstract, {real['use']} in the layout")
        model_layers = {layer for layer, rects in model["rects"].items() if rects}
        real_layers = {layer for layer, rects in real["rects"].items() if rects}
        if model_layers != real_layers:
            failures.append(f"pin {name}: layers {' '.join(sorted(model_layers))} in the abstract, "
                            f"{' '.join(sorted(real_layers))} in the layout")
            continue
        supply = real["use"] in ("POWER", "GROUND")
        allowed = {SUPPLY_PIN_LAYER} if supply else set(SIGNAL_LAYERS)
        if not real_layers <= allowed:
            failures.append(f"pin {name}: on {' '.join(sorted(real_layers - allowed))}, "
                            f"{'supply' if supply else 'signal'} pins belong on {' '.join(sorted(allowed))}")
        for layer in sorted(real_layers):
            model_rects = sorted(units(rect) for rect in model["rects"][layer])
            real_rects = sorted(shifted(box) for box in real["rects"][layer])
            if len(model_rects) != len(real_rects) or any(
                    max(abs(a - b) for a, b in zip(one, other)) > tolerance
                    for one, other in zip(model_rects, real_rects)):
                failures.append(f"pin {name}: {len(model_rects)} rectangles on {layer} in the abstract "
                                f"differ from the layout's {len(real_rects)}")
                continue
            if supply:
                continue
            model_edges = {edge(rect, die) for rect in model_rects}
            real_edges = {edge(box, die) for box in real_rects}
            if model_edges != real_edges:
                failures.append(f"pin {name}: edge {' '.join(sorted(model_edges))} in the abstract, "
                                f"{' '.join(sorted(real_edges))} in the layout")
            if "inside" in model_edges:
                failures.append(f"pin {name}: does not reach the block's edge")
            for side in model_edges:
                edges[(side, layer)] += 1
            report_lines.append(f"{name}\t{layer}\t{' '.join(sorted(model_edges))}\t"
                                + " ".join(",".join(str(value) for value in rect) for rect in model_rects))

    # Supply straps. M8 and M9 carry power alone, and the supply pins are
    # exactly the layout's M9 straps.
    for layer in SUPPLY_LAYERS:
        if layer in layout.signal_layers:
            failures.append(f"signal wiring on {layer}, which carries power alone")
    for name, pin in block["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = region(shifted(box) for box in layout.supply_shapes.get(name, {}).get(SUPPLY_PIN_LAYER, []))
        pins = region(units(rect) for rect in pin["rects"].get(SUPPLY_PIN_LAYER, []))
        if straps.is_empty():
            failures.append(f"supply {name}: no {SUPPLY_PIN_LAYER} straps in the layout")
        difference = (straps ^ pins).sized(-tolerance)
        if not difference.is_empty():
            failures.append(f"supply {name}: pins and {SUPPLY_PIN_LAYER} straps differ over "
                            f"{difference.area() / scale ** 2:.3f} um2, first at {difference.bbox()}")
        else:
            notes.append(f"supply {name}: {pins.count()} {SUPPLY_PIN_LAYER} pin rectangles, equal to the straps")

    # Cells and macros block the layers that their own views use
    for master, x, y, orient in layout.components:
        view = libraries["macros"].get(master)
        if view is None or view["size"] is None:
            failures.append(f"no LEF view of {master}")
            continue
        width, height = (round(value * scale) for value in view["size"])
        box = place((0, 0, width, height), (0, 0), orient)
        box = shifted((x, y, x + box[2] - box[0], y + box[3] - box[1]))
        layers = {layer for pin in view["pins"].values() for layer, rects in pin["rects"].items() if rects}
        layers |= {layer for layer, rects in view["obs"].items() if rects}
        for layer in layers:
            if layer.startswith("M"):
                layout.shapes[layer].append(box)

    # Obstructions cover every shape of the layout on their layer, apart
    # from the block's own pins there.
    for layer in SIGNAL_LAYERS + SUPPLY_LAYERS:
        shapes = layout.shapes.get(layer, [])
        if not shapes:
            notes.append(f"{layer}: no shapes in the layout")
            continue
        used = region(shifted(box) for box in shapes)
        cover = region(units(rect) for rect in block["obs"].get(layer, []))
        for pin in block["pins"].values():
            cover.insert(region(units(rect) for rect in pin["rects"].get(layer, [])))
        open_area = (used - cover).sized(-tolerance)
        if not open_area.is_empty():
            failures.append(f"{layer}: {open_area.area() / scale ** 2:.3f} um2 of the layout lies outside the "
                            f"abstract's obstructions and pins, first at {open_area.bbox()}")
        outline = region([die])
        blocked = region(units(rect) for rect in block["obs"].get(layer, []))
        share = 100.0 * (blocked & outline).area() / outline.area()
        notes.append(f"{layer}: {len(shapes)} shapes covered, obstruction over {share:.1f}% of the die")

    with open(arguments.report, "w") as report:
        report.write("pin\tlayer\tedge\trectangles\n")
        report.write("\n".join(report_lines) + "\n")

    print(f"abstract: {len(lef_pins)} pins in the abstract, {len(def_pins)} in the layout")
    for (side, layer), count in sorted(edges.items()):
        print(f"abstract: {count} signal pins on the {side} edge, {layer}")
    for note in notes:
        print(f"abstract: {note}")
    for failure in failures[:40]:
        print(f"abstract FAIL {failure}")
    if len(failures) > 40:
        print(f"abstract FAIL ... {len(failures) - 40} more")
    print(f"abstract check: {'FAIL' if failures else 'pass'} (tolerance {tolerance} database units)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
