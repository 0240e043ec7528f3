#!/usr/bin/env python3
# Synthesized cells by unit

import argparse
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="hierarchical netlist from synthesis (1_2_yosys.v)")
parser.add_argument("--top", default="pcc")
arguments = parser.parse_args()

# Read each module's kit cells and submodule instances
modules = {}
current = None
try:
    lines = open(arguments.netlist).read().splitlines()
except OSError as error:
    sys.exit(f"unit_cells: FAIL cannot read {arguments.netlist}: {error}")
for line in lines:
    match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
    if match:
        current = match.group(1).lstrip("\\")
        modules[current] = {"cells": 0, "children": Counter(), "names": defaultdict(list)}
        continue
    match = re.match(r"\s*(\\?\S+)\s+(\\?\S+)\s*\($", line)
    if current and match and match.group(1) not in ("module", "input", "output", "wire", "assign", "reg"):
        kind, name = match.group(1).lstrip("\\"), match.group(2).lstrip("\\")
        if kind.startswith("sky130_"):
            modules[current]["cells"] += 1
        else:
            modules[current]["children"][kind] += 1
            modules[current]["names"][kind].append(name)

if arguments.top not in modules:
    sys.exit(f"unit_cells: FAIL no module {arguments.top}")

# Count each module with its submodules
totals = {}
def total(module):
    if module not in totals:
        entry = modules.get(module)
        if entry is None:
            return 0
        totals[module] = entry["cells"] + sum(total(child) * count for child, count in entry["children"].items())
    return totals[module]

# Report the top's own cells and each of its instances, and the canceller's
top = modules[arguments.top]
rows = [("top level", top["cells"])]
for kind, names in sorted(top["names"].items()):
    for name in names:
        if name == "canceller":
            for inner_kind, inner_names in sorted(modules[kind]["names"].items()):
                for inner in inner_names:
                    rows.append((f"canceller/{inner}", total(inner_kind)))
            rows.append(("canceller, own cells", modules[kind]["cells"]))
        else:
            rows.append((name, total(kind)))
for name, count in sorted(rows, key=lambda row: -row[1]):
    print(f"{name:32s} {count:7d}")
print(f"{'total':32s} {total(arguments.top):7d}")
