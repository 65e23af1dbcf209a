#!/usr/bin/env python3
"""Verdict of the functional ECO stage self-test"""

import argparse
import re
import sys
from pathlib import Path


def say(message):
    print(f"check_eco_stage: {message}", flush=True)


def read(folder, name, failures):
    path = folder / name
    if not path.is_file():
        failures.append(f"{path} is missing")
        return ""
    return path.read_text()


def figure(text, label, source, failures):
    """Integer after a label at the start of a line, which must appear exactly once."""
    found = re.findall(rf"^{re.escape(label)}\s+(\d+)\s*$", text, re.M)
    if len(found) != 1:
        failures.append(f"{source} has {len(found)} lines '{label}'")
        return None
    return int(found[0])


def check_points(text, source, failures):
    """The layout may differ from the patched synthesis at the scan outputs alone."""
    compared = 0
    scan_outputs = 0
    for line in text.splitlines():
        if re.fullmatch(r"compared \d+", line):
            compared = int(line.split()[1])
        elif re.fullmatch(r"other scan_out\[\d+\]", line):
            scan_outputs += 1
        else:
            failures.append(f"{source} differs at '{line}'")
    if compared == 0:
        failures.append(f"{source} compared no point")
    return compared, scan_outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of the stage's run")
    parser.add_argument("--register", required=True, help="register that the patch changes")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    failures = []
    rows = []

    # Read the cone comparison
    cones = read(folder, "patch/cones.rpt", failures)
    changed = re.findall(r"^changed (\S+)/D \(([^)]+)\)$", cones, re.M)
    if cones:
        say(f"{len(changed)} changed registers: " + ", ".join(f"{name} ({verdict})" for name, verdict in changed))
        if (arguments.register, "function differs") not in changed:
            failures.append(f"the cone comparison did not find {arguments.register} changed")
        rows.append(("changed registers", len(changed)))

    # Read the patch
    patch = read(folder, "patch/patch.rpt", failures)
    if patch:
        added = figure(patch, "cells added", "patch.rpt", failures)
        removed = figure(patch, "cells removed", "patch.rpt", failures)
        markers = figure(patch, "router markers", "patch.rpt", failures)
        if added is not None and removed is not None and added + removed == 0:
            failures.append("the patch added and removed no cell")
        if markers:
            failures.append(f"the patch left {markers} router markers")
        rows += [("cells added by the patch", added), ("cells removed by the patch", removed),
                 ("nets routed again by the patch", figure(patch, "nets routed again", "patch.rpt", failures)),
                 ("router markers after the patch", markers)]

    # Read the base lock of the ECO stage
    eco_log = read(folder, "eco/eco.log", failures)
    locked = re.findall(r"^eco_locked: (\d+) base cells locked", eco_log, re.M)
    if eco_log and not locked:
        failures.append("the ECO stage's log does not say that the base cells were locked")
    elif locked:
        rows.append(("base cells locked in the ECO stage", int(locked[0])))

    # Read both equivalence checks
    for name, label in [("patch/equiv/points.txt", "patched"), ("equiv/points.txt", "final")]:
        text = read(folder, name, failures)
        if text:
            compared, scan_outputs = check_points(text, name, failures)
            rows.append((f"points compared, {label} layout", compared))
            rows.append((f"scan outputs that differ, {label} layout", scan_outputs))

    # Read the final layout against the base
    figures = read(folder, "eco_figures.rpt", failures)
    if figures:
        for label in ("cells added", "cells removed", "cells resized", "cells moved", "nets rerouted or new"):
            value = figure(figures, label, "eco_figures.rpt", failures)
            rows.append((f"{label}, final against base", value))
            if label in ("cells resized", "cells moved") and value:
                failures.append(f"{value} base cells {label.split()[1]} between the base and the patched final DEF")

    width = max((len(label) for label, _ in rows), default=0)
    for label, value in rows:
        say(f"{label:<{width}}  {value}")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    say("PASS the stage changed the layout as synthesized and kept every base cell in place")


if __name__ == "__main__":
    main()
