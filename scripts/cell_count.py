#!/usr/bin/env python3
# Synthesized cell count against the plan

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="Yosys statistics of the synthesized netlist")
parser.add_argument("--top", default="pcc")
parser.add_argument("--plan", type=int, default=98000, help="planned cells (specification, Size)")
parser.add_argument("--tolerance", type=float, default=0.10, help="allowed share above or below the plan")
arguments = parser.parse_args()

# Read the top's count from the hierarchy table, which counts submodules
try:
    text = open(arguments.report).read()
except OSError as error:
    print(f"cell_count: FAIL cannot read {arguments.report}: {error}")
    sys.exit(1)
table = text.split("=== design hierarchy ===")
match = re.search(rf"^\s*(\d+)\s+\S+\s+{re.escape(arguments.top)}\s*$", table[-1], re.M) if len(table) > 1 else None
if not match:
    print(f"cell_count: FAIL no count for {arguments.top} in {arguments.report}")
    sys.exit(1)

count = int(match.group(1))
low = arguments.plan * (1 - arguments.tolerance)
high = arguments.plan * (1 + arguments.tolerance)
share = count / arguments.plan - 1
verdict = "PASS" if low <= count <= high else "FAIL"
print(f"cell_count: {count} cells at synthesis, {share:+.1%} against the plan of {arguments.plan} "
      f"(bounds {low:.0f} to {high:.0f}) {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
