#!/usr/bin/env python3
"""Grade design file

Writes a speed grade's design description from design.json, with the grade's
clk_a and aclk periods and its flow constraints, or with --check compares it
with the file on disk.
"""
import argparse
import json
import sys

GRADES = {
    "80mhz": {"clk_a": 12.5, "aclk": 25.0},
}


def grade_design(base, grade):
    periods = GRADES[grade]
    design = json.loads(json.dumps(base))
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = periods[clock["port"]]
            clock["target_ns"] = periods[clock["port"]]
    design["flow"]["sdc"] = [f"constraints/grade_{grade}/{name.split('/')[-1]}"
                             for name in base["flow"]["sdc"]]
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grade", choices=sorted(GRADES))
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    # Build the grade's description
    with open(args.base) as handle:
        base = json.load(handle)
    for port in GRADES[args.grade]:
        if port not in [clock["port"] for clock in base["clocks"]]:
            sys.exit(f"grade_design: FAIL {args.base} has no clock {port}")
    text = grade_design(base, args.grade)
    target = f"design_{args.grade}.json"

    # Compare or write
    if args.check:
        try:
            with open(target) as handle:
                current = handle.read()
        except OSError as error:
            sys.exit(f"grade_design: FAIL {error}")
        if current != text:
            sys.exit(f"grade_design: FAIL {target} differs from {args.base} with the grade's periods; rerun without --check")
        print(f"grade_design: {target} matches {args.base} with the grade's periods")
        return
    with open(target, "w") as handle:
        handle.write(text)
    print(f"grade_design: wrote {target}")


if __name__ == "__main__":
    main()
