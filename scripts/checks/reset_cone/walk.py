#!/usr/bin/env python3
# ------------------------------------------------------------------
# walk.py   Reset cones of one RTL copy, bit by bit
# ------------------------------------------------------------------

import collections
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SYNCED = ["main_rst_n", "cfg_rst_n_sync", "cfg_main_rst_n"]
PORTS = {"rst_n": ["main_rst_n", "cfg_main_rst_n"], "cfg_rst_n": ["cfg_rst_n_sync"]}
CLOCKS = ["clk", "cfg_clk"]
ICG = "ICGx1_ASAP7_75t_R"
MACRO = "fakeregfile_128x64"
MACRO_CLOCKS = ("rclk", "wclk")
IGNORED = {"$scopeinfo"}

# Gate-level flops and the R value that clears them
FLOPS = {"$_DFF_P_": None, "$_DFF_PN0_": "0", "$_DFF_PP0_": "1"}

HERE = Path(__file__).resolve().parent
MODELS = HERE.parents[2] / "models"


def fail(message):
    print(f"walk: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: walk.py DESIGN_JSON RTL_FOLDER OUT_FOLDER")

design_file, rtl_dir, out_dir = (Path(arg) for arg in sys.argv[1:])

# ==================================================================
# Netlists
# ==================================================================

# The design description fixes the file order, and the files are taken
# from the RTL folder given, so that a patched copy reads alike.
file_names = json.loads(design_file.read_text())["files"]
rtl_files = [rtl_dir.resolve() / Path(name).name for name in file_names]
missing = [str(path) for path in rtl_files if not path.is_file()]
if missing:
    fail(f"missing RTL {' '.join(missing)}")

out_dir.mkdir(parents=True, exist_ok=True)
script = ((HERE / "netlist.ys.in").read_text()
          .replace("@MODELS@", str(MODELS))
          .replace("@RTL_FILES@", " ".join(str(path) for path in rtl_files))
          .replace("@OUT@", str(out_dir.resolve())))
(out_dir / "netlist.ys").write_text(script)

