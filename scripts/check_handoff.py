#!/usr/bin/env python3
"""Hand-off SDC check."""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time

# Each hand-off SDC writes the reference arrivals to 0.001 ps, and the timer
# keeps times as single-precision floats, which at the 10 ns shift period
# resolve about 0.001 ps. The same timer on the same files then gives slacks
# within a few thousandths of a ps of the committed constraints', and a gap
# past 0.01 ps is a constraint that was changed, lost or added.
TOLERANCE_PS = 0.01

VIEWS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", default="search_slice mazurka")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--grade", default="", help="speed grade whose functional constraints the views follow")
    return parser.parse_args()


def committed_sdc(args, level, mode):
    """The committed constraints of a level and mode, a speed grade's own in functional mode"""
    grade = f"_{args.grade}" if args.grade and mode == "func" else ""
    return f"constraints/{level}{grade}_{mode}.sdc"


def run_session(args, level, mode, corner, reader, sdc):
    """Time one SDC in its own session; return the result file or None."""
    name = f"{level}_{mode}_{corner}_{reader}"
    result = os.path.join(args.out, name + ".tsv")
    log = os.path.join(args.out, name + ".log")
    env = dict(os.environ, CHECK_LEVEL=level, CHECK_MODE=mode, CHECK_CORNER=corner,
               CHECK_BUILD=args.build, CHECK_SDC=sdc, CHECK_READER=reader, CHECK_RESULT=result)
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run([args.openroad, "-no_splash", "-exit", "-threads", str(args.threads),
                                 "scripts/check_handoff_sdc.tcl"],
                                env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    if status != 0 or not os.path.exists(result):
        print(f"check: {level} {mode} {corner} {reader}: no result (exit {status}), see {log}", flush=True)
        return None
    print(f"check: {level} {mode} {corner} {reader}: timed in {seconds:.0f} s", flush=True)
    return result


def read_result(path):
    """Failures, worst slacks and port path ends of one session."""
    found = {"failures": [], "ends": {}}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "failure":
                found["failures"].append(fields[1])
            elif fields[0] in ("setup", "hold"):
                found[fields[0]] = float(fields[1])
            elif fields[0] == "end":
                found["ends"][tuple(fields[1:4])] = float(fields[4])
    return found


def constraints(path, committed):
    """The timer's own copy of the constraints, with the port delays' values
    and reference pins left out, since those are what the hand-off changes."""
    lines = collections.Counter()
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if re.match(r"set_(input|output)_delay ", line):
                if committed:
                    line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
                elif "-reference_pin" in line:
                    line += " (reference pin)"
                line = re.sub(r"^(set_\w+_delay) \S+", r"\1 *", line)
            lines[line] += 1
    return lines


def compare(committed_path, handoff_path):
    """One row of the table, and the reasons it fails."""
    row = {}
    problems = []
    if committed_path is None:
        problems.append("the committed constraints gave no result")
    if handoff_path is None:
        problems.append("the hand-off SDC is missing or gave no result")
    if problems:
        return row, problems
    committed = read_result(committed_path)
    handoff = read_result(handoff_path)
    problems += [f"committed constraints: {text}" for text in committed["failures"]]
    problems += [f"hand-off SDC {text}" for text in handoff["failures"]]
    if problems:
        return row, problems
    for side in ("setup", "hold"):
        row[side] = (committed[side], handoff[side])
        if abs(committed[side] - handoff[side]) > TOLERANCE_PS:
            problems.append(f"worst {side} {committed[side]:.3f} against {handoff[side]:.3f} ps")
    ends = committed["ends"]
    missing = set(ends) ^ set(handoff["ends"])
    if missing:
        problems.append(f"{len(missing)} port path ends are timed by one SDC only, for example {sorted(missing)[0]}")
    apart = [(abs(ends[key] - handoff["ends"][key]), key) for key in ends if key in handoff["ends"]]
    worst = max(apart, default=(0.0, None))
    row["ends"] = (len(ends), worst[0])
    if worst[0] > TOLERANCE_PS:
        side, direction, pin = worst[1]
        problems.append(f"port path {side} {direction} {pin}: {ends[worst[1]]:.3f} against "
                        f"{handoff['ends'][worst[1]]:.3f} ps")
    before = constraints(committed_path + ".sdc", True)
    after = constraints(handoff_path + ".sdc", False)
    lost = before - after
    added = after - before
    row["constraints"] = "same" if not lost and not added else f"{sum(lost.values())} lost, {sum(added.values())} added"
    for line in list(lost)[:3]:
        problems.append(f"constraint lost: {line[:160]}")
    for line in list(added)[:3]:
        problems.append(f"constraint added: {line[:160]}")
    return row, problems


def main():
    args = parse_args()
    os.makedirs(args.out, exist_ok=True)
    cases = [(level, mode, corner) for level in args.levels.split()
             for mode in args.modes.split() for corner in args.corners.split()]

    # Start every session, the committed constraints with the sign-off
    # helper and each hand-off SDC alone
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for level, mode, corner in cases:
            sdc = os.path.join(args.handoff, level, f"{level}_{mode}_{VIEWS[corner]}.sdc")
            sessions[(level, mode, corner, "helper")] = pool.submit(
                run_session, args, level, mode, corner, "helper", committed_sdc(args, level, mode))
            if os.path.exists(sdc):
                sessions[(level, mode, corner, "plain")] = pool.submit(
                    run_session, args, level, mode, corner, "plain", sdc)
            else:
                print(f"check: {level} {mode} {corner}: missing {sdc}", flush=True)
        results = {key: future.result() for key, future in sessions.items()}

    # Compare and print the table of each level
    passed = failed = 0
    heading = (f"{'mode':<6} {'corner':<6} {'setup committed':>15} {'hand-off':>9} {'hold committed':>14} "
               f"{'hand-off':>9} {'port ends':>9} {'worst gap':>9}  {'constraints':<11} result")
    for level in args.levels.split():
        print(f"\n{level}, worst slack in ps\n{heading}")
        notes = []
        for case in [case for case in cases if case[0] == level]:
            _, mode, corner = case
            row, problems = compare(results.get(case + ("helper",)), results.get(case + ("plain",)))
            if row:
                setup, hold, ends = row["setup"], row["hold"], row["ends"]
                print(f"{mode:<6} {corner:<6} {setup[0]:>15.3f} {setup[1]:>9.3f} {hold[0]:>14.3f} "
                      f"{hold[1]:>9.3f} {ends[0]:>9} {ends[1]:>9.4f}  {row['constraints']:<11} "
                      f"{'FAIL' if problems else 'pass'}")
            else:
                print(f"{mode:<6} {corner:<6} {'':>15} {'':>9} {'':>14} {'':>9} {'':>9} {'':>9}  {'':<11} FAIL")
            notes += [f"  {mode} {corner}: {problem}" for problem in problems]
            passed += not problems
            failed += bool(problems)
        if notes:
            print("\n".join(notes))
    print(f"\nTolerance {TOLERANCE_PS} ps on every slack, with the port budgets' references written to 0.001 ps.")
    print(f"handoff-check: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
