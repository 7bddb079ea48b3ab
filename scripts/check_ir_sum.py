#!/usr/bin/env python3
"""Static IR drop of the partition and the top added per supply net."""

import argparse
import json
import re
import sys

TOTAL_LIMIT_PCT = 3.0
DROP = re.compile(r"([-+\d.eE]+) % \(at most [^)]*\), ([-+\d.eE]+) mV at ")


class CannotRun(Exception):
    pass


def drops(path):
    """Worst drop of each supply net in one sign-off report, as (percent, millivolts)."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        skipped = " (the run left it out)" if "ir" in report.get("not_run", []) else ""
        raise CannotRun(f"{path} has no ir result{skipped}")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].removeprefix("drop/")
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise CannotRun(f"{path}: no drop measured on {net}: {item.get('text', '')}")
        found[net] = (float(match.group(1)), float(match.group(2)))
    if not found:
        raise CannotRun(f"{path}: the ir check holds no drop per supply net")
    return report.get("name", path), found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", default="build/signoff/dim_probe/report.json")
    parser.add_argument("--top", default="build/signoff/kirtle_bsf/report.json")
    arguments = parser.parse_args()

    try:
        partition_name, partition = drops(arguments.partition)
        top_name, top = drops(arguments.top)
        if partition.keys() != top.keys():
            raise CannotRun(f"the supply nets differ: {partition_name} has {sorted(partition)}, "
                            f"{top_name} has {sorted(top)}")
    except CannotRun as error:
        print(f"check_ir_sum: cannot run: {error}")
        return 2

    print(f"check_ir_sum: static IR drop of {partition_name} plus {top_name}, per supply net")
    failed = []
    for net in sorted(partition):
        total = partition[net][0] + top[net][0]
        print(f"  {net}: {partition[net][0]:.3f}% + {top[net][0]:.3f}% = {total:.3f}% "
              f"({partition[net][1] + top[net][1]:.3g} mV), limit {TOTAL_LIMIT_PCT:g}%")
        if total > TOTAL_LIMIT_PCT:
            failed.append(net)
    if failed:
        print(f"check_ir_sum: FAIL: {', '.join(failed)} above {TOTAL_LIMIT_PCT:g}%")
        return 1
    print("check_ir_sum: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
