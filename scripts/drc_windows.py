#!/usr/bin/env python3
# ------------------------------------------------------------------
# drc_windows.py   DRC windows covered by sign-off draws
# ------------------------------------------------------------------
"""Usage: drc_windows.py [--list] [--eco CELLS NETS] DEF FOLDER [FOLDER ...]

Each FOLDER is the drc folder of one sign-off run. The deck runs on
windows cut from the GDS, one file each, with every shape that touches the
window kept whole. A cut is taken for the window that holds most of its V0
and V1 shapes, since straps, rails and the tap added for the latch-up rule
reach past it. With --list each folder's windows are printed too. With
--eco, the windows that hold a cell of the CELLS list (instance, cell,
x and y in um, a header line first) or a wire of a net named in NETS are
given, and those that no draw reached.
"""

import math
import pathlib
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
VIA_LAYERS = (18, 21)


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
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in VIA_LAYERS or info.datatype != 0:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            column = math.floor((box.center().x - x0) / width)
            line = math.floor((box.center().y - y0) / height)
            if 0 <= column < columns and 0 <= line < lines:
                counts[column, line] = counts.get((column, line), 0) + 1
            shapes.next()
    if not counts:
        sys.exit(f"FAIL: {gds} holds no via inside the die")
    return max(counts, key=counts.get)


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


def main(arguments):
    listing = arguments[:1] == ["--list"]
    arguments = arguments[listing:]
    eco = None
    if arguments[:1] == ["--eco"]:
        eco = arguments[1:3]
        arguments = arguments[3:]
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
    if missing:
        print("not yet checked: " + " ".join(f"({i},{j})" for i, j in missing))
        return 1
    print(f"every one of the {total} windows was checked at least once")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
