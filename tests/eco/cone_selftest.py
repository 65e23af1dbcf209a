#!/usr/bin/env python3
"""Cone comparison self-test"""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def say(message):
    print(f"eco-cones-selftest: {message}", flush=True)


def run_plan(arguments, patched, work, name):
    """Run the plan on one patched netlist and return its exit status and output."""
    command = [sys.executable, "scripts/eco_cones.py", "plan", "--base", arguments.base, "--patched", str(patched),
               "--layout", arguments.layout, "--edits", str(work / f"{name}.edits"),
               "--report", str(work / f"{name}.rpt")]
    for pattern in arguments.liberty:
        command += ["--liberty", pattern]
    for lef in arguments.lef:
        command += ["--lef", lef]
    say(f"planning the patch on the {name} input")
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (work / f"{name}.log").write_text(output)
    return result.returncode, output


def last_line(output):
    lines = output.strip().splitlines()
    return lines[-1] if lines else "no output"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesis of the current RTL")
    parser.add_argument("--patched", required=True, help="synthesis of the good patch")
    parser.add_argument("--renamed", required=True, help="synthesis of the patch that renames the register")
    parser.add_argument("--layout", required=True, help="netlist of the routed base")
    parser.add_argument("--register", required=True, help="register that the good patch changes")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    # Plan the good patch
    status, output = run_plan(arguments, arguments.patched, work, "good")
    changed = re.findall(r"changed (\S+)/D \((function differs|new|not proved equal)\)", output)
    if status != 0 or not changed:
        say(f"FAIL the plan on the good input exited with {status} and found {len(changed)} changed registers")
        print(output[-2000:])
        sys.exit(1)
    if (arguments.register, "function differs") not in changed:
        say(f"FAIL the plan on the good input did not find {arguments.register} changed: {changed}")
        sys.exit(1)
    differ = [name for name, verdict in changed if verdict != "not proved equal"]
    say(f"good input passes with {', '.join(differ)} changed and {len(changed) - len(differ)} registers "
        "not proved equal, which the stage leaves to the equivalence checker")

    # Plan the renamed register
    status, output = run_plan(arguments, arguments.renamed, work, "renamed")
    expected = f"{arguments.register}/D of the base netlist is missing from the patched one"
    if status == 0:
        failures.append("the plan passed a patched netlist whose register was renamed")
    elif expected not in output:
        failures.append("the plan failed on the renamed register for another reason: " + last_line(output))
    else:
        say("renamed register: the plan stopped, the register is missing from the patched netlist")

    # Cut a leaf of the changed cone
    # The register's data input is tied to a net that nothing drives, a leaf that the layout cannot have.
    text = Path(arguments.patched).read_text()
    instance = re.search(r"\\" + re.escape(arguments.register) + r"(\$_[A-Z0-9_]+_) ", text)
    if instance is None:
        say(f"FAIL no instance of {arguments.register} in {arguments.patched}")
        sys.exit(1)
    say(f"cutting the data input of {arguments.register} from its cone in a copy of the good input")
    start = instance.end()
    body_end = text.index(";", start)
    body = text[start:body_end]
    cut = re.sub(r"\.D\(\s*([^)]*?)\s*\)", ".D(selftest_cut_leaf)", body, count=1)
    if cut == body:
        say(f"FAIL {arguments.register} has no D connection to cut")
        sys.exit(1)
    header_end = text.index(";", text.index("module ")) + 1
    missing = work / "missing_leaf.v"
    missing.write_text(text[:header_end] + "\n  wire selftest_cut_leaf;" + text[header_end:start] + cut + text[body_end:])
    status, output = run_plan(arguments, missing, work, "missing_leaf")
    if status == 0:
        failures.append("the plan passed a patched cone with a leaf that the layout lacks")
    elif "selftest_cut_leaf" not in output or "is not in the layout" not in output:
        failures.append("the plan failed on the cut leaf for another reason: " + last_line(output))
    else:
        say("cut leaf: the plan stopped, the leaf is not in the layout")

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    say("PASS the plan accepted the good patch and refused a renamed register and a missing leaf")


if __name__ == "__main__":
    main()
