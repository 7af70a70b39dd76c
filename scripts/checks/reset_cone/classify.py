#!/usr/bin/env python3
# ------------------------------------------------------------------
# classify.py   Reset cone entries against the class table
# ------------------------------------------------------------------

import argparse
import collections
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = "reset-cone"
FINDING = "finding"
CLEARED = ("sync", "async")
GRADES = ("main", "low-power")

Entry = collections.namedtuple("Entry", "line reset grade pattern regex kind reason")


def pattern_regex(pattern):
    text = ""
    depth = 0
    for char in pattern:
        if char == "#":
            text += r"\d+"
        elif char == "{":
            text += "(?:"
            depth += 1
        elif char == "}" and depth:
            text += ")"
            depth -= 1
        elif char == "," and depth:
            text += "|"
        else:
            text += re.escape(char)
    if depth:
        raise ValueError(f"unclosed brace in {pattern}")
    return re.compile(text)


def read_table(path):
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 4)
        if len(fields) < 5 or fields[1] not in ("all",) + GRADES:
            raise ValueError(f"{path}:{number}: expected reset, grade, pattern, class and reason")
        reset, grade, pattern, kind, reason = fields
        entries.append(Entry(number, reset, grade, pattern, pattern_regex(pattern), kind, reason))
    return entries


def read_tsv(path):
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


# ==================================================================
# One RTL copy
# ==================================================================

def check_copy(label, grade, design, rtl, out_dir, entries):
    out_dir.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    walk = subprocess.run([sys.executable, str(HERE / "walk.py"), design, rtl, str(out_dir)],
                          capture_output=True, text=True)
    (out_dir / "walk.log").write_text(walk.stdout + walk.stderr)
    seconds = time.monotonic() - start
    if walk.returncode:
        reason = (walk.stderr.strip().splitlines() or ["no message"])[-1]
        print(f"{CHECK} {label}: walk failed, {reason}")
        return [f"{label} walk failed, see {out_dir}/walk.log"]

    # Storage that a reset reaches and does not clear
    items = collections.OrderedDict()
    cleared = [set(), set(), set()]
    for row in read_tsv(out_dir / "cone_bits.tsv"):
        key = (row["reset"], row["name"])
        if row["cleared"] in CLEARED:
            cleared[0].add(row["name"])
            cleared[1].add((row["name"], row["bit"]))
            continue
        item = items.setdefault(key, {"kind": row["kind"], "bits": set(), "gates": set()})
        item["bits"].add(row["bit"])
        if row["gate"]:
            item["gates"].add(row["gate"])

    # A gate is an entry where it clocks such storage
    entry_gates = set((reset, gate) for (reset, _), item in items.items() for gate in item["gates"])
    for row in read_tsv(out_dir / "gates.tsv"):
        key = (row["reset"], row["gate"])
        if key in entry_gates:
            items.setdefault(key, {"kind": "gate", "bits": {"0"}, "gates": set()})
        else:
            cleared[2].add(row["gate"])

    # Match against the table
    applicable = [entry for entry in entries if entry.grade in ("all", grade)]
    used = set()
    unmatched = []
    counts = collections.OrderedDict((entry.kind, [set(), set(), set(), set()]) for entry in applicable)
    with open(out_dir / "entries.tsv", "w") as table:
        table.write("reset\tname\tkind\tbits\tgates\tclass\ttable_line\n")
        for (reset, name), item in items.items():
            match = next((entry for entry in applicable
                          if entry.reset == reset and entry.regex.fullmatch(name)), None)
            table.write(f"{reset}\t{name}\t{item['kind']}\t{len(item['bits'])}\t"
                        f"{','.join(sorted(item['gates'])) or '-'}\t"
                        f"{match.kind if match else 'unmatched'}\t{match.line if match else '-'}\n")
            if not match:
                unmatched.append(name)
                continue
            used.add(match.line)
            figures = counts[match.kind]
            if item["kind"] == "flop":
                figures[0].add(name)
                figures[1].update((name, bit) for bit in item["bits"])
            elif item["kind"] == "gate":
                figures[2].add(name)
            else:
                figures[3].update((name, bit) for bit in item["bits"])

    unused = [entry.pattern for entry in applicable if entry.line not in used]
    findings = [entry.pattern for entry in applicable if entry.kind == FINDING]
    selections = read_tsv(out_dir / "selections.tsv")
    differ = [row["reset"] for row in selections if row["select_only"] != "-" or row["walk_only"] != "-"]
    totals = read_tsv(out_dir / "totals.tsv")[0]

    classes = "  ".join(f"{kind} {'/'.join(str(len(figure)) for figure in figures)}"
                        for kind, figures in counts.items())
    print(f"{CHECK} {label}: {totals['registers']} registers {totals['bits']} bits {totals['gates']} gates  "
          f"{classes}  cleared {'/'.join(str(len(figure)) for figure in cleared)}  "
          f"selections {'differ for ' + ' '.join(differ) if differ else 'agree'}  {seconds:.0f} s")

    problems = []
    if unmatched:
        problems.append(f"{label} not in the table {' '.join(sorted(set(unmatched)))}")
    if unused:
        problems.append(f"{label} entries that match nothing {' '.join(unused)}")
    if findings:
        problems.append(f"{label} findings {' '.join(findings)}")
    if differ:
        problems.append(f"{label} selections differ for {' '.join(differ)}, see {out_dir}/selections.tsv")
    return problems


# ==================================================================
# Check
# ==================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--name", default=CHECK)
parser.add_argument("--table", type=Path, default=HERE / "classes.txt")
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--copy", nargs=4, action="append", required=True,
                    metavar=("LABEL", "GRADE", "DESIGN", "RTL"))
arguments = parser.parse_args()

try:
    table_entries = read_table(arguments.table)
except (OSError, ValueError) as error:
    print(f"{arguments.name}: FAIL {error}")
    sys.exit(1)

all_problems = []
for copy_label, copy_grade, copy_design, copy_rtl in arguments.copy:
    if copy_grade not in GRADES:
        all_problems.append(f"{copy_label} grade {copy_grade} is not one of {' '.join(GRADES)}")
        continue
    all_problems += check_copy(copy_label, copy_grade, copy_design, copy_rtl,
                               arguments.out / copy_label, table_entries)

if all_problems:
    print(f"{arguments.name}: FAIL {'; '.join(all_problems)}")
    sys.exit(1)

labels = " and ".join(copy[0] for copy in arguments.copy)
kinds = len(set(entry.kind for entry in table_entries))
print(f"{arguments.name}: PASS every reset cone entry of {labels} is in one of {kinds} classes, none a finding")
