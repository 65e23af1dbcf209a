#!/usr/bin/env python3
"""Reset cut for the X check's self-test"""

import re
import sys

netlist, instance, output = sys.argv[1:4]
with open(netlist) as handle:
    text = handle.read()

# Tie the reset flop's D input high, so that it never passes the reset on
matches = [match.start() for match in re.finditer(r" \\?" + re.escape(instance) + r"\S*\s+\(", text)]
if len(matches) != 1:
    sys.exit(f"cut_reset: FAIL {len(matches)} instances match {instance}")
start = matches[0]
end = text.index(";", start)
statement, count = re.subn(r"\.D\([^)]*\)", ".D(1'b1)", text[start:end])
if count != 1:
    sys.exit(f"cut_reset: FAIL no D input on {instance}")
with open(output, "w") as handle:
    handle.write(text[:start] + statement + text[end:])
print(f"cut_reset: D of {instance} tied high in {output}", flush=True)
