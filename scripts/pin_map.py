#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_map.py   Pin map and supply tables of a DEF, as RST
# ------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOOL = "pin_map"
ROUTING_LAYERS = [f"M{number}" for number in range(1, 10)] + ["Pad"]
EDGES = ("west", "south", "east", "north")
TABLES = ("outline", "pins", "supply", "straps", "obstructions")

# Pin orientation as a map of the shape's offset from the pin origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


def fail(message):
    print(f"{TOOL}: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def known_layer(layer, where):
    if layer not in ROUTING_LAYERS:
        raise ParseError(f"{where}: unknown layer {layer}")
    return layer


# ==================================================================
# DEF reading
# ==================================================================

# Each '- ... ;' statement of a section, with its first line number
def statements(lines, first, end_marker):
    pending = []
    start = None
    for index in range(first, len(lines)):
        text = lines[index].strip()
        if text == end_marker:
            if pending:
                raise ParseError(f"line {start}: statement not ended before {end_marker}")
            return index
        if not text:
            continue
        if not pending:
            if not text.startswith("- "):
                raise ParseError(f"line {index + 1} not understood: {text}")
            start = index + 1
        pending.append(text)
        if text.endswith(";"):
            yield start, tokens_of(" ".join(pending))[:-1]
            pending = []
    raise ParseError(f"no {end_marker}")


# A point '( x y [extension] )', where '*' repeats the previous value
def read_point(tokens, position, previous=None):
    if tokens[position] != "(":
        raise ParseError(f"expected '(' but found {tokens[position]}")
    close = tokens.index(")", position)
    values = tokens[position + 1:close]
    if len(values) not in (2, 3):
        raise ParseError(f"point not understood: ( {' '.join(values)} )")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ParseError("'*' with no previous point")
            point.append(previous[axis])
        else:
            point.append(int(value))
    return tuple(point), close + 1


def parse_pin(number, tokens):
    pin = {"name": tokens[1], "use": "SIGNAL", "direction": None, "ports": []}
    port = None
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            raise ParseError(f"line {number}: pin {pin['name']}: unexpected {tokens[position]}")
        keyword = tokens[position + 1]
        position += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[position]
            position += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = known_layer(tokens[position], f"line {number}: pin {pin['name']}")
            position += 1
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            low, position = read_point(tokens, position)
            high, position = read_point(tokens, position)
            port["shapes"].append((layer, low, high))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise ParseError(f"line {number}: pin {pin['name']} placed before any shape")
            origin, position = read_point(tokens, position)
            orient = tokens[position]
            if orient not in ORIENTATIONS:
                raise ParseError(f"line {number}: pin {pin['name']}: orientation {orient}")
            port["place"] = (origin, orient)
            position += 1
        else:
            raise ParseError(f"line {number}: pin {pin['name']}: '+ {keyword}' not understood")
    return pin


def pin_rectangles(pin):
    rectangles = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise ParseError(f"pin {pin['name']} has a shape that is not placed")
        (origin_x, origin_y), orient = port["place"]
        turn = ORIENTATIONS[orient]
        for layer, low, high in port["shapes"]:
            corners = [turn(*low), turn(*high)]
            xs = [origin_x + corner[0] for corner in corners]
            ys = [origin_y + corner[1] for corner in corners]
            rectangles.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not rectangles:
        raise ParseError(f"pin {pin['name']} has no shape")
    return rectangles


PATH_KEYWORDS = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW")
NET_ATTRIBUTES = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "VOLTAGE": 1, "ORIGINAL": 1,
                  "PATTERN": 1, "ESTCAP": 1, "FIXEDBUMP": 0}


