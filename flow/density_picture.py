#!/usr/bin/env python3
# ------------------------------------------------------------------
# density_picture.py   logic cell density picture of a placed DEF
# ------------------------------------------------------------------
"""Each bin is coloured by the area of its logic cells over its free row
area, which is the row area not covered by a macro or a placement
blockage. Fill, tap and decap cells are not counted, so a DEF gives the
same picture with or without its fill.
"""

import argparse
import bisect
import subprocess
import sys

# ==================================================================
# Colours
# ==================================================================

# Viridis, sampled every tenth of the scale
SCALE = [
    (68, 1, 84), (72, 36, 117), (65, 68, 135), (53, 95, 141),
    (42, 120, 142), (33, 145, 140), (34, 168, 132), (68, 191, 112),
    (122, 209, 81), (189, 223, 38), (253, 231, 37),
]
BACKGROUND = (255, 255, 255)
OUTLINE    = (96, 96, 96)
MACRO      = (200, 200, 200)
HATCH      = (90, 90, 90)
BLOCKAGE   = (214, 39, 40)
TEXT       = "black"
FONT       = "DejaVu-Sans"

PHYSICAL_CLASSES  = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
PHYSICAL_PREFIXES = ("DECAP", "FILL", "TAP")
SWAPPED           = ("E", "W", "FE", "FW")


def colour(share):
    share = min(max(share, 0.0), 1.0) * (len(SCALE) - 1)
    index = min(int(share), len(SCALE) - 2)
    fraction = share - index
    low, high = SCALE[index], SCALE[index + 1]
    return tuple(round(a + (b - a) * fraction) for a, b in zip(low, high))


# ==================================================================
# LEF
# ==================================================================

def read_lef(path, masters, sites):
    block = None
    kind = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if block is None and words[0] in ("MACRO", "SITE") and len(words) == 2:
                block, kind = words[1], words[0]
                if kind == "MACRO":
                    masters[block] = {"class": "", "size": None}
            elif block is not None and words == ["END", block]:
                block = None
            elif block is not None and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if kind == "SITE":
                    sites[block] = size
                elif masters[block]["size"] is None:
                    masters[block]["size"] = size
            elif kind == "MACRO" and block is not None and words[0] == "CLASS":
                if not masters[block]["class"]:
                    masters[block]["class"] = " ".join(words[1:-1])


def role(name, master):
    lef_class = master["class"]
    if lef_class.startswith("BLOCK"):
        return "macro"
    if not lef_class.startswith("CORE") and not lef_class.startswith("ENDCAP"):
        return "other"

    # Some libraries class decap and tap cells as plain CORE
    if lef_class.startswith(PHYSICAL_CLASSES) or name.upper().startswith(PHYSICAL_PREFIXES):
        return "physical"
    return "logic"


# ==================================================================
# DEF
# ==================================================================

def statements(path):
    section = None
    tokens = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section not in (None, "COMPONENTS", "BLOCKAGES"):
                continue
            if not tokens and words[0] in ("COMPONENTS", "BLOCKAGES", "PINS", "NETS",
                                           "SPECIALNETS", "VIAS", "NONDEFAULTRULES",
                                           "REGIONS", "GROUPS", "FILLS", "STYLES",
                                           "PROPERTYDEFINITIONS", "SCANCHAINS"):
                section = words[0]
                continue
            tokens.extend(words)
            if tokens[-1] == ";":
                yield section, tokens
                tokens = []


def read_def(path, masters, sites):
    layout = {"units": None, "die": None, "rows": [], "cells": [], "macros": [],
              "blockages": [], "unknown": set(), "counts": {}}
    for section, tokens in statements(path):
        if section is None and tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout["units"] = int(tokens[3])
        elif section is None and tokens[0] == "DIEAREA":
            layout["die"] = bounding_box(tokens)
        elif section is None and tokens[0] == "ROW":
            if layout["units"] is None:
                sys.exit(f"density_picture: FAIL: ROW before UNITS in {path}")
            layout["rows"].append(row_rect(tokens, sites, layout["units"]))
        elif section == "COMPONENTS" and tokens[0] == "-":
            component(tokens, masters, layout)
        elif section == "BLOCKAGES" and tokens[:2] == ["-", "PLACEMENT"]:
            shapes = []
            for token in tokens:
                if token in ("RECT", "POLYGON"):
                    shapes.append([])
                elif shapes:
                    shapes[-1].append(token)
            layout["blockages"] += [bounding_box(shape) for shape in shapes]
    return layout


