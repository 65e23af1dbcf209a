#!/usr/bin/env python3
"""Cone comparison self-test"""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def say(message):
    print(f"resend-selftest: {message}", flush=True)


def run_plan(arguments, patched, layout, work, name):
    """Run the plan on one pair of inputs and return its exit status and output."""
    command = [sys.executable, "scripts/eco_cones.py", "plan", "--base", arguments.base, "--patched", str(patched),
               "--layout", str(layout), "--edits", str(work / f"{name}.edits"), "--report", str(work / f"{name}.rpt")]
    for pattern in arguments.liberty:
        command += ["--liberty", pattern]
    for lef in arguments.lef:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / f"{name}.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--rename-suffix", default="_renamed", help="appended to the changed register's name")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    # Plan the good inputs
    say("planning the patch on the good inputs")
    status, output = run_plan(arguments, arguments.patched, arguments.layout, work, "good")
    changed = re.findall(r"changed (\S+)/D \(function differs\)", output)
    if status != 0 or not changed:
        say(f"FAIL the plan on the good inputs exited with {status} and found {len(changed)} changed registers")
        print(output[-2000:])
        sys.exit(1)
    register = changed[0]
    say(f"good inputs pass, {len(changed)} registers with another function, among them {register}")
    text = Path(arguments.patched).read_text()
    instance = re.search(r"\\" + re.escape(register) + r"(\$_[A-Z0-9_]+_) ", text)
    if instance is None:
        say(f"FAIL no instance of {register} in {arguments.patched}")
        sys.exit(1)

    # Rename the changed register in the patched netlist
    say(f"renaming {register} in a copy of the patched netlist")
    renamed = work / "renamed.v"
    renamed.write_text(text.replace(instance.group(0), f"\\{register}{arguments.rename_suffix}{instance.group(1)} "))
    status, output = run_plan(arguments, renamed, arguments.layout, work, "renamed")
    if status == 0:
        failures.append("the plan passed a patched netlist whose changed register was renamed")
    elif f"{register}/D of the base netlist is missing from the patched one" not in output:
        failures.append("the plan failed on the renamed register for another reason: " + output.strip().splitlines()[-1])
    else:
        say("renamed register: the plan stopped, the register is missing from the patched netlist")

    # Cut a leaf of the changed cone
    # The register's data net is replaced by a net that nothing drives, a leaf that the layout cannot have.
    say(f"cutting the data input of {register} from its cone in a copy of the patched netlist")
    start = instance.end()
    body_end = text.index(";", start)
    body = text[start:body_end]
    cut = re.sub(r"\.D\(\s*([^)]*?)\s*\)", ".D(selftest_cut_leaf)", body, count=1)
    if cut == body:
        say(f"FAIL {register} has no D connection to cut")
        sys.exit(1)
    header_end = text.index(";", text.index("module ")) + 1
    cut_text = text[:header_end] + "\n  wire selftest_cut_leaf;" + text[header_end:start] + cut + text[body_end:]
    missing = work / "missing_leaf.v"
    missing.write_text(cut_text)
    status, output = run_plan(arguments, missing, arguments.layout, work, "missing_leaf")
    if status == 0:
        failures.append("the plan passed a patched cone with a leaf that the layout lacks")
    elif "selftest_cut_leaf" not in output or "is not in the layout" not in output:
        failures.append("the plan failed on the cut leaf for another reason: " + output.strip().splitlines()[-1])
    else:
        say("cut leaf: the plan stopped, the leaf is not in the layout")

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    say("PASS the plan refused a renamed register and a missing leaf, and accepted the good inputs")


if __name__ == "__main__":
    main()
