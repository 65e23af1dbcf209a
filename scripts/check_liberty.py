#!/usr/bin/env python3
"""Hand-off Liberty check"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CORNER_ORDER = ["ss", "tt", "ff"]
CORNER_CONDITIONS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """Read a Liberty file into groups, attributes and complex attributes."""
    tokens = [token for token in TOKEN.findall(Path(path).read_text())
              if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def word():
        nonlocal position
        token = tokens[position]
        position += 1
        return token.strip('"')

    def parse_group(kind, names):
        nonlocal position
        group = Group(kind, names)
        while tokens[position] != "}":
            name = word()
            if tokens[position] == ":":
                position += 1
                value = word()
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = value
                continue
            if tokens[position] != "(":
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after {name}")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                group.groups.append(parse_group(name, arguments))
                position += 1
            else:
                if tokens[position] == ";":
                    position += 1
                group.attributes.setdefault(name, arguments)
        return group

    if word() != "library" or tokens[position] != "(":
        raise ValueError(f"{path}: not a Liberty library")
    position += 1
    name = word()
    position += 2
    return parse_group("library", [name])


def table_values(group):
    values = group.attributes.get("values", [])
    return [float(number) for row in values for number in row.split(",") if number.strip()]


def arcs(cell):
    """Map (pin, related pin, timing type) to the largest value of each of its tables."""
    found = {}
    for pin in cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]:
        for timing in pin.find("timing"):
            key = (pin.names[0], timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""))
            numbers = [value for table in timing.groups for value in table_values(table)]
            if numbers:
                found[key] = max(numbers)
    return found


def pins(cell):
    names = {pin.names[0]: pin.attributes.get("direction") for pin in cell.find("pin")}
    for bus in cell.find("bus"):
        names.update({pin.names[0]: pin.attributes.get("direction") for pin in bus.find("pin")})
    return names


def netlist_ports(path, module):
    """Read the port bits of a module from its Verilog netlist."""
    text = Path(path).read_text()
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        raise ValueError(f"{path}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, high, low, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in (name.strip() for name in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="folder of LEVEL_MODE_CORNER.lib")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--modes", default="func:ss,tt,ff shift:ss,ff")
    parser.add_argument("--clocks", default="clk", help="clock pins, whose own arcs each mode may move")
    parser.add_argument("--resets", default="", help="reset pins that shift mode takes past their synchronizers")
    parser.add_argument("--constants", default="", help="pins that every mode holds by case analysis")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps that a mode may move an arc")
    parser.add_argument("--estimate", action="store_true", help="the views must carry the estimate mark")
    options = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"check_liberty: FAIL: {message}", flush=True)

    def progress(message):
        print(f"check_liberty: {message}", flush=True)

    modes = {mode: corners.split(",") for mode, corners in (item.split(":") for item in options.modes.split())}
    expected_pins = netlist_ports(options.netlist, options.level)
    progress(f"{options.level} has {len(expected_pins)} port bits in {options.netlist}")

    views = {}
    for mode, corners in modes.items():
        for corner in corners:
            name = f"{options.level}_{mode}_{corner}"
            path = Path(options.views) / f"{name}.lib"
            if not path.is_file():
                fail(f"{path} is missing")
                continue

            # Read the view in a fresh timer session
            script = f"read_liberty {{{path}}}\nputs \"cells: [llength [get_lib_cells {name}/*]]\"\n"
            session = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "/dev/stdin"], input=script,
                                     capture_output=True, text=True)
            output = session.stdout + session.stderr
            if session.returncode or re.search(r"Error|Warning", output) or "cells: 1" not in output:
                fail(f"{name} does not read cleanly: {output.strip().splitlines()[-1] if output.strip() else 'no output'}")
                continue

            library = parse_liberty(path)
            cells = library.find("cell")
            if library.names[0] != name or len(cells) != 1 or cells[0].names[0] != options.level:
                fail(f"{name}: library {library.names[0]} holds {[cell.names[0] for cell in cells]}")
                continue
            voltage, temperature = CORNER_CONDITIONS[corner]
            if (abs(float(library.attributes.get("nom_voltage", 0)) - voltage) > 1e-6
                    or abs(float(library.attributes.get("nom_temperature", -99)) - temperature) > 1e-6):
                fail(f"{name}: made at {library.attributes.get('nom_voltage')} V and "
                     f"{library.attributes.get('nom_temperature')} C, not at the {corner.upper()} corner")
            if library.attributes.get("time_unit") != "1ps":
                fail(f"{name}: time unit {library.attributes.get('time_unit')}, not 1ps")
            if options.estimate and "estimate" not in library.attributes.get("comment", ""):
                fail(f"{name}: no estimate mark in the library comment")

            # Compare the pins with the netlist's ports
            found_pins = pins(cells[0])
            missing = sorted(set(expected_pins) - set(found_pins))
            extra = sorted(set(found_pins) - set(expected_pins))
            turned = sorted(pin for pin in set(found_pins) & set(expected_pins)
                            if found_pins[pin] != expected_pins[pin])
            for label, names in (("missing", missing), ("not in the netlist", extra), ("of another direction", turned)):
                if names:
                    fail(f"{name}: {len(names)} pins {label}, such as {', '.join(names[:3])}")
            views[(mode, corner)] = arcs(cells[0])
            counts = {}
            for (_, _, kind) in views[(mode, corner)]:
                counts[kind] = counts.get(kind, 0) + 1
            progress(f"{name}: reads cleanly, {len(found_pins)} pins, arcs "
                     + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))

    # Check the corners within each mode
    # Clock to output, clock insertion and each input's setup-and-hold window grow from FF to SS. A setup arc
    # alone need not, because a slower clock tree can offset a slower data path.
    for mode, corners in modes.items():
        ordered = [corner for corner in CORNER_ORDER if corner in corners and (mode, corner) in views]
        for faster, slower in zip(ordered[1:], ordered):
            fast, slow = views[(mode, faster)], views[(mode, slower)]
            checked = 0
            wrong = []
            for key in sorted(set(fast) | set(slow)):
                if key not in fast or key not in slow:
                    wrong.append(f"{mode}: arc {key} is in only one of {slower.upper()} and {faster.upper()}")
                    continue
                pin, related, kind = key
                if kind in ("rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path",
                            "minimum_period", "combinational"):
                    checked += 1
                    if not slow[key] > fast[key]:
                        wrong.append(f"{mode}: {pin} {kind} from {related or pin} is {slow[key]:.2f} ps at "
                                     f"{slower.upper()} and {fast[key]:.2f} at {faster.upper()}")
                elif kind.startswith("setup"):
                    hold_key = (pin, related, kind.replace("setup", "hold"))
                    if hold_key in slow and hold_key in fast:
                        checked += 1
                        window_slow = slow[key] + slow[hold_key]
                        window_fast = fast[key] + fast[hold_key]
                        if not window_slow > window_fast:
                            wrong.append(f"{mode}: {pin} setup-and-hold window is {window_slow:.2f} ps at "
                                         f"{slower.upper()} and {window_fast:.2f} at {faster.upper()}")
            for message in wrong[:5]:
                fail(message)
            if len(wrong) > 5:
                fail(f"{mode}: {len(wrong) - 5} more arcs are not slower at {slower.upper()} than at {faster.upper()}")
            progress(f"{mode}: {checked - len(wrong)} of {checked} arcs and windows are slower at {slower.upper()} "
                     f"than at {faster.upper()}")

    # Check that the pins held by case analysis have no arcs
    constants = options.constants.split()
    for (mode, corner), found in views.items():
        held = sorted({pin for pin, related, _ in found if pin in constants or related in constants})
        if held:
            fail(f"{options.level}_{mode}_{corner}: {', '.join(held)} held by case analysis but timed")

    # Check the modes at each shared corner
    # Shift mode differs from func by its constants and its clock period, which gives no arc of its own. Its
    # scan_mode takes the resets past their synchronizers, so it may add arcs from the reset pins and move the
    # arcs of the pins that those reach. The clock pins' own arcs (period, pulse width, insertion) may move with
    # the clock gates that scan_en opens. Every other arc keeps its value.
    resets = set(options.resets.split())
    clocks = set(options.clocks.split())
    for corner in CORNER_ORDER:
        if ("func", corner) not in views or ("shift", corner) not in views:
            continue
        func, shift = views[("func", corner)], views[("shift", corner)]
        for key in sorted(set(func) - set(shift)):
            fail(f"{corner.upper()}: {key[0]} {key[2]} from {key[1] or key[0]} is in func only")
        added = sorted(set(shift) - set(func))
        for key in added:
            if key[0] not in resets and key[1] not in resets:
                fail(f"{corner.upper()}: {key[0]} {key[2]} from {key[1] or key[0]} is in shift only")
        unexplained = len(failures)
        reached = resets | {pin for pin, related, _ in added if related in resets}
        moved = [key for key in sorted(set(func) & set(shift)) if abs(func[key] - shift[key]) > options.tolerance]
        for key in moved:
            if key[0] not in reached and key[0] not in clocks:
                fail(f"{corner.upper()}: {key[0]} {key[2]} from {key[1]} is {func[key]:.2f} ps in func "
                     f"and {shift[key]:.2f} in shift")
        progress(f"{corner.upper()}: {len(set(func) & set(shift))} arcs in both modes, {len(moved)} moved by more "
                 f"than {options.tolerance} ps and {len(added)} added in shift"
                 + (", all at the resets, the pins that they reach or the clocks" if len(failures) == unexplained else ""))

    if failures:
        print(f"check_liberty: FAIL ({options.level}, {len(failures)} problems)")
        return 1
    print(f"check_liberty: PASS ({options.level}, {len(views)} views)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
