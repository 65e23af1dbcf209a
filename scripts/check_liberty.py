#!/usr/bin/env python3
"""Hand-off Liberty check"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNER_ORDER = ["ss", "tt", "ff"]
CORNER_CONDITIONS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
KIT_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
KIT_VTS = ("RVT", "LVT", "SLVT")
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


def constraint_tables(library, cell):
    """Map (pin, related pin, timing type) to its constraint tables by edge, as (index_1, index_2, values)."""
    templates = {group.names[0]: group for group in library.find("lu_table_template")}
    found = {}
    for pin in cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]:
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            if not kind.startswith(("setup", "hold")):
                continue
            tables = {}
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint"):
                    template = templates.get(table.names[0]) if table.names else None
                    axes = [table.attributes.get(name) or (template.attributes.get(name) if template else None)
                            for name in ("index_1", "index_2")]
                    tables[table.kind.split("_")[0]] = (
                        [float(number) for number in axes[0][0].split(",")] if axes[0] else [],
                        [float(number) for number in axes[1][0].split(",")] if axes[1] else [],
                        table_values(table))
            found[(pin.names[0], timing.attributes.get("related_pin", ""), kind)] = tables
    return found


def view_slew_range(library):
    """Return the largest transition on any table axis of a view."""
    largest = 0.0
    for template in library.find("lu_table_template"):
        for variable, index in (("variable_1", "index_1"), ("variable_2", "index_2")):
            if template.attributes.get(variable, "").endswith("transition") and template.attributes.get(index):
                largest = max(largest, *(float(number) for number in template.attributes[index][0].split(",")))
    return largest


class Table:
    """A constraint table on constrained and related pin transitions."""

    def __init__(self, constrained, related, values):
        if len(values) != len(constrained) * len(related) or len(constrained) < 2 or len(related) < 2:
            raise ValueError(f"{len(values)} values on a {len(constrained)} by {len(related)} table")
        self.constrained = constrained
        self.related = related
        self.values = [values[row * len(related):(row + 1) * len(related)] for row in range(len(constrained))]

    def at(self, constrained, related):
        """Interpolate, or extrapolate past the ends as the timer does."""
        def segment(axis, value):
            low = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
            return low, (value - axis[low]) / (axis[low + 1] - axis[low])

        row, across = segment(self.constrained, constrained)
        column, down = segment(self.related, related)
        corners = [[self.values[row + i][column + j] for j in (0, 1)] for i in (0, 1)]
        top = corners[0][0] + (corners[0][1] - corners[0][0]) * down
        bottom = corners[1][0] + (corners[1][1] - corners[1][0]) * down
        return top + (bottom - top) * across


def kit_table(library, table):
    """Read one constraint table of a kit cell, with its axes ordered constrained, related."""
    templates = {group.names[0]: group for group in library.find("lu_table_template")}
    template = templates.get(table.names[0]) if table.names else None
    if template is None:
        raise ValueError(f"no template {table.names}")
    variables = [template.attributes.get("variable_1"), template.attributes.get("variable_2")]
    axes = [table.attributes.get(name) or template.attributes.get(name) for name in ("index_1", "index_2")]
    if None in axes or sorted(variables) != ["constrained_pin_transition", "related_pin_transition"]:
        raise ValueError(f"template {table.names[0]} has variables {variables}")
    axes = [[float(number) for number in axis[0].split(",")] for axis in axes]
    values = table_values(table)
    if variables[0] == "constrained_pin_transition":
        return Table(axes[0], axes[1], values)
    transposed = [values[row * len(axes[1]) + column] for column in range(len(axes[1])) for row in range(len(axes[0]))]
    return Table(axes[1], axes[0], transposed)


class ScanFlop:
    """The data pin checks of a scan flop: the unconditional tables and those that scan enable turns off."""

    def __init__(self, library, cell):
        self.name = cell.names[0]
        self.clock = None
        self.checks = {}
        data = [pin for pin in cell.find("pin") if pin.names[0] == "D"][0]
        for timing in data.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            if not kind.startswith(("setup", "hold")):
                continue
            related = timing.attributes.get("related_pin", "")
            if self.clock not in (None, related):
                raise ValueError(f"{self.name}: D is checked against {self.clock} and {related}")
            self.clock = related
            condition = timing.attributes.get("when")
            if condition is not None and "!SE" not in re.sub(r"[()\s]", "", condition).split("*"):
                raise ValueError(f"{self.name}: D {kind} under '{condition}', which scan enable does not turn off")
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint"):
                    entry = self.checks.setdefault((kind.split("_")[0], table.kind.split("_")[0]), [None, []])
                    if condition is None:
                        if entry[0] is not None:
                            raise ValueError(f"{self.name}: two unconditional D {kind} {table.kind} tables")
                        entry[0] = kit_table(library, table)
                    else:
                        entry[1].append(kit_table(library, table))
        for check in ("hold", "setup"):
            for edge in ("rise", "fall"):
                unconditional, conditioned = self.checks.get((check, edge), [None, []])
                if unconditional is None or not conditioned:
                    raise ValueError(f"{self.name}: D {check} {edge} lacks an unconditional or a !SE table")

    def bound(self, check, data_slews, clock_slews):
        """Largest difference between the unconditional and a !SE table, at the table points around the slews.

        Without slews the whole table is taken. Interpolation inside the points cannot go past their values.
        """
        def around(axis, slews):
            if slews is None:
                return list(axis)
            low, high = slews
            start = max([point for point in axis if point <= low], default=low)
            end = min([point for point in axis if point >= high], default=high)
            return [start] + [point for point in axis if start < point < end] + [end]

        largest = 0.0
        for edge in ("rise", "fall"):
            unconditional, conditioned = self.checks[(check, edge)]
            for table in conditioned:
                for data in sorted(set(around(unconditional.constrained, data_slews)
                                       + around(table.constrained, data_slews))):
                    for clock in sorted(set(around(unconditional.related, clock_slews)
                                            + around(table.related, clock_slews))):
                        largest = max(largest, abs(unconditional.at(data, clock) - table.at(data, clock)))
        return largest


def kit_libraries(folder, corner):
    """Return the kit's libraries of a corner, the newest of each group and threshold voltage."""
    found = {}
    for vt in KIT_VTS:
        for group in KIT_GROUPS:
            matches = sorted(Path(folder).glob(f"asap7sc7p5t_{group}_{vt}_{corner.upper()}_nldm_*"))
            found[(group, vt)] = matches[-1] if matches else None
    return found