def bounding_box(tokens):
    numbers = [int(token) for token in tokens if token.lstrip("-").isdigit()]
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def row_rect(tokens, sites, units):
    if tokens[2] not in sites:
        sys.exit(f"density_picture: FAIL: site {tokens[2]} is in no LEF")
    width, height = (round(size * units) for size in sites[tokens[2]])
    x, y = int(tokens[3]), int(tokens[4])
    columns, lines, step_x, step_y = 1, 1, width, height
    if "DO" in tokens:
        at = tokens.index("DO")
        columns, lines = int(tokens[at + 1]), int(tokens[at + 3])
        if "STEP" in tokens:
            step = tokens.index("STEP")
            step_x, step_y = int(tokens[step + 1]), int(tokens[step + 2])
    return (x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height)


def component(tokens, masters, layout):
    name = tokens[2]
    if name not in masters:
        layout["unknown"].add(name)
        return
    placed = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
    if not placed:
        return
    at = placed[0]
    x, y, orientation = int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]
    width, height = (round(size * layout["units"]) for size in masters[name]["size"])
    if orientation in SWAPPED:
        width, height = height, width
    kind = role(name, masters[name])
    layout["counts"][kind] = layout["counts"].get(kind, 0) + 1
    if kind == "logic":
        layout["cells"].append((x, y, x + width, y + height))
    elif kind == "macro":
        layout["macros"].append((x, y, x + width, y + height))


# ==================================================================
# Bins
# ==================================================================

