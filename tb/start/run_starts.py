#!/usr/bin/env python3
"""Bench runs on the RTL from chosen power-up states.

Runs every plusargs entry of the given design descriptions (each at its first
clock's period, as sign-off adds it) with a Verilator-built bench
(tb/start/verilate.sh) from each start: all ones, and random values from each
seed. Reset then acts as the bench applies it, so that a register left out of
a reset, whose power-up value is unknown in silicon, starts at a value other
than zero. The sign-off bench starts every variable at zero.

A run passes when it exits with status 0 within the time limit, prints a line
that is exactly BENCH PASS, and prints no BENCH FAIL and no %Error. Every
other outcome fails, and so does a run that cannot start.
"""
import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time


def runs_of(design_path, starts):
    design = json.loads(pathlib.Path(design_path).read_text())
    period = design["clocks"][0]["period_ns"]
    plusargs = design["bench"]["plusargs"]
    if not plusargs:
        raise SystemExit(f"run_starts: {design_path} lists no bench runs")
    for start in starts:
        for entry in plusargs:
            yield period, start, entry


def start_args(start):
    if start == "ones":
        return ["+verilator+rand+reset+1"]
    match = re.fullmatch(r"seed(\d+)", start)
    if not match:
        raise SystemExit(f"run_starts: start {start!r} is neither ones nor seedN")
    return ["+verilator+rand+reset+2", f"+verilator+seed+{match.group(1)}"]


def run_one(bench, out_dir, limit, period, start, entry):
    name = f"{period}ns_{start}_" + re.sub(r"[^A-Za-z0-9]+", "_", entry).strip("_")[:60]
    log = out_dir / f"{name}.log"
    command = [str(bench)] + start_args(start) + entry.split() + [f"+period_ns={period}"]
    began = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=limit, text=True, errors="replace")
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        out = expired.stdout or b""
        text = out.decode(errors="replace") if isinstance(out, bytes) else out
        status = "time limit"
    except OSError as error:
        text, status = f"cannot run: {error}\n", "not run"
    seconds = time.time() - began
    log.write_text(" ".join(command) + "\n" + text)
    lines = text.splitlines()
    fails = [line for line in lines if line.startswith("BENCH FAIL") or "%Error" in line]
    passed = status == 0 and "BENCH PASS" in lines and not fails
    first = fails[0] if fails else f"exit status {status}, no BENCH PASS" if not passed else ""
    return name, passed, first, seconds, log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", required=True, help="bench built by tb/start/verilate.sh")
    parser.add_argument("--design", action="append", required=True, help="design description (repeat)")
    parser.add_argument("--start", action="append", required=True, help="ones or seedN (repeat)")
    parser.add_argument("--only", help="run only the entries that contain this text")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--limit", type=float, default=300, help="seconds for one run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--expect-fail", metavar="MESSAGE",
                        help="pass only when every run fails and its first failure carries MESSAGE")
    args = parser.parse_args()

    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    runs = [run for design in args.design for run in runs_of(design, args.start)]
    if args.only:
        runs = [run for run in runs if args.only in run[2]]
    if not runs:
        print("START-STATES FAIL: no run selected")
        return 1
    bench = pathlib.Path(args.bench).resolve()

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, bench, out_dir, args.limit, *run) for run in runs]
        for future in futures:
            name, passed, first, seconds, log = future.result()
            if args.expect_fail is None:
                ok = passed
                print(f"{'pass' if ok else 'FAIL'} {name} ({seconds:.0f} s){'' if ok else ': ' + first + ', see ' + str(log)}")
            else:
                ok = not passed and args.expect_fail in first
                state = "caught" if ok else "NOT CAUGHT" if passed else "CAUGHT BY ANOTHER CHECK"
                print(f"{state} {name} ({seconds:.0f} s): {first or 'the run passed'}")
            failed += not ok
    verdict = "PASS" if failed == 0 else "FAIL"
    kind = "fault run" if args.expect_fail is not None else "runs"
    print(f"START-STATES {verdict}: {len(runs) - failed} of {len(runs)} {kind} as expected")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
