#!/usr/bin/env python3
# ------------------------------------------------------------------
# drc_windows.py   DRC windows covered by sign-off draws
# ------------------------------------------------------------------
"""Usage: drc_windows.py [--list] [--eco CELLS NETS | --pins MACRO_LEF] DEF FOLDER [FOLDER ...]

Each FOLDER is the drc folder of one sign-off run. The deck runs on
windows cut from the GDS, one file each, with every shape that touches the
window kept whole. A cut is taken for the window at the middle of the span
of its small shapes (under 1 um), trimmed by 2% at each end, since straps,
rails and the taps added for the latch-up rule reach past it, and a window
over an SRAM holds no cell of its own. With --list each folder's windows
are printed too. With --eco, the windows that hold a cell of the CELLS list (instance, cell,
x and y in um, a header line first) or a wire of a net named in NETS are
given, and those that no draw reached. With --pins, the windows that hold
a port pin or a pin of a macro of MACRO_LEF are given with what they hold,
and the report fails while any of them has not been checked.
"""

import math
import pathlib
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 1.0
TRIM = 0.02


def outline(def_path):
    text = pathlib.Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not area:
        sys.exit(f"FAIL: no UNITS or DIEAREA in {def_path}")
    scale = int(units[1])
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    return x0, y0, x1, y1


def window_of(gds, grid):
    x0, y0, width, height, columns, lines = grid
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            x, y = box.center().x, box.center().y
            if (max(box.width(), box.height()) < SMALL_UM and
                    x0 <= x < x0 + columns * width and y0 <= y < y0 + lines * height):
                xs.append(x)
                ys.append(y)
            shapes.next()
    if not xs:
        sys.exit(f"FAIL: {gds} holds no small shape inside the die")
    xs.sort()
    ys.sort()
    low = int(TRIM * len(xs))
    high = len(xs) - 1 - low
    return window_at((xs[low] + xs[high]) / 2, (ys[low] + ys[high]) / 2, grid)


def window_at(x, y, grid):
    x0, y0, width, height, columns, lines = grid
    column = min(max(math.floor((x - x0) / width), 0), columns - 1)
    line = min(max(math.floor((y - y0) / height), 0), lines - 1)
    return column, line


def eco_windows(def_path, cells_path, nets_path, grid):
    windows = set()
    cell_lines = pathlib.Path(cells_path).read_text().splitlines()[1:]
    for line in cell_lines:
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"FAIL: {cells_path}: line not read: {line}")
        windows.add(window_at(float(fields[2]), float(fields[3]), grid))
    names = set(pathlib.Path(nets_path).read_text().split())
    if not cell_lines or not names:
        sys.exit(f"FAIL: {cells_path} or {nets_path} is empty")

    # Every point of a net's routing in the DEF's NETS section
    text = pathlib.Path(def_path).read_text()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = set()
    for block in section.split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        if name not in names:
            continue
        found.add(name)
        last = None
        for x, y in re.findall(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)", block):
            x = last[0] if x == "*" and last else x
            y = last[1] if y == "*" and last else y
            if x == "*" or y == "*":
                continue
            last = (x, y)
            windows.add(window_at(int(x) / scale, int(y) / scale, grid))
    missing = names - found
    if missing:
        sys.exit(f"FAIL: {len(missing)} nets of {nets_path} are not in {def_path}, first {sorted(missing)[0]}")
    return windows


