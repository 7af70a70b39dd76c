#!/usr/bin/env python3
# ------------------------------------------------------------------
# wiring_diff.py   Wiring changes between two layouts, by layer
# ------------------------------------------------------------------
"""Usage: wiring_diff.py START_DEF FINAL_DEF [TECH_LEF]

Compares the routed wiring of every net, special nets included, and
prints the metal and via layers whose shapes changed, then every net
whose wiring or pins changed. A via counts on its cut layer and on both
of its metal layers, since its enclosures lie there.
"""

import os
import re
import sys
from collections import Counter

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/lef/asap7_tech_1x_201209.lef")


def fail(message):
    sys.exit(f"wiring_diff: FAIL {message}")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def entries(body):
    """Statements of a DEF section, each from '-' to its ';'."""
    items = {}
    for statement in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        name = statement.split(None, 1)[0]
        items[name] = statement
    return items


def lef_vias(path):
    vias = {}
    name = None
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["VIA"] and len(fields) >= 2:
            name = fields[1]
            vias[name] = []
        elif name and fields[:1] == ["LAYER"]:
            vias[name].append(fields[1])
        elif name and fields[:1] == ["END"] and fields[1:2] == [name]:
            name = None
    return vias


def def_vias(text, path):
    vias = {}
    for name, statement in entries(section(text, "VIAS", path)).items():
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if layers:
            vias[name] = list(layers.groups())
        else:
            vias[name] = sorted(set(re.findall(r"\+ RECT (\S+)", statement)))
        if not vias[name]:
            fail(f"{path}: via {name} has no layer")
    return vias


def wiring(statement):
    """Pins and wiring elements of a net."""
    head, _, rest = statement.partition("+ ")
    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
    elements = []
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD \S+)\s", "+ " + rest)[1:]:
        for element in re.split(r"\sNEW\s", " " + part.rstrip(" ;\n")):
            element = " ".join(element.split())
            if element:
                elements.append(element)
    return pins, Counter(elements)


def layers_of(element, vias, path):
    tokens = element.split()
    layers = {tokens[0]}
    for token in tokens[1:]:
        if token == "+":
            continue
        if token in vias:
            layers.update(vias[token])
        elif re.match(r"^[A-Za-z_]\w*$", token) and token not in (
                "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "MASK", "SHAPE",
                "STRIPE", "FOLLOWPIN", "COREWIRE", "RING", "BLOCKWIRE", "IOWIRE",
                "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL", "NDR"):
            if not token.startswith(("ndr_", "NDR_")):
                fail(f"{path}: token {token} of a wire not read: {element}")
    return layers


def main(start_path, final_path, lef_path):
    start = open(start_path).read()
    final = open(final_path).read()
    vias = lef_vias(lef_path)
    vias.update(def_vias(start, start_path))
    vias.update(def_vias(final, final_path))

    changed_layers = Counter()
    changed_nets = []
    for kind in ("SPECIALNETS", "NETS"):
        before = entries(section(start, kind, start_path))
        after = entries(section(final, kind, final_path))
        for name in sorted(set(before) | set(after)):
            old_pins, old_wires = wiring(before.get(name, ""))
            new_pins, new_wires = wiring(after.get(name, ""))
            if old_pins == new_pins and old_wires == new_wires:
                continue
            changed_nets.append((kind, name, old_pins != new_pins))
            difference = (old_wires - new_wires) + (new_wires - old_wires)
            for element, count in difference.items():
                for layer in layers_of(element, vias, final_path):
                    changed_layers[layer] += count

    print(f"# Written by scripts/wiring_diff.py from {start_path} and {final_path}")
    print(f"# {len(changed_nets)} nets changed; shapes added or removed per layer")
    for layer in sorted(changed_layers, key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0))):
        print(f"layer {layer:<6} {changed_layers[layer]}")
    for kind, name, pins in changed_nets:
        note = "pins and wiring" if pins else "wiring"
        print(f"net {name} {kind.lower()} {note}")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) == 4 else TECH_LEF)
