#!/usr/bin/env python3
"""ECO stage self-test verdict"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="the stage's log")
parser.add_argument("--report", required=True, help="the stage's before and after table")
parser.add_argument("--status", type=int, required=True, help="the stage's exit status")
parser.add_argument("--left", required=True, help="what the stage must still fail on, for example setup")
parser.add_argument("--min-setup-gain", type=float, default=10.0, help="least setup gain in ps")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"check_eco: FAIL {message}", flush=True)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"check_eco: FAIL cannot read {path}: {error.strerror}")


log = read(arguments.log)
report = read(arguments.report)

# Read the table
rows = {}
for line in report.splitlines()[1:]:
    match = re.fullmatch(r"(.+?)\s+(-?[\d.]+|not timed)\s+(-?[\d.]+|not timed)", line.strip())
    if not match:
        sys.exit(f"check_eco: FAIL unparsed line in {arguments.report}: {line}")
    rows[match.group(1)] = [None if value == "not timed" else float(value) for value in match.groups()[1:]]
for label in ("func setup WNS, SS (ps)", "func hold WNS, FF (ps)", "router DRC markers"):
    if label not in rows or None in rows[label]:
        sys.exit(f"check_eco: FAIL no timed row '{label}' in {arguments.report}")
setup_before, setup_after = rows["func setup WNS, SS (ps)"]
hold_before, hold_after = rows["func hold WNS, FF (ps)"]
print(f"check_eco: setup {setup_before:+.1f} -> {setup_after:+.1f} ps, hold {hold_before:+.1f} -> {hold_after:+.1f} ps",
      flush=True)

# Check the exit and the stage's last word
if arguments.status == 0:
    fail("the stage passed")
left = re.findall(r"eco: the database still fails on: (.*)", log)
if not left:
    fail("the log has no 'still fails on' line")
elif left[-1].strip() != arguments.left:
    fail(f"the stage still fails on '{left[-1].strip()}', expected '{arguments.left}'")
else:
    print(f"check_eco: the stage stopped, still failing on {left[-1].strip()}", flush=True)

# Check that the repair acted
changed = re.findall(r"eco: (\d+) cells changed, (\d+) nets to route again", log)
if not changed:
    fail("the repair branch did not run")
else:
    cells, nets = (int(value) for value in changed[-1])
    print(f"check_eco: {cells} cells changed, {nets} nets routed again", flush=True)
    if cells == 0 or nets == 0:
        fail("the repair changed no cell or routed no net")

# Check the slack it moved
if hold_before >= 0:
    fail(f"hold did not fail before the repair ({hold_before:+.1f} ps)")
if hold_after < 0:
    fail(f"hold was not repaired ({hold_after:+.1f} ps)")
if setup_before >= 0:
    fail(f"setup did not fail before the repair ({setup_before:+.1f} ps)")
if setup_after - setup_before < arguments.min_setup_gain:
    fail(f"setup gained {setup_after - setup_before:.1f} ps, less than {arguments.min_setup_gain:g} ps")
if rows["router DRC markers"][1] != 0:
    fail(f"{rows['router DRC markers'][1]:.0f} router markers are left")

if failures:
    sys.exit(f"check_eco: {len(failures)} failed")
print(f"check_eco: PASS, hold repaired and setup {setup_after - setup_before:+.1f} ps, left failing on "
      f"{arguments.left}", flush=True)