def pin_windows(def_path, lef_path, grid):
    """Windows that hold a port pin or a macro pin, with their contents"""
    text = pathlib.Path(def_path).read_text()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    held = {}

    # Port pins at their placed points
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for block in pins.split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if not place:
            sys.exit(f"FAIL: port pin {name} has no placed point in {def_path}")
        if re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        window = window_at(int(place[1]) / scale, int(place[2]) / scale, grid)
        held.setdefault(window, set()).add("port " + re.sub(r"\[\d+\]$", "", name))

    # Signal pins of each macro of the LEF, placed as in the DEF
    lef = pathlib.Path(lef_path).read_text()
    macros = {}
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", lef, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro[2])
        rects = []
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro[2], re.M | re.S):
            if re.search(r"USE (POWER|GROUND)", pin[2]):
                continue
            for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin[2]):
                x0, y0, x1, y1 = map(float, rect)
                rects.append(((x0 + x1) / 2, (y0 + y1) / 2))
        macros[macro[1]] = (float(size[1]), float(size[2]), rects)
    if not macros:
        sys.exit(f"FAIL: no macro in {lef_path}")
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    placed = 0
    for name, master, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
        if master not in macros:
            continue
        width, height, rects = macros[master]
        x, y = int(x) / scale, int(y) / scale
        if orient not in ("N", "MY", "FN"):
            sys.exit(f"FAIL: macro {name} is {orient}, which the report does not place")
        for px, py in rects:
            px = x + (width - px if orient in ("MY", "FN") else px)
            held.setdefault(window_at(px, y + py, grid), set()).add("pins of " + name)
        placed += 1
    if not placed:
        sys.exit(f"FAIL: no macro of {lef_path} is placed in {def_path}")
    return held


def main(arguments):
    listing = arguments[:1] == ["--list"]
    arguments = arguments[listing:]
    eco = None
    pins = None
    if arguments[:1] == ["--eco"]:
        eco = arguments[1:3]
        arguments = arguments[3:]
    elif arguments[:1] == ["--pins"]:
        pins = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 2:
        sys.exit(__doc__)
    x0, y0, x1, y1 = outline(arguments[0])
    columns = math.ceil((x1 - x0) / WINDOW_UM)
    lines = math.ceil((y1 - y0) / WINDOW_UM)
    grid = (x0, y0, (x1 - x0) / columns, (y1 - y0) / lines, columns, lines)
    total = columns * lines

    covered = set()
    print(f"{'run folder':<40} {'windows':>7} {'new':>4} {'covered':>8}")
    for folder in arguments[1:]:
        files = sorted(pathlib.Path(folder).glob("window*.gds"))
        if not files:
            sys.exit(f"FAIL: {folder} holds no window cut")
        found = {window_of(gds, grid) for gds in files}
        if len(found) != len(files):
            sys.exit(f"FAIL: {folder}: {len(files)} cuts map to {len(found)} windows")
        new = found - covered
        covered |= found
        print(f"{folder:<40} {len(found):>7} {len(new):>4} {len(covered):>4}/{total}")
        if listing:
            print("    checked: " + " ".join(f"({i},{j})" for i, j in sorted(found)))
            print("    new:     " + " ".join(f"({i},{j})" for i, j in sorted(new)))

    missing = sorted(set((i, j) for i in range(columns) for j in range(lines)) - covered)
    print()
    print(f"windows of {columns} x {lines}, {WINDOW_UM:.0f} um nominal; column counts from the west, line from the south")
    if eco:
        changed = eco_windows(arguments[0], eco[0], eco[1], grid)
        unreached = sorted(changed - covered)
        print(f"windows with ECO cells or rerouted nets: {len(changed)}, reached by a draw: {len(changed & covered)}")
        print("ECO windows not yet checked: " + (" ".join(f"({i},{j})" for i, j in unreached) or "none"))
    if pins:
        held = pin_windows(arguments[0], pins, grid)
        unreached = sorted(set(held) - covered)
        print(f"windows with port or macro pins: {len(held)}, reached by a draw: {len(set(held) & covered)}")
        for window in unreached:
            print(f"pin window not yet checked: ({window[0]},{window[1]}) " + ", ".join(sorted(held[window])))
        others = sorted(set(missing) - set(held))
        print("other windows not yet checked: " + (" ".join(f"({i},{j})" for i, j in others) or "none"))
        if unreached:
            return 1
        print("every window with a port or macro pin was checked at least once")
        return 0
    if missing:
        print("not yet checked: " + " ".join(f"({i},{j})" for i, j in missing))
        return 1
    print(f"every one of the {total} windows was checked at least once")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
