#!/usr/bin/env python3
"""IR drop shares of the two levels against the block's budget."""

import json
import sys

BUDGET_PCT = 3.0


def drop(path):
    with open(path) as report_file:
        report = json.load(report_file)
    return report["name"], float(report["figures"]["ir_drop_pct"])


def main(paths):
    if len(paths) != 2:
        print("usage: check_ir_share.py TILE_REPORT TOP_REPORT")
        return 2
    total = 0.0
    for path in paths:
        try:
            name, value = drop(path)
        except (OSError, KeyError, ValueError, TypeError) as error:
            print(f"ir share: FAIL cannot read the drop from {path}: {error!r}")
            return 1
        print(f"ir share: {name} {value:.3f}% ({path})")
        total += value
    verdict = "PASS" if total <= BUDGET_PCT else "FAIL"
    print(f"ir share: {verdict} tile and top together {total:.3f}% against {BUDGET_PCT}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
