#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SHARE = re.compile(r"^\s*(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%")

# the text of an item rounds the share, so its largest net may differ from the figure by this much
ROUNDING_PCT = 0.01


class ReportError(Exception):
    pass


def drops(path, level):
    """Static drop of each supply net of one level, in percent of the supply."""
    try:
        report = json.loads(Path(path).read_text())
    except FileNotFoundError:
        raise ReportError(f"{level}: no report {path}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{level}: {path} is not JSON ({error})")
    if report.get("name") != level:
        raise ReportError(f"{path} is the report of {report.get('name')}, not of {level}")
    print(f"INFO {level}: {path}, verdict {report.get('verdict')}")

    check = report.get("checks", {}).get("ir")
    if not check or "ir" in report.get("not_run", []):
        raise ReportError(f"{level}: the ir check did not run in {path}")
    result = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = SHARE.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{level}: no share in item {name}: '{item.get('text')}'")
        result[name[len("drop/"):]] = float(match.group(1))
    if not result:
        raise ReportError(f"{level}: the ir check of {path} names no supply net")

    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ReportError(f"{level}: {path} has no figure ir_drop_pct")
    if abs(max(result.values()) - figure) > ROUNDING_PCT:
        raise ReportError(f"{level}: the largest net drop {max(result.values())}% differs from "
                          f"ir_drop_pct {figure}%")
    return result


def main():
    parser = argparse.ArgumentParser(description="Add the static drops of the partition and the top, rail by "
                                     "rail, and hold each sum to the shared limit.")
    parser.add_argument("--partition", required=True, type=Path, help="report.json of the partition")
    parser.add_argument("--top", required=True, type=Path, help="report.json of the top")
    parser.add_argument("--partition-name", default="rdp_subch")
    parser.add_argument("--top-name", default="lepus_rdp")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply")
    arguments = parser.parse_args()

    errors = []
    levels = {}
    for role, path, name in (("partition", arguments.partition, arguments.partition_name),
                             ("top", arguments.top, arguments.top_name)):
        try:
            levels[role] = drops(path, name)
        except (ReportError, OSError, AttributeError, TypeError, ValueError) as error:
            errors.append(str(error))

    for role, rails in levels.items():
        for rail, share in sorted(rails.items()):
            print(f"FIGURE ir_drop_{rail}_{role}_pct {share:.4f}")

    worst = None
    if len(levels) == 2:
        for rail in sorted(set(levels["partition"]) | set(levels["top"])):
            partition = levels["partition"].get(rail)
            top = levels["top"].get(rail)
            if partition is None or top is None:
                errors.append(f"rail {rail} has no drop at the {'partition' if partition is None else 'top'}")
                continue
            total = partition + top
            worst = total if worst is None else max(worst, total)
            print(f"FIGURE ir_drop_{rail}_sum_pct {total:.4f}")
            if total > arguments.limit:
                errors.append(f"rail {rail}: {partition:.4f}% + {top:.4f}% = {total:.4f}% is above "
                              f"{arguments.limit}%")
    if worst is not None:
        print(f"FIGURE ir_drop_sum_pct {worst:.4f}")

    for error in errors:
        print(f"ERROR {error}")
    print("IR FAIL" if errors else "IR PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
