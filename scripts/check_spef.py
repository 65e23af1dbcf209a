#!/usr/bin/env python3
"""Hand-off parasitics check"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# Drivers that the routed netlists leave without wires (unused adder carry outputs and tie cells)
UNANNOTATED_LIMIT = 200


def read_spef(path):
    """Return the design name and, for each net, its total capacitance and summed resistance."""
    design = None
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*"):
                fields = line.split()
                section = fields[0]
                if section == "*DESIGN":
                    design = fields[1].strip('"')
                elif section == "*D_NET":
                    net = fields[1]
                    nets[net] = [float(fields[2]), 0.0]
            elif section == "*RES":
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3])
    return design, nets


def annotation(level, netlist, spef, corner, macro_libs):
    """Read the netlist and one SPEF in the timer and return its count of drivers without parasitics."""
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    libraries = [sorted(platform.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*"))[-1]
                 for vt in ("RVT", "LVT", "SLVT") for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")]
    libraries += [Path(library) for library in macro_libs]
    script = "suppress_msg 1212 198\n" + "".join(f"read_liberty {{{library}}}\n" for library in libraries)
    script += (f"read_verilog {{{netlist}}}\nlink_design {level}\nread_spef {{{spef}}}\n"
               "report_parasitic_annotation -report_unannotated\n")
    session = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "/dev/stdin"], input=script,
                             capture_output=True, text=True)
    output = session.stdout + session.stderr
    found = re.search(r"Found (\d+) unannotated drivers", output)
    partial = re.search(r"Found (\d+) partially unannotated drivers", output)
    errors = [line for line in output.splitlines() if re.search(r"Error|Warning", line)]
    if session.returncode or not found or not partial or errors:
        return None, (errors or output.strip().splitlines() or ["no output"])[-1]

    # Set aside the open outputs of spare gates, which have no net until an ECO uses them
    spares = len(re.findall(r"^\s*(?:\S+/)?spare_\d+_[a-z0-9]+_\d+/Y$", output, re.M))
    unannotated = int(found.group(1)) - spares
    if unannotated < 0:
        return None, f"{spares} spare outputs among {found.group(1)} unannotated drivers"
    print(f"check_spef: {spef}: {spares} open outputs of spare gates set aside", flush=True)
    return unannotated + int(partial.group(1)), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--nominal", required=True, help="the extraction that the corners were scaled from")
    parser.add_argument("--max", required=True)
    parser.add_argument("--min", required=True)
    parser.add_argument("--rc-max", required=True, help="resistance and capacitance factors of maximum RC")
    parser.add_argument("--rc-min", required=True, help="resistance and capacitance factors of minimum RC")
    parser.add_argument("--macro-libs", default="", help="macro Liberty files, with %%corner%% for the corner")
    options = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"check_spef: FAIL: {message}", flush=True)

    def progress(message):
        print(f"check_spef: {message}", flush=True)

    progress(f"reading {options.nominal}")
    nominal_design, nominal = read_spef(options.nominal)
    if nominal_design != options.level:
        fail(f"{options.nominal} is of {nominal_design}, not {options.level}")

    corners = {"max": (options.max, options.rc_max, "SS"), "min": (options.min, options.rc_min, "FF")}
    totals = {"nominal": (sum(net[0] for net in nominal.values()), sum(net[1] for net in nominal.values()))}
    for name, (path, factors, corner) in corners.items():
        resistance_factor, capacitance_factor = (float(value) for value in factors.split())
        progress(f"reading {path}")
        design, nets = read_spef(path)
        if design != options.level:
            fail(f"{path} is of {design}, not {options.level}")
        if set(nets) != set(nominal):
            fail(f"{path} has {len(nets)} nets, the nominal extraction {len(nominal)}")
            continue

        # Check every net against the nominal extraction
        # The SPEF holds six significant digits, so a net's values may move by a few parts in a million.
        off = [net for net, (capacitance, resistance) in nets.items()
               if abs(capacitance - nominal[net][0] * capacitance_factor) > 1e-5 * nominal[net][0] + 1e-12
               or abs(resistance - nominal[net][1] * resistance_factor) > 1e-5 * nominal[net][1] + 1e-6]
        if off:
            fail(f"{path}: {len(off)} nets are not the nominal extraction scaled by {factors}, such as {off[0]}: "
                 f"{nets[off[0]][0]:.4g} pF and {nets[off[0]][1]:.4g} ohm against {nominal[off[0]][0]:.4g} pF and "
                 f"{nominal[off[0]][1]:.4g} ohm")
        totals[name] = (sum(net[0] for net in nets.values()), sum(net[1] for net in nets.values()))
        progress(f"{name} RC: {len(nets)} nets, {totals[name][0]:.3f} pF and {totals[name][1] / 1e6:.3f} Mohm "
                 f"in all, {len(nets) - len(off)} nets scaled by {factors} from nominal")

        # Read it with the netlist
        macro_libs = [library.replace("%corner%", corner.lower()) for library in options.macro_libs.split()]
        unannotated, problem = annotation(options.level, options.netlist, path, corner, macro_libs)
        if unannotated is None:
            fail(f"{path} does not read with {options.netlist}: {problem}")
        elif unannotated > UNANNOTATED_LIMIT:
            fail(f"{path} leaves {unannotated} drivers of {options.netlist} without parasitics or with only some, "
                 f"more than {UNANNOTATED_LIMIT}")
        else:
            progress(f"{name} RC: read with the netlist, {unannotated} drivers without parasitics or with only some")

    if "max" in totals and "min" in totals and not totals["max"][0] > totals["nominal"][0] > totals["min"][0]:
        fail("capacitance does not fall from maximum to nominal to minimum RC")
    if "max" in totals and "min" in totals and not totals["max"][1] > totals["nominal"][1] > totals["min"][1]:
        fail("resistance does not fall from maximum to nominal to minimum RC")

    if failures:
        print(f"check_spef: FAIL ({options.level}, {len(failures)} problems)")
        return 1
    print(f"check_spef: PASS ({options.level}, maximum and minimum RC)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