yosys = os.environ.get("YOSYS", "yosys")
status = subprocess.run([yosys, "-q", "-l", str(out_dir / "yosys.log"), str(out_dir / "netlist.ys")],
                        stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
if status:
    fail(f"yosys stopped with status {status}, see {out_dir}/yosys.log")

gate_json = out_dir / "gate.json"
netlist = json.loads(gate_json.read_text())["modules"]["dmap"]
cells = netlist["cells"]
gate_json.unlink()

# ==================================================================
# Connectivity
# ==================================================================

GATE_EVAL = {
    "$_NOT_": lambda p: {"0": "1", "1": "0"}.get(p["A"], "x"),
    "$_AND_": lambda p: "0" if "0" in (p["A"], p["B"]) else ("1" if p["A"] == p["B"] == "1" else "x"),
    "$_OR_": lambda p: "1" if "1" in (p["A"], p["B"]) else ("0" if p["A"] == p["B"] == "0" else "x"),
    "$_XOR_": lambda p: "x" if "x" in (p["A"], p["B"]) else str(int(p["A"]) ^ int(p["B"])),
    "$_MUX_": lambda p: p["A"] if p["S"] == "0" else (
        p["B"] if p["S"] == "1" else (p["A"] if p["A"] == p["B"] != "x" else "x")),
}

unknown = sorted(set(cell["type"] for cell in cells.values())
                 - set(GATE_EVAL) - set(FLOPS) - IGNORED - {ICG, MACRO})
if unknown:
    fail(f"cell types the walk does not know: {' '.join(unknown)}")

driver = {}
sinks = collections.defaultdict(list)

for name, cell in cells.items():
    if cell["type"] in IGNORED:
        continue
    for port, bits in cell["connections"].items():
        direction = cell["port_directions"][port]
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if direction == "output":
                driver[bit] = (name, port, index)
            else:
                sinks[bit].append((name, port, index))

# ==================================================================
# Register names
# ==================================================================

# A flop bit carries several net names after flattening. The one
# declared as reg in the RTL is preferred, then the deepest.
source_lines = {}


def declared_reg(netname):
    match = re.match(r"(.*):(\d+)\.", netname.get("attributes", {}).get("src", ""))
    if not match:
        return False
    path, line = match.group(1), int(match.group(2))
    if path not in source_lines:
        source_lines[path] = open(path).read().splitlines()
    return re.search(r"\breg\b", source_lines[path][line - 1]) is not None


names = collections.defaultdict(list)
net_bits = {}

for name, netname in netlist["netnames"].items():
    if netname.get("hide_name"):
        continue
    net_bits[name] = netname["bits"]
    offset = netname.get("offset", 0)
    width = len(netname["bits"])
    is_reg = declared_reg(netname)
    for index, bit in enumerate(netname["bits"]):
        if isinstance(bit, str):
            continue
        number = offset + (width - 1 - index if netname.get("upto") else index)
        names[bit].append((not is_reg, -name.count("."), name, number))

missing = [net for net in SYNCED + list(PORTS) + CLOCKS if net not in net_bits]
if missing:
    fail(f"nets not found: {' '.join(missing)}")


def bit_name(bit):
    if not names.get(bit):
        return (f"${bit}", 0)
    _, _, name, number = sorted(names[bit])[0]
    return (name, number)


# ==================================================================
# Clock of each storage cell
# ==================================================================

clock_port = {bit: clock for clock in CLOCKS for bit in net_bits[clock]}


def clock_source(bit):
    if bit in clock_port:
        return (None, clock_port[bit])
    if bit not in driver:
        fail(f"clock net {bit_name(bit)[0]} has no driver")
    cell, port, _ = driver[bit]
    if cells[cell]["type"] == ICG and port == "GCLK":
        return (cell, clock_source(cells[cell]["connections"]["CLK"][0])[1])
    fail(f"clock through {cells[cell]['type']} {cell}")


gated = collections.defaultdict(list)
storage = {}

for name, cell in cells.items():
    if cell["type"] in FLOPS:
        gate, domain = clock_source(cell["connections"]["C"][0])
        storage[name] = (gate, domain)
        if gate:
            gated[gate].append((name, None))
    elif cell["type"] == MACRO:
        for pin in MACRO_CLOCKS:
            gate, domain = clock_source(cell["connections"][pin][0])
            storage[(name, pin)] = (gate, domain)
            if gate:
                gated[gate].append((name, pin))

# ==================================================================
# Structural cone walk
# ==================================================================


def walk(start_bits, stop_bits):
    seen = set(start_bits)
    todo = list(start_bits)
    ends = set()
    while todo:
        bit = todo.pop()
        for cell, port, index in sinks.get(bit, []):
            kind = cells[cell]["type"]
            if kind in FLOPS or kind in (ICG, MACRO):
                ends.add((cell, port, index))
                continue
            for out in cells[cell]["connections"]["Y"]:
                if isinstance(out, int) and out not in seen and out not in stop_bits:
                    seen.add(out)
                    todo.append(out)
    return sorted(ends), seen


# ==================================================================
# Ternary value of every net with one reset asserted
# ==================================================================

comb = [name for name, cell in cells.items() if cell["type"] in GATE_EVAL]
comb_set = set(comb)
fanin = {name: [bit for port, bits in cells[name]["connections"].items()
                if cells[name]["port_directions"][port] == "input" for bit in bits if isinstance(bit, int)]
         for name in comb}

waiting = {}
users = collections.defaultdict(list)
for name in comb:
    inner = [driver[bit][0] for bit in fanin[name] if bit in driver and driver[bit][0] in comb_set]
    waiting[name] = len(inner)
    for source in inner:
        users[source].append(name)

order = []
ready = [name for name in comb if waiting[name] == 0]
while ready:
    name = ready.pop()
    order.append(name)
    for user in users[name]:
        waiting[user] -= 1
        if waiting[user] == 0:
            ready.append(user)
if len(order) != len(comb):
    fail("combinational loop in the gate netlist")


def evaluate(forced):
    value = dict(forced)

    def get(bit):
        if isinstance(bit, str):
            return bit if bit in "01" else "x"
        return value.get(bit, "x")

    for name in order:
        connections = cells[name]["connections"]
        out = connections["Y"][0]
        if out not in forced:
            inputs = {port: get(bits[0]) for port, bits in connections.items() if port != "Y"}
            value[out] = GATE_EVAL[cells[name]["type"]](inputs)
    return get


# ==================================================================
# Own reset of each flop bit
# ==================================================================

# A flop bit is cleared by a reset only where that reset reaches its own
# SRST or ARST pin in the word-level netlist. Forcing D alone is not
# enough, since a synchronizer first stage also reads its reset as 0.
reset_netlist = json.loads((out_dir / "reset_flops.json").read_text())["modules"]["dmap"]
reset_cells = reset_netlist["cells"]
reset_driver = {}
for name, cell in reset_cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    reset_driver[bit] = (name, index)

reset_bits = {}
word_names = collections.defaultdict(list)
for name, netname in reset_netlist["netnames"].items():
    if name in SYNCED or name in PORTS:
        reset_bits[name] = set(bit for bit in netname["bits"] if isinstance(bit, int))
    if netname.get("hide_name"):
        continue
    offset = netname.get("offset", 0)
    for index, bit in enumerate(netname["bits"]):
        if isinstance(bit, int):
            word_names[bit].append((name, offset + index))


def resets_behind(bit):
    seen = {bit}
    todo = [bit]
    while todo:
        current = todo.pop()
        if current not in reset_driver:
            continue
        cell = reset_cells[reset_driver[current][0]]
        if "dff" in cell["type"] or cell["type"] in (ICG, MACRO):
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for source in bits:
                    if isinstance(source, int) and source not in seen:
                        seen.add(source)
                        todo.append(source)
    return set(reset for reset, bits in reset_bits.items() if seen & bits)


# opt_dff leaves a flop as $dff where both branches of its reset mux are
# constant (if (!rst_n) held <= 0 else held <= 1). The select of that
# mux is then taken as its reset.
def mux_reset(d_bit):
    if not isinstance(d_bit, int) or d_bit not in reset_driver:
        return set()
    name, index = reset_driver[d_bit]
    cell = reset_cells[name]
    if cell["type"] != "$mux":
        return set()
    sides = (cell["connections"]["A"][index], cell["connections"]["B"][index])
    if not any(isinstance(side, str) for side in sides):
        return set()
    return resets_behind(cell["connections"]["S"][0])


own_reset = {}
for cell in reset_cells.values():
    if cell["type"] in ("$sdff", "$adff"):
        pin = "SRST" if cell["type"] == "$sdff" else "ARST"
        resets = [resets_behind(cell["connections"][pin][0])] * len(cell["connections"]["Q"])
    elif cell["type"] == "$dff":
        resets = [mux_reset(bit) for bit in cell["connections"]["D"]]
    else:
        continue
    for bit, found in zip(cell["connections"]["Q"], resets):
        for key in word_names.get(bit, []):
            own_reset[key] = found


def has_own_reset(q_bit, reset):
    return any(reset in own_reset.get((name, number), ()) for _, _, name, number in names.get(q_bit, []))


# ==================================================================
# Cone of each reset
# ==================================================================

# sync and async are cleared by the reset. data is a flop that reads the
# reset as a constant D without it being its own reset.
def flop_cleared(cell, get, reset):
    kind = cells[cell]["type"]
    connections = cells[cell]["connections"]
    constant_d = get(connections["D"][0]) in "01"
    if not has_own_reset(connections["Q"][0], reset):
        return "data" if constant_d else "no"
    if FLOPS[kind] is not None and get(connections["R"][0]) == FLOPS[kind]:
        return "async"
    gate, _ = storage[cell]
    if gate and get(cells[gate]["connections"]["ENA"][0]) != "1":
        return "no"
    return "sync" if constant_d else "no"


def wrapper(icg):
    return icg.rsplit(".u_icg", 1)[0]


rows = []
gate_rows = []
walked = {}

for reset in SYNCED + list(PORTS):
    start = net_bits[reset]
    stop = set(bit for other in PORTS.get(reset, []) for bit in net_bits[other])
    get = evaluate({bit: "0" for bit in start})
    ends, seen = walk(start, stop)
    walked[reset] = set()

    for cell, port, index in ends:
        kind = cells[cell]["type"]
        if kind in FLOPS:
            name, number = bit_name(cells[cell]["connections"]["Q"][0])
            rows.append((reset, "flop", name, number, "", storage[cell][1], flop_cleared(cell, get, reset)))
            walked[reset].add(name)
        elif kind == ICG:
            if port != "ENA":
                fail(f"{reset} reaches pin {port} of {cell}")
            through = "en" if any(bit in seen for bit in net_bits.get(wrapper(cell) + ".en", [])) else "rst_n"
            domain = clock_source(cells[cell]["connections"]["CLK"][0])[1]
            gate_rows.append((reset, wrapper(cell), through, domain))
            walked[reset].add(cell)
            for item, pin in gated[cell]:
                if pin is None:
                    name, number = bit_name(cells[item]["connections"]["Q"][0])
                    rows.append((reset, "flop", name, number, wrapper(cell), storage[item][1],
                                 flop_cleared(item, get, reset)))
                else:
                    rows.append((reset, "sram", f"{item}.{pin}", 0, wrapper(cell), storage[(item, pin)][1], "no"))
        else:
            domain = storage[(cell, "wclk" if port.startswith("w") else "rclk")][1]
            rows.append((reset, "sram", f"{cell}.{port}", index, "", domain, "no"))
            walked[reset].add(cell)

# ==================================================================
# Word-level selection against the walk
# ==================================================================

# The selection from a reset port runs on through the synchronizer bypass,
# so it is compared with the walks of the nets behind it as well.
coarse = json.loads((out_dir / "coarse.json").read_text())["modules"]["dmap"]
coarse_names = collections.defaultdict(set)
for name, netname in coarse["netnames"].items():
    if not netname.get("hide_name"):
        for bit in netname["bits"]:
            coarse_names[bit].add(name)

selections = []
for reset in SYNCED + list(PORTS):
    expected = set(walked[reset])
    for other in PORTS.get(reset, []):
        expected |= walked[other]
    matched = set()
    select_only = []
    lines = [line.strip() for line in (out_dir / f"select_{reset}.txt").read_text().splitlines() if line.strip()]
    for line in lines:
        cell = line.split("/", 1)[1].replace("\\\\", "\\")
        entry = coarse["cells"][cell]
        if entry["type"] in ("$dff", "$adff"):
            candidates = set(name for bit in entry["connections"]["Q"] for name in coarse_names.get(bit, ()))
        else:
            candidates = {cell}
        if candidates & expected:
            matched |= candidates & expected
        else:
            select_only.append(cell)
    walk_only = sorted(expected - matched)
    selections.append((reset, len(lines), len(expected), ",".join(select_only) or "-", ",".join(walk_only) or "-"))

# ==================================================================
# Results
# ==================================================================

with open(out_dir / "cone_bits.tsv", "w") as table:
    table.write("reset\tkind\tname\tbit\tgate\tdomain\tcleared\n")
    for row in rows:
        table.write("\t".join(str(field) for field in row) + "\n")

with open(out_dir / "gates.tsv", "w") as table:
    table.write("reset\tgate\tthrough\tdomain\n")
    for row in sorted(set(gate_rows)):
        table.write("\t".join(row) + "\n")

with open(out_dir / "selections.tsv", "w") as table:
    table.write("reset\tselected\twalked\tselect_only\twalk_only\n")
    for row in selections:
        table.write("\t".join(str(field) for field in row) + "\n")

registers = set(bit_name(cells[name]["connections"]["Q"][0])[0] for name in storage if not isinstance(name, tuple))
flop_bits = sum(1 for name in storage if not isinstance(name, tuple))
gates = sum(1 for cell in cells.values() if cell["type"] == ICG)
macros = sum(1 for cell in cells.values() if cell["type"] == MACRO)
with open(out_dir / "totals.tsv", "w") as table:
    table.write("registers\tbits\tgates\tmacros\n")
    table.write(f"{len(registers)}\t{flop_bits}\t{gates}\t{macros}\n")
