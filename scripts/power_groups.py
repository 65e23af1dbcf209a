#!/usr/bin/env python3
"""Power of a routed level by cell group."""

import argparse
import json
import re
import sys

TOLERANCE_MW = 0.01

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SRAM = re.compile(r"^fakeram_")
TILE = "xte_tile"

OWN_GROUPS = [
    "clock tree",
    "clock gates",
    "registers",
    "logic",
    "hold buffers",
    "design-rule buffers",
    "scan_en buffers",
    "port buffers",
    "timing-repair buffers",
    "ECO cells",
    "spare cells",
    "taps, fill and decap",
]
MACRO_GROUPS = ["SRAMs", "tiles"]
HOLD_GROUPS = ["input ports", "SRAM data pins", "scan inputs (SI)", "other paths"]
COMPONENTS = ["internal", "switching", "leakage", "total"]


class Failure(Exception):
    pass


def counted(number, noun):
    return f"{number:,} {noun}" + ("" if number == 1 else "s")


def group_of(cell_class, master):
    if cell_class == "clock tree":
        return "clock gates" if CLOCK_GATE.match(master) else "clock tree"
    if cell_class in ("RTL fanout copies", "resized cells", "everything else"):
        if REGISTER.match(master):
            return "registers"
        if cell_class == "RTL fanout copies":
            raise Failure(f"fanout copy of master {master} is not a register")
        return "logic"
    fixed = {
        "tie cells": "logic",
        "gates rebuilt by repair": "logic",
        "hold buffers": "hold buffers",
        "design-rule buffers": "design-rule buffers",
        "scan_en tree": "scan_en buffers",
        "port buffers": "port buffers",
        "timing-repair buffers": "timing-repair buffers",
        "ECO cells": "ECO cells",
        "spare cells": "spare cells",
    }
    if cell_class not in fixed:
        raise Failure(f"class '{cell_class}' maps to no group")
    return fixed[cell_class]


def open_text(path, what):
    try:
        return open(path)
    except OSError as error:
        raise Failure(f"{what} {path} not found: {error.strerror}")


