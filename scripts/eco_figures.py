#!/usr/bin/env python3
"""ECO figures of a patched layout"""

import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7")


def read_def(path):
    """Components as name -> (master, placement), and signal nets as name -> routing text."""
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as channel:
        for line in channel:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                current = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                placement = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                components[fields[1]] = (fields[2], placement.group(2, 3, 4) if placement else None)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                elif current is not None:
                    nets[current].append(stripped)
    return components, {name: "\n".join(line for line in lines if not line.startswith("(")) for name, lines in nets.items()}


def read_timing(path):
    figures = {}
    with open(path) as channel:
        for line in channel:
            match = re.match(r"final timing: (\w+)\s+setup (\S+) ps at SS, hold (\S+) ps at FF", line)
            if match:
                figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not figures:
        raise SystemExit(f"eco_figures: FAIL no timing in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="patched_def", required=True)
    parser.add_argument("--base-timing", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--cones", required=True, help="endpoint report of the patch stage")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"eco_figures: reading {arguments.base_def} and {arguments.patched_def}", flush=True)
    base_cells, base_nets = read_def(arguments.base_def)
    cells, nets = read_def(arguments.patched_def)

    # Compare the cells, fill apart
    logic = {name for name, (master, _) in cells.items() if not FILL.match(master)}
    base_logic = {name for name, (master, _) in base_cells.items() if not FILL.match(master)}
    added = sorted(logic - base_logic)
    removed = sorted(base_logic - logic)
    kept = logic & base_logic
    resized = sorted(name for name in kept if cells[name][0] != base_cells[name][0])
    moved = sorted(name for name in kept if cells[name][1] != base_cells[name][1])
    fill = {name for name in cells if name not in logic}
    base_fill = {name for name in base_cells if name not in base_logic}
    fill_changed = len(fill ^ base_fill) + sum(1 for name in fill & base_fill if cells[name] != base_cells[name])

    # Compare the wires of every net
    rerouted = sorted(name for name in nets if name not in base_nets or nets[name] != base_nets[name])
    deleted_nets = sorted(name for name in base_nets if name not in nets)

    with open(arguments.cones) as channel:
        cone_lines = [line.rstrip() for line in channel if line.startswith(("endpoints", "changed", "layout"))]
    base_timing = read_timing(arguments.base_timing)
    timing = read_timing(arguments.timing)

    lines = ["Functional ECO on the routed top", ""]
    lines += cone_lines + [""]
    lines.append(f"{'figure':<34} {'count':>8}")
    for label, count in [("cells added", len(added)), ("cells removed", len(removed)), ("cells resized", len(resized)),
                         ("cells moved", len(moved)), ("fill cells changed", fill_changed),
                         ("nets rerouted or new", len(rerouted)), ("nets deleted", len(deleted_nets))]:
        lines.append(f"{label:<34} {count:>8}")
    lines += ["", f"{'timing (ps)':<34} {'base':>8} {'patched':>8}"]
    for mode in sorted(base_timing):
        for index, (check, corner) in enumerate([("setup", "SS"), ("hold", "FF")]):
            after = timing[mode][index] if mode in timing else float("nan")
            lines.append(f"{mode + ' ' + check + ' WNS, ' + corner:<34} {base_timing[mode][index]:>8.1f} {after:>8.1f}")
    lines.append("")
    for label, names in [("added", added), ("removed", removed), ("resized", resized), ("moved", moved)]:
        lines += [f"{label} {name}" for name in names]
    lines += [f"rerouted {name}" for name in rerouted]
    lines += [f"deleted net {name}" for name in deleted_nets]
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith(("rerouted ", "deleted net ")):
            print(f"eco_figures: {line}")
    print(f"eco_figures: wrote {arguments.out}")
    if any(timing[mode][index] < 0 for mode in timing for index in (0, 1)):
        print("eco_figures: FAIL the patched layout has negative slack")
        sys.exit(1)


if __name__ == "__main__":
    main()
