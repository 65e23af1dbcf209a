#!/usr/bin/env python3
"""Tightened tile constraints for the ECO self-test"""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--period", type=float, required=True, help="functional clock period in ps")
parser.add_argument("--feed-min-delay", type=float, required=True, help="minimum input delay of the feed inputs in ps")
arguments = parser.parse_args()

edits = [
    ("  set clk_period 888.9\n", f"  set clk_period {arguments.period:g}\n"),
    ("set_input_delay {*}$core_reference -min 0 $feed_inputs\n",
     f"set_input_delay {{*}}$core_reference -min {arguments.feed_min_delay:g} $feed_inputs\n"),
]

with open(arguments.source) as handle:
    lines = handle.readlines()

# Replace each line once, and stop where the source no longer has it
for old, new in edits:
    found = [index for index, line in enumerate(lines) if line == old]
    if len(found) != 1:
        sys.exit(f"tighten_sdc: FAIL {len(found)} lines of {arguments.source} read '{old.strip()}'")
    lines[found[0]] = new
    print(f"tighten_sdc: line {found[0] + 1}: {old.strip()} -> {new.strip()}", flush=True)

with open(arguments.output, "w") as handle:
    handle.writelines(lines)
print(f"tighten_sdc: wrote {arguments.output}", flush=True)
