#!/usr/bin/env python3
"""Differing compare points of two netlists"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

FLOP_START = re.compile(r"^[ \t]*((?:DFF|SDF)\w*)[ \t]+(\\\S+|[A-Za-z_]\S*)\s*\(", re.M)
PHYSICAL_LINE = re.compile(r"^\s*(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\s*$", re.M)


def say(message):
    print(f"equiv_points: {message}", flush=True)


def flops(text):
    found = {}
    for match in FLOP_START.finditer(text):
        body = text[match.end():text.find(";", match.end())]
        clock = re.search(r"\.CLK\(\s*(\\\S+\s|[^\s)]+)\s*\)", body)
        found[match.group(2)] = (match.group(1), clock.group(1).strip() if clock else None)
    return found


def run_checker(arguments, work):
    command = ["eqcheck", "golden.v", "candidate.v", "--top", arguments.top, "--paired",
               "--report", "report.json", "--log", "eqcheck.log", "--threads", arguments.threads]
    for lib in arguments.lib:
        command += ["--lib", str(Path(lib).resolve())]
    for clock in arguments.clock:
        command += ["--clock", clock]
    for constant in arguments.const:
        command += ["--const", constant]
    say("running " + " ".join(command[:6]) + " ...")
    (work / "report.json").unlink(missing_ok=True)
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    with open(work / "eqcheck.out", "a") as channel:
        channel.write(result.stdout + result.stderr)
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith(("EQUIVALENT", "NOT-EQUIVALENT", "INCONCLUSIVE", "  first difference", "  diagnosis")):
            say(line.strip())
    if result.returncode not in (0, 1):
        say(f"FAIL the checker exited with {result.returncode}")
        sys.exit(1)
    return result, json.loads((work / "report.json").read_text())


def tie_data(text, registers):
    """Tie the data input of each named register to 0."""
    for register in registers:
        match = re.search(r"\\" + re.escape(register) + r"\s", text) or re.search(
            r"(?<![\w.$\\])" + re.escape(register) + r"\s*\(", text)
        if match is None:
            say(f"FAIL no register {register} to settle")
            sys.exit(1)
        end = text.index(";", match.end())
        body = re.sub(r"\.D\(\s*(\\\S+\s|[^\s)]+)\s*\)", ".D(1'b0)", text[match.end():end], count=1)
        text = text[:match.end()] + body + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--work", required=True, help="work folder, a real path")
    parser.add_argument("--out", required=True, help="list of differing points")
    parser.add_argument("--top", default="xte_top")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--const", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Read the registers of both netlists
    golden = PHYSICAL_LINE.sub("", Path(arguments.golden).read_text())
    candidate = PHYSICAL_LINE.sub("", Path(arguments.candidate).read_text())
    golden_flops = flops(golden)
    candidate_flops = flops(candidate)

    # Refuse a register of the golden that the candidate lacks
    # The checker pairs a renamed register by behaviour and then ends undecided on the stub of its new name, so
    # the old name is reported here instead.
    missing = sorted(name.lstrip("\\") for name in set(golden_flops) - set(candidate_flops))
    if missing:
        say(f"FAIL {len(missing)} registers of the golden are missing from the candidate, such as {missing[0]}")
        sys.exit(1)

    # Give the golden a stub of each register that only the candidate has
    # The checker pairs registers by name and refuses a register without partner. Each stub holds 0, so
    # every point that reads a new register, and the new register's own data, is reported as differing.
    stubs = []
    for index, (name, (master, clock)) in enumerate(sorted(candidate_flops.items())):
        if name in golden_flops:
            continue
        if clock is None or clock not in arguments.clock:
            say(f"FAIL new register {name} is not clocked by a named clock")
            sys.exit(1)
        stubs.append(f"  wire stub_open_{index};\n  {master} {name}  (.QN(stub_open_{index}), .CLK({clock}), .D(1'b0));\n")
    if stubs:
        end = golden.rindex("endmodule")
        golden = golden[:end] + "".join(stubs) + golden[end:]
    say(f"{len(stubs)} registers of the candidate stubbed in the golden")
    (work / "golden.v").write_text(golden)
    (work / "candidate.v").write_text(candidate)

    # Run the checker until its list of differences is complete
    # The checker lists at most 16 differences. Each listed register's data is then tied to 0 in both copies,
    # which settles that point alone, and the checker runs again.
    points = []
    compared = 0
    for round_number in range(1, 50):
        result, report = run_checker(arguments, work)
        comparison = report.get("comparison", {})
        compared = max(compared, comparison.get("compare_points_compared", 0))
        if report.get("diagnosis", {}).get("undecided"):
            say("FAIL the checker left points undecided")
            sys.exit(1)
        listed = [difference["candidate"] for difference in comparison.get("differences", [])]
        points += listed
        if not comparison.get("differences_truncated"):
            break
        registers = [point.rsplit(":", 1)[0] for point in listed if point.endswith(":data")]
        if len(registers) != len(listed):
            say("FAIL the checker cut short a list of differences that are not all registers")
            sys.exit(1)
        say(f"round {round_number}: {len(listed)} differences listed and the list is cut short, settling them")
        for name in ("golden.v", "candidate.v"):
            path = work / name
            path.write_text(tie_data(path.read_text(), registers))
    else:
        say("FAIL the list of differences did not end")
        sys.exit(1)
    lines = [f"compared {compared}"]
    for point in points:
        kind = "register" if point.endswith(":data") else "other"
        lines.append(f"{kind} {point.rsplit(':', 1)[0] if kind == 'register' else point}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    say(f"{len(lines) - 1} points differ of {compared}")


if __name__ == "__main__":
    main()