def scan_flops(libraries):
    """Read the scan flops of the sequential libraries: cells with D, SE and SI and a flop."""
    flops = {}
    for (group, vt), path in libraries.items():
        if group != "SEQ":
            continue
        library = parse_liberty(path)
        for cell in library.find("cell"):
            names = {pin.names[0] for pin in cell.find("pin")}
            if {"D", "SE", "SI"} <= names and cell.find("ff"):
                flops[cell.names[0]] = ScanFlop(library, cell)
    return flops


ENDPOINT_SCRIPT = r"""
set ports {%(ports)s}
set flops {%(flops)s}
foreach {label transition} {low 0 high %(high)s} {
  set_input_transition $transition [all_inputs]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $ports} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        puts "endpoint\t$label\t$name\t[get_full_name $pin]\tport\t"
        continue
      }
      set master [get_property [get_property $cell liberty_cell] name]
      set lib_pin [get_property $pin lib_pin_name]
      puts "endpoint\t$label\t$name\t[get_full_name $pin]\t$master\t$lib_pin"
      if {![dict exists $flops $master] || $lib_pin ne "D"} {
        continue
      }
      set clock_pin [dict get $flops $master]
      foreach other [get_pins -of_objects $cell] {
        if {[get_property $other lib_pin_name] in [list D $clock_pin]} {
          set slews {}
          foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
            lappend slews [get_property $other $property]
          }
          puts "slew\t$label\t[get_full_name $pin]\t[get_property $other lib_pin_name]\t[join $slews ,]"
        }
      }
    }
  }
}
puts "endpoints done"
"""


def find_endpoints(level, netlist, spef, libraries, ports, flops, high):
    """Time the level without constraints and return the endpoints of each port and the slews at scan flops.

    Every input is driven at 0 ps and at the views' largest transition, the ends of what an arc can see.
    """
    script = "suppress_msg 1212 198\n" + "".join(f"read_liberty {{{library}}}\n" for library in libraries)
    script += f"read_verilog {{{netlist}}}\nlink_design {level}\nread_spef {{{spef}}}\n"
    script += ENDPOINT_SCRIPT % {"ports": " ".join(f"{{{port}}}" for port in sorted(ports)),
                                 "flops": " ".join(f"{name} {flop.clock}" for name, flop in sorted(flops.items())),
                                 "high": f"{high:g}"}
    session = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "/dev/stdin"], input=script,
                             capture_output=True, text=True)
    output = session.stdout + session.stderr
    errors = [line for line in output.splitlines() if re.search(r"Error|Warning", line)]
    if session.returncode or errors or "endpoints done" not in output:
        raise RuntimeError((errors or output.strip().splitlines() or ["no output"])[-1])
    endpoints = {}
    slews = {}
    for line in session.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "endpoint" and fields[1] == "low":
            endpoints.setdefault(fields[2], []).append((fields[3], fields[4], fields[5]))
        elif fields[0] == "slew":
            values = [float(value) for value in fields[4].split(",") if value not in ("", "NaN")]
            if len(values) == 4 and max(values) > 0:
                slews.setdefault((fields[2], fields[3]), []).extend(values)
    return endpoints, {key: (min(values), max(values)) for key, values in slews.items()}


