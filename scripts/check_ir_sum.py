#!/usr/bin/env python3
# ============================================================================
# check_ir_sum.py -- static IR drop of both levels summed per rail
# ============================================================================

import argparse
import json
import re
import sys

# Summed drop limit in percent
LIMIT_PCT = 3.0

# signoff writes each rail's worst drop as the text of an item drop/NET,
# for example "1.2345 % (at most 2.6), 18.2 mV at INSTANCE (x, y)".
DROP = re.compile(r"^\s*([-+0-9.eE]+) %")


def drops(path):
    """Worst drop in percent of the supply for each rail of one level."""
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path} has no ir check")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            found[rail] = None
        else:
            found[rail] = float(match.group(1))
    if not found:
        raise ValueError(f"{path} gives no drop for any rail")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="report.json of minv_top")
    parser.add_argument("--lane", required=True, help="report.json of minv_lane")
    args = parser.parse_args()

    # Drops of both levels
    try:
        top, lane = drops(args.top), drops(args.lane)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL summed IR drop   cannot be read: {error}")
        return 1

    # The top's worst drop may lie at one of its own cells rather than at a
    # lane pin, so the sum is an upper bound of the drop at any lane cell.
    failures = 0
    for rail in sorted(top.keys() | lane.keys()):
        top_pct, lane_pct = top.get(rail), lane.get(rail)
        if top_pct is None or lane_pct is None:
            missing = " and ".join(level for level, value in (("top", top_pct), ("lane", lane_pct)) if value is None)
            print(f"FAIL {rail:<6} IR drop   no figure from the {missing} report")
            failures += 1
            continue
        total = top_pct + lane_pct
        status = "PASS" if total <= LIMIT_PCT else "FAIL"
        failures += status == "FAIL"
        print(f"{status} {rail:<6} IR drop   {top_pct:.3f}% top + {lane_pct:.3f}% lane = {total:.3f}%, at most {LIMIT_PCT:.1f}%")

    if failures:
        print(f"check_ir_sum: {failures} rails failed")
        return 1
    print("check_ir_sum: all rails passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