class Grid:
    def __init__(self, x, y, size, columns, lines):
        self.x, self.y, self.size = x, y, size
        self.columns, self.lines = columns, lines
        self.area = [[0.0] * columns for _ in range(lines)]

    def add(self, x0, y0, x1, y1):
        first_column = max(0, (x0 - self.x) // self.size)
        last_column = min(self.columns - 1, (x1 - 1 - self.x) // self.size)
        first_line = max(0, (y0 - self.y) // self.size)
        last_line = min(self.lines - 1, (y1 - 1 - self.y) // self.size)
        for line in range(first_line, last_line + 1):
            bottom = self.y + line * self.size
            height = min(y1, bottom + self.size) - max(y0, bottom)
            for column in range(first_column, last_column + 1):
                left = self.x + column * self.size
                width = min(x1, left + self.size) - max(x0, left)
                if width > 0 and height > 0:
                    self.area[line][column] += width * height


def free_rows(rows, obstructions):
    levels = {}
    for x0, y0, x1, y1 in rows:
        spans = [(x0, x1)]
        for left, bottom, right, top in obstructions:
            if bottom >= y1 or top <= y0:
                continue
            cut = []
            for start, end in spans:
                if right <= start or left >= end:
                    cut.append((start, end))
                    continue
                if start < left:
                    cut.append((start, left))
                if right < end:
                    cut.append((right, end))
            spans = cut
        levels.setdefault((y0, y1), []).extend(spans)
    return levels


# ==================================================================
# Picture
# ==================================================================

class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def put(self, x, y, rgb):
        at = 3 * (y * self.width + x)
        self.pixels[at:at + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, fill=None, edge=None):
        for y in range(y0, y1):
            for x in range(x0, x1):
                if edge and (x in (x0, x1 - 1) or y in (y0, y1 - 1)):
                    self.put(x, y, edge)
                elif fill:
                    self.put(x, y, fill(x, y))


def macro_fill(x, y):
    return HATCH if (x + y) % 5 == 0 else MACRO


def draw_map(canvas, left, top, scale, layout, grid, share, levels):
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    width = round((die_x1 - die_x0) * scale)
    height = round((die_y1 - die_y0) * scale)
    level_keys = sorted(levels)
    level_bottoms = [key[0] for key in level_keys]

    for row in range(height):
        y = die_y1 - (row + 0.5) / scale
        macros = [rect for rect in layout["macros"] if rect[1] <= y < rect[3]]
        blockages = [rect for rect in layout["blockages"] if rect[1] <= y < rect[3]]
        spans = []
        at = bisect.bisect_right(level_bottoms, y) - 1
        if at >= 0 and y < level_keys[at][1]:
            spans = levels[level_keys[at]]
        line = int((y - grid.y) // grid.size)

        for column in range(width):
            x = die_x0 + (column + 0.5) / scale
            pixel = (left + column, top + row)
            if any(rect[0] <= x < rect[2] for rect in macros):
                canvas.put(*pixel, macro_fill(*pixel))
            elif any(rect[0] <= x < rect[2] for rect in blockages):
                canvas.put(*pixel, BLOCKAGE)
            elif any(start <= x < end for start, end in spans):
                bin_x = int((x - grid.x) // grid.size)
                canvas.put(*pixel, colour(share[line][bin_x]))

    canvas.box(left - 1, top - 1, left + width + 1, top + height + 1, edge=OUTLINE)


def main():
    parser = argparse.ArgumentParser(description="Logic cell density picture of a placed DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png_file", metavar="PNG")
    parser.add_argument("lef_files", metavar="LEF", nargs="+")
    parser.add_argument("--bin", type=float, default=2.16, help="bin edge in um")
    parser.add_argument("--width", type=int, default=500, help="picture width in pixels")
    arguments = parser.parse_args()

    # Libraries and layout
    masters, sites = {}, {}
    for path in arguments.lef_files:
        read_lef(path, masters, sites)
    layout = read_def(arguments.def_file, masters, sites)
    if layout["unknown"]:
        unknown = sorted(layout["unknown"])
        sys.exit(f"density_picture: FAIL: {len(unknown)} masters are in no LEF, first {unknown[0]}")
    if layout["die"] is None or not layout["rows"]:
        sys.exit(f"density_picture: FAIL: no DIEAREA or no ROW in {arguments.def_file}")
    if not layout["cells"]:
        sys.exit(f"density_picture: FAIL: no placed logic cell in {arguments.def_file}")

    # Logic and free row area per bin
    units = layout["units"]
    size = round(arguments.bin * units)
    origin_x = min(rect[0] for rect in layout["rows"])
    origin_y = min(rect[1] for rect in layout["rows"])
    columns = -(-(max(rect[2] for rect in layout["rows"]) - origin_x) // size)
    lines = -(-(max(rect[3] for rect in layout["rows"]) - origin_y) // size)
    logic = Grid(origin_x, origin_y, size, columns, lines)
    free = Grid(origin_x, origin_y, size, columns, lines)
    for rect in layout["cells"]:
        logic.add(*rect)
    levels = free_rows(layout["rows"], layout["macros"] + layout["blockages"])
    for (bottom, top), spans in levels.items():
        for start, end in spans:
            free.add(start, bottom, end, top)
    share = [[cell / room if room else 0.0 for cell, room in zip(*pair)]
             for pair in zip(logic.area, free.area)]

    # Map
    margin = 10
    die_width = layout["die"][2] - layout["die"][0]
    die_height = layout["die"][3] - layout["die"][1]
    scale = (arguments.width - 2 * margin) / die_width
    legend_top = margin + round(die_height * scale) + 14
    canvas = Canvas(arguments.width, legend_top + 64)
    draw_map(canvas, margin, margin, scale, layout, logic, share, levels)

    # Colour scale
    bar_left, bar_width = margin, 200
    bar_top = legend_top + 32
    canvas.box(bar_left - 1, bar_top - 1, bar_left + bar_width + 1, bar_top + 13,
               lambda x, y: colour((x - bar_left) / (bar_width - 1)), OUTLINE)

    # Swatches
    key_left = 290
    keys = [
        (macro_fill, "Macro"),
        (lambda x, y: BLOCKAGE, "Placement blockage"),
        (lambda x, y: BACKGROUND, "No rows (halo and core margin)"),
    ]
    for number, (fill, _) in enumerate(keys):
        top = legend_top + 4 + 19 * number
        canvas.box(key_left, top, key_left + 16, top + 12, fill, OUTLINE)

    # Text
    bin_text = f"{arguments.bin:g}"
    labels = [
        (margin, legend_top + 12, f"Logic cells in % of free row area, {bin_text} um bins"),
        (margin, legend_top + 26, "Fill, tap and decap cells are not counted"),
        (bar_left - 1, bar_top + 25, "0"),
        (bar_left + bar_width // 2 - 7, bar_top + 25, "50"),
        (bar_left + bar_width - 26, bar_top + 25, "100%"),
    ]
    labels += [(key_left + 22, legend_top + 14 + 19 * number, text)
               for number, (_, text) in enumerate(keys)]
    command = ["convert", "ppm:-", "-font", FONT, "-pointsize", "10", "-fill", TEXT]
    for x, y, text in labels:
        command += ["-annotate", f"+{x}+{y}", text.replace("%", "%%")]
    command += ["-alpha", "off", "-strip", "-define", "png:exclude-chunks=date,time",
                arguments.png_file]
    header = f"P6 {canvas.width} {canvas.height} 255\n".encode()
    subprocess.run(command, input=header + bytes(canvas.pixels), check=True)

    # Summary
    total_logic = sum(map(sum, logic.area))
    total_free = sum(map(sum, free.area))
    counts = layout["counts"]
    print(f"density_picture: {counts.get('logic', 0)} logic cells, "
          f"{counts.get('physical', 0)} fill, tap and decap cells, "
          f"{counts.get('macro', 0)} macros, {len(layout['blockages'])} placement blockages")
    print(f"density_picture: {columns} x {lines} bins of {bin_text} um, "
          f"logic over free row area {100 * total_logic / total_free:.1f}%, "
          f"highest bin {100 * max(map(max, share)):.1f}%")


if __name__ == "__main__":
    main()
