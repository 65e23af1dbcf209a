#!/usr/bin/env python3
"""Move one arc of a Liberty view"""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def block_end(lines, start):
    """Return the index of the line that closes the group opened on line start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError(f"group at line {start + 1} is not closed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True, help="timing type of the arc, such as hold_rising")
    parser.add_argument("--by", type=float, required=True, help="ps added to every value of the arc's tables")
    options = parser.parse_args()

    with open(options.view) as view:
        lines = view.read().split("\n")

    # Find the pin and its timing group of that type
    starts = [index for index, line in enumerate(lines) if line.strip().startswith(f'pin("{options.pin}")')]
    if len(starts) != 1:
        print(f"move_arc: {len(starts)} pins {options.pin} in {options.view}")
        return 1
    end = block_end(lines, starts[0])
    groups = []
    index = starts[0] + 1
    while index < end:
        if lines[index].strip().startswith("timing()"):
            close = block_end(lines, index)
            if any(line.strip() == f"timing_type : {options.type};" for line in lines[index:close]):
                groups.append((index, close))
            index = close
        index += 1
    if len(groups) != 1:
        print(f"move_arc: {len(groups)} {options.type} arcs at {options.pin} in {options.view}")
        return 1

    # Add the offset to every table value of the group
    def move(match):
        return f"{float(match.group()) + options.by:.2f}"

    inside = False
    count = 0
    for index in range(*groups[0]):
        inside = inside or "values(" in lines[index]
        if inside:
            count += sum(len(NUMBER.findall(text)) for text in re.findall(r'"([^"]*)"', lines[index]))
            lines[index] = re.sub(r'"([^"]*)"', lambda quoted: '"' + NUMBER.sub(move, quoted.group(1)) + '"',
                                  lines[index])
            inside = ");" not in lines[index]
    with open(options.output, "w") as output:
        output.write("\n".join(lines))
    print(f"move_arc: moved {count} values of {options.pin} {options.type} by {options.by:.2f} ps into {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