def parse_special_net(number, tokens):
    name = tokens[1]
    wires = []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        position = tokens.index(")", position) + 1

    where = f"line {number}: net {name}"
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and tokens[position + 1] in NET_ATTRIBUTES:
            position += 2 + NET_ATTRIBUTES[tokens[position + 1]]
            continue
        if token == "+" and tokens[position + 1] in PATH_KEYWORDS:
            position += 1
            token = tokens[position]
        if token not in PATH_KEYWORDS:
            raise ParseError(f"{where}: '{' '.join(tokens[position:position + 3])}' not understood")
        position += 1
        if token == "SHIELD":
            position += 1

        layer = known_layer(tokens[position], where)
        width = int(tokens[position + 1])
        position += 2
        shape = "none"
        while tokens[position] == "+":
            option = tokens[position + 1]
            if option not in ("SHAPE", "STYLE", "MASK"):
                raise ParseError(f"{where}: '+ {option}' in a path not understood")
            if option == "SHAPE":
                shape = tokens[position + 2]
            position += 3

        previous = None
        while position < len(tokens) and tokens[position] not in ("+", "NEW"):
            if tokens[position] == "(":
                point, position = read_point(tokens, position, previous)
                if previous is not None and width > 0:
                    wires.append((layer, width, shape, previous, point))
                previous = point
            elif tokens[position] == "MASK":
                position += 2
            elif re.match(r"^[A-Za-z_][\w\[\]./]*$", tokens[position]):
                position += 1
            else:
                raise ParseError(f"{where}: '{tokens[position]}' in a path not understood")
    return name, wires


def read_def(path):
    lines = read_lines(path)
    design = {"pins": [], "declared_pins": None, "rows": [], "nets": {}}
    index = 0
    while index < len(lines):
        text = lines[index].strip()
        if text.startswith("DESIGN "):
            design["name"] = text.split()[1]
        elif text.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(r"-?\d+", text)]
            if len(values) != 4:
                raise ParseError(f"line {index + 1}: only a rectangular die is understood")
            design["die"] = tuple(values)
        elif text.startswith("ROW "):
            found = re.match(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text)
            if not found:
                raise ParseError(f"line {index + 1} not understood: {text}")
            x, y, count_x, _, step_x, _ = (int(value) for value in found.groups())
            design["rows"].append((x, y, x + count_x * step_x, y))
        elif re.match(r"^PINS\s+\d+\s*;$", text):
            design["declared_pins"] = int(text.split()[1])
            for number, tokens in statements(lines, index + 1, "END PINS"):
                design["pins"].append(parse_pin(number, tokens))
            while lines[index].strip() != "END PINS":
                index += 1
        elif re.match(r"^SPECIALNETS\s+\d+\s*;$", text):
            for number, tokens in statements(lines, index + 1, "END SPECIALNETS"):
                name, wires = parse_special_net(number, tokens)
                design["nets"][name] = wires
            while lines[index].strip() != "END SPECIALNETS":
                index += 1
        index += 1

    for key in ("name", "dbu", "die"):
        if key not in design:
            raise ParseError(f"no {key.upper() if key != 'dbu' else 'UNITS'} statement")
    if not design["pins"]:
        raise ParseError("no pins found")
    if len(design["pins"]) != design["declared_pins"]:
        raise ParseError(f"PINS declares {design['declared_pins']} pins but lists {len(design['pins'])}")
    return design


# ==================================================================
# LEF abstract
# ==================================================================

