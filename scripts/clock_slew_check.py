#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^(\S+)\s+(-?\d+(?:\.\d+)?)$")
HEADER = re.compile(r"^# slew at every clock network pin, (\w+) corner")


def read_report(path):
    """The corner and the (pin, slew) rows of one report, worst first."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    if not lines or not HEADER.match(lines[0]):
        raise ValueError(f"{path} has no report header")
    corner = HEADER.match(lines[0]).group(1)
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        match = LINE.match(line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        rows.append((match.group(1), float(match.group(2))))
    if not rows:
        raise ValueError(f"{path} lists no pin")
    return corner, rows


def main():
    parser = argparse.ArgumentParser(description="Hold every clock network pin to the SDC's clock transition limit.")
    parser.add_argument("reports", nargs="+", help="one report of flow/clock_slew.tcl for each corner")
    parser.add_argument("--limit", type=float, required=True, help="limit at every corner, ps")
    parser.add_argument("--goal", type=float, help="goal at the goal corner, ps")
    parser.add_argument("--goal-corner", default="typical")
    args = parser.parse_args()

    status = 0
    corners = set()
    for path in args.reports:
        try:
            corner, rows = read_report(path)
        except ValueError as error:
            print(f"ERROR {error}")
            status = 1
            continue
        corners.add(corner)
        pin, worst = max(rows, key=lambda row: row[1])
        over = [row for row in rows if row[1] > args.limit]
        verdict = "fail" if over else "pass"
        print(f"{verdict} {corner}: worst {worst:.2f} ps at {pin}, {len(over)} of {len(rows)} pins over {args.limit:g} ps")
        if over:
            status = 1
        if args.goal is not None and corner == args.goal_corner:
            verdict = "fail" if worst > args.goal else "pass"
            print(f"{verdict} goal {corner}: worst {worst:.2f} ps against {args.goal:g} ps")
            if worst > args.goal:
                status = 1
    if args.goal is not None and args.goal_corner not in corners:
        print(f"ERROR no report of the {args.goal_corner} corner")
        status = 1
    print("CLOCK-SLEW PASS" if status == 0 else "CLOCK-SLEW FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
