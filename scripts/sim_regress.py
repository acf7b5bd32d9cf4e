#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HAZARDS = ["rank_switch_tight", "swap_shortest_lead", "preamble_miss", "ui_wrap", "queue_limit", "glitch",
           "dfi_reset_traffic", "apb_reset_traffic", "align_low_edge", "align_high_edge"]
HAZARD = re.compile(r"^HAZARD (\w+) (\d+)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")
TIME_OUT = 124

# a hazard that fewer seeds reach than this share needs a wider draw
LOW_SHARE = 0.05


def judge(log):
    """Outcome of one run and its hazard counts, from its log and exit file."""
    if not log.exists():
        return "never ran", {}
    exit_file = Path(f"{log}.exit")
    code = int(exit_file.read_text().strip() or -1) if exit_file.exists() else None
    verdict = None
    hazards = {}
    for line in log.read_text(errors="replace").splitlines():
        match = VERDICT.match(line)
        if match:
            verdict = match.group(1)
        match = HAZARD.match(line)
        if match:
            hazards[match.group(1)] = int(match.group(2))
    if code is None:
        return "unfinished", hazards
    if code == TIME_OUT:
        return "time-out", hazards
    if code != 0:
        return f"exit {code}", hazards
    if verdict is None:
        return "no verdict", hazards
    if verdict != "PASS":
        return "BENCH FAIL", hazards
    missing = [name for name in HAZARDS if name not in hazards]
    if missing:
        return f"no HAZARD line for {', '.join(missing)}", hazards
    return "pass", hazards


def main():
    parser = argparse.ArgumentParser(description="Outcome and hazard table of the random regression.")
    parser.add_argument("folder", type=Path, help="folder with runs.txt and one log per run")
    args = parser.parse_args()

    runs = {}
    for line in (args.folder / "runs.txt").read_text().splitlines():
        window, seed, _ = line.split()
        runs.setdefault(int(window), []).append(int(seed))

    failed = 0
    for window, seeds in runs.items():
        passes = 0
        failures = []
        seen = {name: 0 for name in HAZARDS}
        hits = {name: 0 for name in HAZARDS}
        for seed in seeds:
            outcome, hazards = judge(args.folder / f"window{window}_seed{seed}.log")
            if outcome == "pass":
                passes += 1
            else:
                failures.append(f"{seed} ({outcome})")
            for name in HAZARDS:
                count = hazards.get(name, 0)
                hits[name] += count
                seen[name] += count > 0
        failed += len(failures)
        print(f"window {window} UI: {passes} of {len(seeds)} seeds pass")
        if failures:
            print(f"window {window} UI: failing seeds {', '.join(failures)}")
        print(f"  {'hazard':<20} {'seeds':>6} {'share':>7} {'hits':>9}")
        for name in HAZARDS:
            share = seen[name] / len(seeds)
            note = "  below 5%" if share < LOW_SHARE else ""
            print(f"  {name:<20} {seen[name]:>6} {100 * share:>6.1f}% {hits[name]:>9}{note}")

    print("REGRESS PASS" if failed == 0 else f"REGRESS FAIL: {failed} seeds failed or did not finish")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