def read_abstract(path, design):
    lines = read_lines(path)
    macro = None
    size = None
    pins = set()
    obstructions = defaultdict(list)
    inside_obs = False
    layer = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        words = text.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro and not inside_obs:
            pins.add(words[1])
        elif words[0] == "OBS":
            inside_obs = True
        elif inside_obs and words[0] == "END":
            inside_obs = False
        elif inside_obs and words[0] == "LAYER":
            layer = words[1]
        elif inside_obs and words[0] == "RECT":
            if layer is None:
                raise ParseError(f"{path} line {number}: RECT before LAYER")
            values = [float(value) for value in words[1:5]]
            if len(values) != 4:
                raise ParseError(f"{path} line {number} not understood: {text}")
            obstructions[layer].append(tuple(values))
        elif inside_obs and words[0] in ("POLYGON", "VIA"):
            raise ParseError(f"{path} line {number}: {words[0]} in OBS not understood")

    dbu = design["dbu"]
    die = design["die"]
    if macro != design["name"]:
        raise ParseError(f"{path} holds macro {macro}, the DEF is of {design['name']}")
    die_size = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    if size is None or any(abs(a - b) > 0.0005 for a, b in zip(size, die_size)):
        raise ParseError(f"{path} size {size} differs from the DEF die {die_size}")
    def_pins = {pin["name"] for pin in design["pins"]}
    if pins != def_pins:
        missing = sorted(def_pins - pins)[:3]
        extra = sorted(pins - def_pins)[:3]
        raise ParseError(f"{path} pins differ from the DEF (missing {missing}, extra {extra})")
    if not obstructions:
        raise ParseError(f"{path} has no obstruction")
    for name in obstructions:
        if name.startswith("M") and name not in ROUTING_LAYERS:
            raise ParseError(f"{path}: unknown layer {name}")
    return obstructions


# ==================================================================
# Tables
# ==================================================================

def microns(value, dbu):
    return f"{value / dbu:.3f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


# Bit lists as runs such as 0..31 or 0..30 even
def bit_runs(bits):
    bits = sorted(bits)
    runs = []
    index = 0
    while index < len(bits):
        start = bits[index]
        step = bits[index + 1] - start if index + 1 < len(bits) else 1
        if step not in (1, 2):
            step = 1
        end = index
        while end + 1 < len(bits) and bits[end + 1] - bits[end] == step:
            end += 1
        if end == index:
            runs.append(str(start))
        elif step == 1:
            runs.append(f"{start}..{bits[end]}")
        else:
            parity = "even" if start % 2 == 0 else "odd"
            runs.append(f"{start}..{bits[end]} {parity}")
        index = end + 1
    return ", ".join(runs)


def pin_edge(rectangles, die, name):
    x0, y0, x1, y1 = die
    edges = set()
    for _, left, bottom, right, top in rectangles:
        if left == x0:
            edges.add("west")
        if right == x1:
            edges.add("east")
        if bottom == y0:
            edges.add("south")
        if top == y1:
            edges.add("north")
    if len(edges) != 1:
        raise ParseError(f"pin {name} touches {len(edges)} die edges, not one")
    return edges.pop()


def outline_table(design):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    if len(design["rows"]) < 2:
        raise ParseError("fewer than two rows, so the core cannot be measured")
    heights = sorted({row[1] for row in design["rows"]})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    left = min(row[0] for row in design["rows"])
    right = max(row[2] for row in design["rows"])
    bottom = heights[0]
    top = heights[-1] + row_height
    rows = []
    for name, (a, b, c, d) in (("die", (x0, y0, x1, y1)), ("core", (left, bottom, right, top))):
        width, height = c - a, d - b
        rows.append([name, f"{microns(a, dbu)}, {microns(b, dbu)}",
                     f"{microns(width, dbu)} x {microns(height, dbu)}",
                     f"{width * height / dbu / dbu:,.0f}"])
    return rst_table(["Outline", "Origin (um)", "Width x height (um)", "Area (um2)"], rows)


