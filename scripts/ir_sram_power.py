#!/usr/bin/env python3
# Static drop at another SRAM power

import csv
import json
import re
import sys
import tomllib
from pathlib import Path

SRAM = "fakeram_256x64"
TARGET_MW = 1.5


def fail(message):
    print(f"ir_sram_power: FAIL {message}")
    sys.exit(1)


def drops(report):
    found = {}
    try:
        items = json.loads(Path(report).read_text())["checks"]["ir"]["items"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no ir check in {report}: {error}")
    for item in items:
        match = re.match(r"drop/(\S+)$", item["name"])
        if not match:
            continue
        text = re.match(r"(\S+) % \(at most \S+\), (\S+) mV at (\S+) ", item["text"])
        if not text:
            fail(f"unread ir item in {report}: {item['text']}")
        found[match.group(1)] = (float(text.group(2)), text.group(3))
    if not found:
        fail(f"no drop items in {report}")
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: ir_sram_power.py SIGNOFF_FOLDER RAISED_FOLDER RAISED_CONFIG")
    base, raised, config = (Path(argument) for argument in sys.argv[1:])
    added = tomllib.loads(config.read_text())["power"]["macro_mw"][SRAM]

    # Read the SRAMs' own power in the sign-off run
    with open(base / "power" / "instances.tsv") as table:
        powers = [float(row["total_w"]) * 1e3 for row in csv.DictReader(table, delimiter="\t") if row["cell"] == SRAM]
    if len(powers) != 7:
        fail(f"expected 7 SRAMs in {base}/power/instances.tsv, found {len(powers)}")
    mean = sum(powers) / len(powers)
    print(f"ir_sram_power: SRAM power {min(powers):.3f} to {max(powers):.3f} mW at sign-off, {mean + added:.3f} mW raised")

    # Follow the line through both runs at each net's worst node
    base_drops, raised_drops = drops(base / "report.json"), drops(raised / "report.json")
    if base_drops.keys() != raised_drops.keys():
        fail("the two runs report other nets")
    for net in sorted(base_drops):
        (low, node), (high, raised_node) = base_drops[net], raised_drops[net]
        if node != raised_node:
            fail(f"{net}: the worst node moves from {node} to {raised_node}, so the line does not hold")
        estimate = low + (high - low) * (TARGET_MW - mean) / added
        print(f"ir_sram_power: {net} at {node}: {low:.3f} mV at sign-off, {high:.3f} mV raised, "
              f"{estimate:.3f} mV ({estimate / 7:.3f}%) at {TARGET_MW} mW an SRAM")
    print("ir_sram_power: PASS (estimate written)")


main()
