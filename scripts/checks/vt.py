#!/usr/bin/env python3
# ------------------------------------------------------------------
# vt.py   SLVT share of the standard cells
# ------------------------------------------------------------------

import re
import sys
from collections import Counter
from pathlib import Path

CHECK = "vt"
SLVT_LIMIT_PCT = 28.0

STANDARD_CELL = re.compile(r"^\S+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeregfile_128x64"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def read_components(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    declared = None
    masters = []
    inside = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not inside:
            found = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
            if found:
                declared = int(found.group(1))
                inside = True
            continue
        if text == "END COMPONENTS":
            break
        component = re.match(r"^-\s+\S+\s+(\S+)", text)
        if component:
            masters.append(component.group(1))
        elif not text.startswith("+") and text not in ("", ";"):
            fail(f"{path} line {number} not understood: {text}")

    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if len(masters) != declared:
        fail(f"{path} declares {declared} components but lists {len(masters)}")
    return masters


def main():
    if len(sys.argv) != 2:
        fail("usage: vt.py LAYOUT.def")
    path = sys.argv[1]
    masters = read_components(path)

    flavours = Counter()
    left_out = Counter()
    for master in masters:
        if master in MACROS:
            left_out["macros"] += 1
        elif PHYSICAL_ONLY.match(master):
            left_out["tap, fill and decap cells"] += 1
        else:
            cell = STANDARD_CELL.match(master)
            if not cell:
                fail(f"{master} in {path} is neither a kit standard cell nor a known macro")
            flavours[cell.group(1)] += 1

    total = sum(flavours.values())
    if total == 0:
        fail(f"no standard cell in {path}")

    print(f"{CHECK}: {total} standard cells of {path}")
    print(f"{CHECK}: " + " and ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) + " left out")
    print()
    print(f"{'flavour':8}  {'cells':>7}  {'share':>7}")
    for suffix in ("R", "L", "SL"):
        share = 100.0 * flavours[suffix] / total
        print(f"{FLAVOURS[suffix]:8}  {flavours[suffix]:7d}  {share:6.2f}%")
    print()

    slvt = 100.0 * flavours["SL"] / total
    if slvt > SLVT_LIMIT_PCT:
        fail(f"SLVT share {slvt:.2f}% is above {SLVT_LIMIT_PCT:.0f}%")
    print(f"{CHECK}: PASS SLVT share {slvt:.2f}%, limit {SLVT_LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    main()