def pin_table(design):
    dbu = design["dbu"]
    groups = defaultdict(list)
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rectangles = pin_rectangles(pin)
        edge = pin_edge(rectangles, design["die"], pin["name"])
        layers = {rectangle[0] for rectangle in rectangles}
        if len(layers) != 1:
            raise ParseError(f"pin {pin['name']} has shapes on {len(layers)} layers")
        _, left, bottom, right, top = rectangles[0]
        if edge in ("south", "north"):
            along, size = (left + right) / 2, (right - left, top - bottom)
        else:
            along, size = (bottom + top) / 2, (top - bottom, right - left)
        found = re.match(r"^(\w+)\[(\d+)\]$", pin["name"])
        bus, bit = (found.group(1), int(found.group(2))) if found else (pin["name"], None)
        groups[(edge, layers.pop(), bus)].append((along, bit, size))
    if not groups:
        raise ParseError("no signal pins found")

    rows = []
    for (edge, layer, bus), members in groups.items():
        members.sort()
        bits = [bit for _, bit, _ in members if bit is not None]
        ports = f"{bus}[{bit_runs(bits)}]" if bits else bus
        first, last = members[0][0], members[-1][0]
        span = microns(first, dbu) if first == last else f"{microns(first, dbu)} to {microns(last, dbu)}"
        sizes = {size for _, _, size in members}
        size = " or ".join(f"{microns(width, dbu)} x {microns(depth, dbu)}" for width, depth in sorted(sizes))
        rows.append((EDGES.index(edge), first, [edge, layer, ports, len(members), size, span]))
    rows.sort(key=lambda row: (row[0], row[1]))
    return rst_table(["Edge", "Layer", "Ports", "Pins", "Width x depth (um)", "Span along the edge (um)"],
                     [row[2] for row in rows])


def supply_table(design):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    rows = []
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = defaultdict(list)
        for layer, left, bottom, right, top in pin_rectangles(pin):
            edges = [name for name, touches in (("south", bottom == y0), ("north", top == y1),
                                                ("west", left == x0), ("east", right == x1)) if touches]
            reach = " and ".join(edges) if edges else "inside"
            size = (right - left, top - bottom)
            shapes[(layer, size, reach)].append(((left + right) / 2, (bottom + top) / 2))
        for (layer, size, reach), centres in sorted(shapes.items(), key=lambda item: (-item[0][1][1], item[0][2])):
            xs = sorted({x for x, _ in centres})
            ys = sorted({y for _, y in centres})
            rows.append([pin["name"], layer, f"{microns(size[0], dbu)} x {microns(size[1], dbu)}", reach,
                         len(centres), ", ".join(microns(x, dbu) for x in xs),
                         ", ".join(microns(y, dbu) for y in ys)])
    if not rows:
        raise ParseError("no supply pins found")
    return rst_table(["Net", "Layer", "Shape w x h (um)", "Touches", "Count", "Centres x (um)", "Centres y (um)"], rows)


def merged(spans):
    result = []
    for low, high in sorted(spans):
        if result and low <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], high))
        else:
            result.append((low, high))
    return tuple(result)


def strap_table(design):
    dbu = design["dbu"]
    if not design["nets"]:
        raise ParseError("no special nets found")
    lines = defaultdict(lambda: defaultdict(list))
    patches = Counter()
    for net, wires in design["nets"].items():
        for layer, width, shape, start, end in wires:
            if start[0] == end[0]:
                direction, centre, span = "vertical", start[0], tuple(sorted((start[1], end[1])))
            elif start[1] == end[1]:
                direction, centre, span = "horizontal", start[1], tuple(sorted((start[0], end[0])))
            else:
                raise ParseError(f"net {net}: diagonal wire on {layer}")
            # Special wires end flush with their points.
            length = span[1] - span[0]
            if shape == "DRCFILL":
                patches[(net, layer, direction, width, length)] += 1
                continue
            lines[(net, layer, shape, direction, width)][centre].append(span)

    def layer_order(item):
        return item[0][0], ROUTING_LAYERS.index(item[0][1])

    rows = []
    for (net, layer, shape, direction, width), centres in sorted(lines.items(), key=layer_order):
        # Straps are told apart by their reach, so that the short straps of
        # the macro grid do not spoil the pitch of the core straps.
        classes = defaultdict(list)
        for centre, spans in centres.items():
            key = merged(spans) if shape == "STRIPE" else None
            classes[key].append(centre)
        for key, members in sorted(classes.items(), key=lambda item: (-len(item[1]), item[0] or ())):
            members.sort()
            steps = Counter(b - a for a, b in zip(members, members[1:]))
            pitch = microns(steps.most_common(1)[0][0], dbu) if steps else "-"
            if len(steps) > 1:
                pitch += " (irregular)"
            if key is None:
                all_spans = [span for centre in members for span in centres[centre]]
                key = ((min(low for low, _ in all_spans), max(high for _, high in all_spans)),)
            axis = "y" if direction == "vertical" else "x"
            position = "x" if direction == "vertical" else "y"
            lines_at = microns(members[0], dbu)
            if len(members) > 1:
                lines_at += f" to {microns(members[-1], dbu)}"
            extent = ", ".join(f"{microns(low, dbu)} to {microns(high, dbu)}" for low, high in key)
            rows.append([net, layer, shape.lower(), direction, microns(width, dbu), pitch, len(members),
                         f"{position} {lines_at}", f"{axis} {extent}"])
    for (net, layer, direction, width, length), count in sorted(patches.items(), key=layer_order):
        rows.append([net, layer, "fill patch", direction, microns(width, dbu), "-", count,
                     "at via stacks", f"{microns(length, dbu)} long"])
    if not rows:
        raise ParseError("no supply wires found")
    return rst_table(["Net", "Layer", "Shape", "Direction", "Width (um)", "Pitch (um)", "Count", "Lines at (um)", "Extent (um)"], rows)


