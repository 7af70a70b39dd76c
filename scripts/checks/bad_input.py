#!/usr/bin/env python3
# ------------------------------------------------------------------
# bad_input.py   Spoiled copies of the check inputs
# ------------------------------------------------------------------

import re
import shutil
import sys
from pathlib import Path

CELL_LINE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\(")
PIN_LINE = re.compile(r"^(\s*\.(\w+)\()([^()]+)(\).*)$")
SYNCHRONIZER = re.compile(r"(^|\.)u_\w*sync\w*\.")


def fail(message):
    print(f"bad_input: {message}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ==================================================================
# RTL
# ==================================================================

def drop_valid_reset(source, target):
    """The lane output valid loses its reset, so llr_valid stays unknown."""
    target = Path(target)
    target.mkdir(parents=True, exist_ok=True)
    for file in Path(source).glob("*.v"):
        shutil.copy(file, target / file.name)
    lane = target / "dmap_lane.v"
    text, count = re.subn(r"^\s*valid_output\s*<=\s*1'b0;\n", "", read(lane), count=1, flags=re.M)
    if count != 1:
        fail(f"no reset of valid_output found in {lane}")
    lane.write_text(text)
    return "valid_output of every lane no longer reset", [r"main reset: llr_valid .* [1-9][0-9]* with an unknown"]


# ==================================================================
# Netlist
# ==================================================================

def netlist_pins(lines):
    """(line index, cell, instance, pin, net) of every pin connection."""
    cell = instance = None
    for index, line in enumerate(lines):
        header = CELL_LINE.match(line)
        if header and not line.lstrip().startswith("."):
            cell, instance = header.group(1), header.group(2)
        pin = PIN_LINE.match(line)
        if pin and cell:
            yield index, cell, instance, pin.group(2), pin.group(3).strip()


def rewire_scan_input(source, target):
    """One scan flop in mid-chain takes its SI from another chain."""
    lines = read(source).splitlines(keepends=True)
    scan_inputs = [(index, net) for index, cell, _, pin, net in netlist_pins(lines)
                   if cell.startswith("SDF") and pin == "SI"]
    if len(scan_inputs) < 3:
        fail(f"fewer than three scan inputs in {source}")
    index, net = scan_inputs[len(scan_inputs) // 2]
    other = next(other for _, other in scan_inputs[len(scan_inputs) // 3:] if other != net)
    lines[index] = lines[index].replace(f"({net})", f"({other})", 1)
    Path(target).write_text("".join(lines))
    return f"one SI moved from {net} to {other}", [r"chain +[0-9]+: .* [1-9][0-9]* wrong", r"scan: FAIL a chain is broken"]


def overload_register(source, target):
    """A datapath register takes over the A input of 200 other cells."""
    lines = read(source).splitlines(keepends=True)
    pins = list(netlist_pins(lines))
    outputs = [(instance, net) for _, cell, instance, pin, net in pins
               if pin == "QN" and cell.startswith("SDF")
               and not SYNCHRONIZER.search(instance.replace("\\", ""))]
    if not outputs:
        fail(f"no scan flop output in {source}")
    register, net = outputs[len(outputs) // 2]
    moved = 0
    for index, cell, _, pin, old in pins:
        if pin == "A" and not cell.startswith(("SDF", "DFF", "ICG")) and old != net:
            lines[index] = lines[index].replace(f"({old})", f"({net})", 1)
            moved += 1
            if moved == 200:
                break
    if moved < 200:
        fail(f"too few cell inputs in {source}")
    Path(target).write_text("".join(lines))
    name = register.replace("\\", "")
    return f"{name} drives {moved} more inputs", [r"^ +[0-9]+ +\S+ +" + re.escape(name) + "$", r"fanout: FAIL"]


# ==================================================================
# Layout
# ==================================================================

def components_to_slvt(source, target):
    """Every regular threshold cell becomes its SLVT twin."""
    text = read(source)
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"no COMPONENTS section in {source}")
    section, count = re.subn(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text[start:end])
    if count == 0:
        fail(f"no regular threshold cell in {source}")
    Path(target).write_text(text[:start] + section + text[end:])
    return f"{count} cells turned SLVT", [r"vt: FAIL SLVT share"]


def widen_rows(source, target):
    """Every row twice as long, so the core doubles."""
    def doubled(match):
        return f"DO {2 * int(match.group(1))} BY 1"
    text, count = re.subn(r"(?<=\s)DO (\d+) BY 1(?=\s)", doubled, read(source))
    rows = len(re.findall(r"^ROW ", text, re.M))
    if count == 0 or count != rows:
        fail(f"{count} of {rows} rows widened in {source}")
    Path(target).write_text(text)
    return f"{rows} rows twice as long", [r"utilization: FAIL start utilization"]


def port_register_off_tree(source, target):
    """The sym_valid register takes its clock from the pin, ahead of the tree."""
    text = read(source)
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail(f"no NETS section in {source}")
    nets = text[start:end]
    loads = re.findall(r"\(\s*in_v(?:\$\S*)?\s+CLK\s*\)", nets)
    roots = re.findall(r"\(\s*PIN\s+clk\s*\)", nets)
    if len(loads) != 1 or len(roots) != 1:
        fail(f"{len(loads)} clock pins of in_v and {len(roots)} clk pins in {source}")
    nets = nets.replace(loads[0], "", 1).replace(roots[0], f"{roots[0]} {loads[0]}", 1)
    Path(target).write_text(text[:start] + nets + text[end:])
    return "in_v clocked from the clk pin", [r"clocks: FAIL clk port register in_v[$ ]"]


# ==================================================================
# Timing model
# ==================================================================

def slow_output_arc(source, target):
    """The late clock-to-output arc of llr_valid takes half as long again."""
    text = read(source)
    pin = text.find('pin("llr_valid")')
    if pin < 0:
        fail(f"no pin llr_valid in {source}")
    end = text.find("\n    pin(", pin + 1)
    groups = [match for match in re.finditer(r"timing\(\) \{.*?\n      \}", text[pin:end], re.S)
              if "rising_edge" in match.group(0) and "sdf_cond" not in match.group(0)]
    if len(groups) != 1:
        fail(f"{len(groups)} late clock-to-output arcs of llr_valid in {source}")

    def slower(table):
        values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{1.5 * float(number.group(0)):.2f}", table.group(2))
        return table.group(1) + values

    arc = groups[0]
    spoiled, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\) \{\s*values)(\([^)]*\);)", slower, arc.group(0))
    if count != 2:
        fail(f"{count} delay tables in the late arc of llr_valid in {source}")
    Path(target).write_text(text[:pin + arc.start()] + spoiled + text[pin + arc.end():])
    return "late llr_valid arc 1.5 times slower", [r"timing_model: FAIL .*SS llr setup differs by -"]


# ==================================================================
# Constraints
# ==================================================================

def slow_metric_stage(source, target):
    """The metric stage of lane 1 must arrive 600 ps earlier than the rest."""
    addition = r"""
# Self-test: a tight bound on one lane stage
set spoiled {}
foreach pin [all_registers -data_pins] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[regexp {^u_lane_gen\[1\]\.u_lane\.u_dim_gen\[\d\]\.u_dim\.metric\d\[.*/D$} $name]} {
        lappend spoiled $pin
    }
}
set_max_delay 341 -to $spoiled
"""
    Path(target).write_text(read(source) + addition)
    return "metric registers of lane 1 held to 341 ps", [r"worst stage metric lane 1", r"balance: FAIL"]


KINDS = {
    "reset": drop_valid_reset,
    "chain": rewire_scan_input,
    "fanout": overload_register,
    "slvt": components_to_slvt,
    "rows": widen_rows,
    "stage": slow_metric_stage,
    "clock": port_register_off_tree,
    "arc": slow_output_arc,
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
        fail(f"usage: bad_input.py {{{','.join(KINDS)}}} SOURCE TARGET")
    kind, source, target = sys.argv[1:]
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    description, expected = KINDS[kind](source, target)
    Path(f"{target}.expect").write_text("".join(f"{pattern}\n" for pattern in expected))
    print(f"bad_input: {kind}: {description} in {target}")


if __name__ == "__main__":
    main()