def table_difference(first, second):
    """Largest difference between two arcs' tables, entry by entry, or None where their slews differ."""
    largest = 0.0
    if set(first) != set(second) or not first:
        return None
    for edge, (index_1, index_2, values) in first.items():
        other_1, other_2, other_values = second[edge]
        if (len(index_1) != len(other_1) or len(index_2) != len(other_2) or len(values) != len(other_values)
                or any(abs(a - b) > 0.01 for a, b in zip(index_1 + index_2, other_1 + other_2))):
            return None
        largest = max([largest] + [abs(a - b) for a, b in zip(values, other_values)])
    return largest


def scan_rule(options, corner, rc_corners, exempt, func, shift, tables, slew_ranges, fail, progress):
    """Return the measured difference and the bound of every func and shift arc of a port that ends at a scan D."""
    name = corner.upper()
    constrained = {key for key in set(func) & set(shift)
                   if key[2].startswith(("setup", "hold")) and key[0] not in exempt}
    ports = {pin for pin, _, _ in constrained}

    # Read the kit's scan flops at the corner
    libraries = kit_libraries(options.kit, corner)
    missing = [f"{group} {vt}" for (group, vt), path in libraries.items() if path is None]
    if missing:
        fail(f"{name}: no kit Liberty for {', '.join(missing)} in {options.kit}, so no arc can be classified")
        return {}
    try:
        flops = scan_flops(libraries)
    except (ValueError, IndexError, KeyError) as error:
        fail(f"{name}: the kit's scan flop checks do not read: {error}")
        return {}
    if not flops:
        fail(f"{name}: no scan flop in the kit's sequential libraries")
        return {}
    progress(f"{name}: {len(flops)} scan flops in the kit, D checked under !SE and without a condition")

    # Find the endpoints of each port and the slews at its scan flops
    spef = Path(options.views) / f"{options.level}_{rc_corners.get(corner, '')}.spef"
    macro_libs = [Path(library.replace("%corner%", corner)) for library in options.macro_libs.split()]
    for path in [spef] + macro_libs:
        if not path.is_file():
            fail(f"{name}: {path} is missing, so no arc can be classified")
            return {}
    high = max(slew_ranges[("func", corner)], slew_ranges[("shift", corner)])
    progress(f"{name}: timing {options.level} with {spef.name} for the endpoints of {len(ports)} ports, "
             f"inputs at 0 and {high:g} ps")
    try:
        endpoints, slews = find_endpoints(options.level, options.netlist, spef,
                                          [str(path) for path in libraries.values()] + [str(path) for path in macro_libs],
                                          ports, flops, high)
    except RuntimeError as error:
        fail(f"{name}: the endpoints of the ports were not found: {error}")
        return {}
    for port in sorted(ports - set(endpoints)):
        fail(f"{name}: {port} reaches no endpoint, so its arcs cannot be classified")

    # Bound each arc of a port with scan flop D pins
    found = {}
    for key in sorted(constrained):
        pin, related, kind = key
        scan_pins = [(endpoint, master) for endpoint, master, lib_pin in endpoints.get(pin, [])
                     if master in flops and lib_pin == "D"]
        if not scan_pins:
            continue
        measured = table_difference(tables[("func", corner)][key], tables[("shift", corner)][key])
        if measured is None:
            fail(f"{name}: {pin} {kind} from {related} has tables on other slews in func and shift")
            continue
        bound = -1.0
        for endpoint, master in scan_pins:
            flop = flops[master]
            data_slews = slews.get((endpoint, "D"))
            clock_slews = slews.get((endpoint, flop.clock))
            value = flop.bound(kind.split("_")[0], data_slews, clock_slews)
            if value > bound:
                bound = value
                if data_slews and clock_slews:
                    where = (f"D {data_slews[0]:.1f} to {data_slews[1]:.1f} ps and {flop.clock} {clock_slews[0]:.1f} "
                             f"to {clock_slews[1]:.1f} ps, table points around them")
                else:
                    where = "slews unknown, whole table"
                worst = f"{endpoint} ({master}, {where})"
        found[key] = (measured, bound)
        count = f", largest of {len(scan_pins)} scan flops" if len(scan_pins) > 1 else ""
        progress(f"{name}: {pin} {kind} from {related} moves {measured:.2f} ps, bound {bound:.2f} ps at {worst}{count}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="folder of LEVEL_MODE_CORNER.lib")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--modes", default="func:ss,tt,ff shift:ss,ff")
    parser.add_argument("--clocks", default="clk", help="clock pins, whose own arcs each mode may move")
    parser.add_argument("--resets", default="", help="reset pins that shift mode takes past their synchronizers")
    parser.add_argument("--constants", default="", help="pins that every mode holds by case analysis")
    parser.add_argument("--func-constants", default="",
                        help="pins that func holds by case analysis and shift times, such as scan_en")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps that a mode may move an arc")
    parser.add_argument("--estimate", action="store_true", help="the views must carry the estimate mark")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"),
                        help="folder of the kit's Liberty files")
    parser.add_argument("--parasitics", default="ss:max tt:nominal ff:min",
                        help="RC corner of each corner, as the suffix of LEVEL_RC.spef in the views folder")
    parser.add_argument("--macro-libs", default="", help="macro Liberty files, with %%corner%% for the corner")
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
    tables = {}
    slew_ranges = {}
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
            tables[(mode, corner)] = constraint_tables(library, cells[0])
            slew_ranges[(mode, corner)] = view_slew_range(library)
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
    constants = set(options.constants.split())
    func_constants = set(options.func_constants.split())
    for (mode, corner), found in views.items():
        mode_constants = constants | func_constants if mode == "func" else constants
        held = sorted({pin for pin, related, _ in found if pin in mode_constants or related in mode_constants})
        if held:
            fail(f"{options.level}_{mode}_{corner}: {', '.join(held)} held by case analysis but timed")

    # Check the modes at each shared corner
    # Shift mode differs from func by its constants and its clock period, which gives no arc of its own. Its
    # scan_mode takes the resets past their synchronizers, so it may add arcs from the reset pins and move the
    # arcs of the pins that those reach. The clock pins' own arcs (period, pulse width, insertion) may move with
    # the clock gates that scan_en opens. The pins that only func holds get arcs in shift. Every other arc keeps
    # its value.
    # The setup and hold arcs of a port that ends at the D pin of a scan flop have a bound of their own in place of
    # the tolerance. The kit checks D under !SE and without a condition, with different tables, and only func holds
    # scan_en at 0, which selects between them. Such an arc may move by the largest difference between those tables
    # at the slews that the flop sees.
    resets = set(options.resets.split())
    clocks = set(options.clocks.split())
    rc_corners = dict(item.split(":") for item in options.parasitics.split())
    for corner in CORNER_ORDER:
        if ("func", corner) not in views or ("shift", corner) not in views:
            continue
        func, shift = views[("func", corner)], views[("shift", corner)]
        for key in sorted(set(func) - set(shift)):
            fail(f"{corner.upper()}: {key[0]} {key[2]} from {key[1] or key[0]} is in func only")
        added = sorted(set(shift) - set(func))
        for key in added:
            if key[0] not in resets and key[1] not in resets and key[0] not in func_constants:
                fail(f"{corner.upper()}: {key[0]} {key[2]} from {key[1] or key[0]} is in shift only")
        unexplained = len(failures)
        exempt = clocks | resets | {pin for pin, related, _ in added if related in resets}
        scan_arcs = scan_rule(options, corner, rc_corners, exempt, func, shift, tables, slew_ranges, fail, progress)
        for key, (measured, bound) in sorted(scan_arcs.items()):
            if measured > bound:
                fail(f"{corner.upper()}: {key[0]} {key[2]} from {key[1]} moves {measured:.2f} ps between func and "
                     f"shift, over the {bound:.2f} ps that its scan flops allow")
        moved = [key for key in sorted(set(func) & set(shift))
                 if key not in scan_arcs and abs(func[key] - shift[key]) > options.tolerance]
        for key in moved:
            if key[0] not in exempt:
                fail(f"{corner.upper()}: {key[0]} {key[2]} from {key[1]} is {func[key]:.2f} ps in func "
                     f"and {shift[key]:.2f} in shift")
        progress(f"{corner.upper()}: {len(set(func) & set(shift))} arcs in both modes, {len(scan_arcs)} of them at "
                 f"scan flops, {len(moved)} others moved by more than {options.tolerance} ps and {len(added)} added "
                 f"in shift" + (", all at the resets, the pins that they reach or the clocks"
                                if len(failures) == unexplained else ""))

    if failures:
        print(f"check_liberty: FAIL ({options.level}, {len(failures)} problems)")
        return 1
    print(f"check_liberty: PASS ({options.level}, {len(views)} views)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