def obstruction_table(design, obstructions):
    dbu = design["dbu"]
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    groups = defaultdict(list)
    for layer, rectangles in obstructions.items():
        whole = any(abs(r[0] - x0) < 0.0005 and abs(r[1] - y0) < 0.0005 and
                    abs(r[2] - x1) < 0.0005 and abs(r[3] - y1) < 0.0005 for r in rectangles)
        area = "whole die" if whole else f"{len(rectangles)} rectangles"
        groups[area].append(layer)
    rows = []
    for area, layers in groups.items():
        metals = [layer for layer in ROUTING_LAYERS if layer in layers]
        others = sorted(layer for layer in layers if layer not in ROUTING_LAYERS)
        if metals:
            indices = [ROUTING_LAYERS.index(layer) for layer in metals]
            if indices == list(range(indices[0], indices[-1] + 1)) and len(metals) > 2:
                rows.append([f"{metals[0]} to {metals[-1]}", area])
            else:
                rows.append([", ".join(metals), area])
        if others:
            rows.append([", ".join(others), area])
    return rst_table(["Layers", "Obstructed"], rows)


def main():
    parser = argparse.ArgumentParser(description="Pin map and supply tables of a DEF, as reStructuredText")
    parser.add_argument("def_file")
    parser.add_argument("--lef", help="the layout's abstract, for the obstruction table")
    parser.add_argument("--table", choices=TABLES, action="append", help="print only these tables")
    options = parser.parse_args()

    wanted = options.table or [table for table in TABLES if table != "obstructions" or options.lef]
    if "obstructions" in wanted and not options.lef:
        fail("the obstruction table needs --lef")

    try:
        design = read_def(options.def_file)
        digest = hashlib.sha256(Path(options.def_file).read_bytes()).hexdigest()[:12]
        builders = {
            "outline": lambda: outline_table(design),
            "pins": lambda: pin_table(design),
            "supply": lambda: supply_table(design),
            "straps": lambda: strap_table(design),
            "obstructions": lambda: obstruction_table(design, read_abstract(options.lef, design)),
        }
        output = []
        for table in wanted:
            source = Path(options.def_file).name + (f" and {Path(options.lef).name}" if table == "obstructions" else "")
            output.append(f".. {table} table generated by scripts/pin_map.py from {source} (sha256 {digest})\n\n"
                          + builders[table]())
    except ParseError as error:
        fail(f"{options.def_file}: {error}")
    except (ValueError, IndexError) as error:
        fail(f"{options.def_file}: not understood ({error})")
    print("\n\n".join(output))


if __name__ == "__main__":
    main()