def read_power(path):
    rows = {}
    with open_text(path, "power table") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], [value * 1e3 for value in watts])
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_cells(path):
    cells = {}
    with open_text(path, "class file") as listing:
        for number, line in enumerate(listing, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 3:
                fields.append("")
            if len(fields) != 4 or not all(fields[:3]) or (fields[3] != "") != (fields[2] == "hold buffers"):
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            if fields[3] and fields[3] not in HOLD_GROUPS:
                raise Failure(f"{path}:{number}: unknown hold group '{fields[3]}'")
            if fields[0] in cells:
                raise Failure(f"{path}:{number}: cell {fields[0]} listed twice")
            cells[fields[0]] = fields[1:]
    if not cells:
        raise Failure(f"{path}: no cells")
    return cells


def table_totals(path):
    rows = read_power(path)
    return [sum(watts[index] for _, watts in rows.values()) for index in range(4)]


def empty():
    return {"cells": 0, "mw": [0.0] * 4}


def add(line, watts, cells=1):
    line["cells"] += cells
    line["mw"] = [old + new for old, new in zip(line["mw"], watts)]


def summed(lines):
    result = empty()
    for line in lines:
        add(result, line["mw"], line["cells"])
    return result


def main():
    parser = argparse.ArgumentParser(description="Power of a routed level by cell group")
    parser.add_argument("--power", required=True, help="per-instance power table (instances.tsv)")
    parser.add_argument("--cells", required=True, help="per-cell classes of the cell class count")
    parser.add_argument("--level", required=True)
    parser.add_argument("--tile-power", help="the tile's own power table, counted for each tile instance")
    parser.add_argument("--report", help="sign-off report.json whose power figures the sums must match")
    parser.add_argument("--output", help="report to write")
    args = parser.parse_args()

    # Read the inputs
    power = read_power(args.power)
    cells = read_cells(args.cells)
    print(f"power groups: read {len(power):,} instances from {args.power}")
    print(f"power groups: read {len(cells):,} classed cells from {args.cells}")

    # Sum each instance into its group
    lines = {group: empty() for group in OWN_GROUPS + MACRO_GROUPS}
    hold = {group: empty() for group in HOLD_GROUPS}
    unclassed = []
    for instance, (master, watts) in power.items():
        if instance in cells:
            classed_master, cell_class, hold_group = cells[instance]
            if classed_master != master:
                raise Failure(f"{instance} is {master} in the power table but {classed_master} in the class file")
            add(lines[group_of(cell_class, master)], watts)
            if hold_group:
                add(hold[hold_group], watts)
        elif SRAM.match(master):
            add(lines["SRAMs"], watts)
        elif master == TILE:
            add(lines["tiles"], watts)
        elif PHYSICAL.match(master):
            add(lines["taps, fill and decap"], watts)
        else:
            unclassed.append(f"{instance} ({master})")
    if unclassed:
        raise Failure(f"{counted(len(unclassed), 'instance')} of the power table without a class, such as {unclassed[0]}")
    missing = [instance for instance in cells if instance not in power]
    if missing:
        raise Failure(f"{counted(len(missing), 'classed cell')} missing from the power table, such as {missing[0]}")

    # Check the groups against the table
    table = [sum(watts[index] for _, watts in power.values()) for index in range(4)]
    groups = summed(lines.values())["mw"]
    for name, want, got in zip(COMPONENTS, table, groups):
        if abs(want - got) > TOLERANCE_MW:
            raise Failure(f"the groups hold {got:.4f} mW of {name} power, the table {want:.4f} mW")
    parts = sum(table[:3])
    if abs(parts - table[3]) > TOLERANCE_MW:
        raise Failure(f"the table's internal, switching and leakage sum to {parts:.4f} mW, its total to {table[3]:.4f} mW")
    print(f"power groups: the groups sum to the table's {table[3]:.4f} mW")

    # Count each tile at its own table's power
    # The top's table lists the tiles as macros without power, so a tile's power comes from its own run.
    notes = []
    level_total = list(table)
    if args.tile_power:
        tiles = lines["tiles"]
        if any(abs(value) > 0 for value in tiles["mw"]):
            raise Failure(f"the tiles already carry {tiles['mw'][3]:.4f} mW in {args.power}")
        tile = table_totals(args.tile_power)
        tiles["mw"] = [value * tiles["cells"] for value in tile]
        level_total = [old + new for old, new in zip(level_total, tiles["mw"])]
        notes.append(f"Each of the {tiles['cells']} tiles counts with the {tile[3]:.3f} mW of {args.tile_power}.")
    elif lines["tiles"]["cells"]:
        notes.append("The tiles count with the power that the table gives them.")

    # Compare with the sign-off figures
    if args.report:
        with open_text(args.report, "sign-off report") as report_file:
            try:
                figures = json.load(report_file)["figures"]
                signed = [float(figures[f"{name}_power_mw"]) for name in COMPONENTS[:3]] + [float(figures["power_mw"])]
            except (ValueError, KeyError, TypeError) as error:
                raise Failure(f"{args.report}: no power figures ({error!r})")
        for name, want, got in zip(COMPONENTS, signed, table[:3] + [level_total[3]]):
            if abs(want - got) > TOLERANCE_MW:
                raise Failure(f"{name} power is {got:.4f} mW here but {want:.4f} mW in {args.report}")
        print(f"power groups: the level's {level_total[3]:.4f} mW matches {args.report}")

    # Power table by group
    own = summed(lines[group] for group in OWN_GROUPS)
    width = 28
    heading = f"{'group':<{width}} {'cells':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}"

    def row(label, line, whole):
        values = " ".join(f"{value:9.4f}" for value in line["mw"])
        share = 100.0 * line["mw"][3] / whole if whole else 0.0
        return f"{label:<{width}} {line['cells']:>9,} {values} {share:5.1f}%"

    out = [f"Power of {args.level} by group in mW, from {args.power}", "", heading]
    out += [row(group, lines[group], level_total[3]) for group in OWN_GROUPS]
    out.append(row("own cells", own, level_total[3]))
    if lines["SRAMs"]["cells"] or lines["tiles"]["cells"]:
        out += [row(group, lines[group], level_total[3]) for group in MACRO_GROUPS]
    out.append(row("level total", summed(lines.values()), level_total[3]))
    if notes:
        out += [""] + notes

    # Hold buffers by the path that they pad
    out += ["", "Hold buffers by the path that they pad, share of the hold buffers' power", heading]
    out += [row(group, hold[group], lines["hold buffers"]["mw"][3]) for group in HOLD_GROUPS]
    if summed(hold.values())["cells"] != lines["hold buffers"]["cells"]:
        raise Failure("the class file gives no pad group for some hold buffers")

    # Write the report
    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as report_file:
            report_file.write(text)
        print(f"power groups: wrote {args.output}")
    print(f"power groups: PASS ({args.level}, {level_total[3]:.3f} mW in {len(OWN_GROUPS) + len(MACRO_GROUPS)} groups)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL: {failure}")
        print("power groups: FAIL")
        sys.exit(1)
