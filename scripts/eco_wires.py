#!/usr/bin/env python3
# Wires and cells of a metal-only ECO

import argparse
import re
import sys


def fail(message):
    print(f"eco_wires: FAIL {message}", flush=True)
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    components = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-":
            components[fields[1]] = " ".join(fields[2:])
    nets = {}
    for entry in re.split(r"^\s*- ", section(text, "NETS", path), flags=re.M)[1:]:
        name = entry.split()[0]
        routing = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
        nets[name] = (entry, routing)
    specials = section(text, "SPECIALNETS", path)
    return components, nets, specials


def layers_of(routing):
    layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", routing))
    vias = set(re.findall(r"\)\s+(\S*V\S*|via\S*)\s*(?:\n|$|NEW|\()", routing))
    return layers, {via for via in vias if not via.startswith("(")}


def timing_lines(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="changed_def", required=True)
    parser.add_argument("--base-timing", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    print(f"eco_wires: reading {options.base_def} and {options.changed_def}", flush=True)
    base_components, base_nets, base_specials = read_def(options.base_def)
    components, nets, specials = read_def(options.changed_def)

    # Compare the cells and the supply wires
    cell_changes = sorted(name for name in set(base_components) | set(components)
                          if base_components.get(name) != components.get(name))
    special_same = base_specials == specials

    # Compare the signal nets
    added = sorted(set(nets) - set(base_nets))
    removed = sorted(set(base_nets) - set(nets))
    rerouted = sorted(name for name in set(nets) & set(base_nets) if nets[name][1] != base_nets[name][1])
    reconnected = sorted(name for name in set(nets) & set(base_nets)
                         if nets[name][0].split("+ ROUTED")[0] != base_nets[name][0].split("+ ROUTED")[0])
    metal = set()
    vias = set()
    for name in added + rerouted:
        for routing in (nets[name][1], base_nets[name][1] if name in base_nets else ""):
            found_layers, found_vias = layers_of(routing)
            metal |= found_layers
            vias |= found_vias

    # Read the spares used
    try:
        with open(options.spares) as handle:
            spares = [line.split() for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {options.spares}: {error}")
    if not spares:
        fail(f"{options.spares} lists no spare")

    lines = [f"cells changed: {len(cell_changes)}", f"supply wires unchanged: {'yes' if special_same else 'no'}",
             f"spares used: {len(spares)}"]
    lines += [f"  {name} {master} at ({x}, {y}) for {target}" for name, master, x, y, target in spares]
    lines += [f"nets added: {len(added)} ({' '.join(added)})",
              f"nets removed: {len(removed)}",
              f"base nets with other pins: {len(reconnected)} ({' '.join(reconnected)})",
              f"base nets rerouted: {len(rerouted)} ({' '.join(rerouted)})",
              f"metal layers of the changed wires: {' '.join(sorted(metal))}",
              f"vias of the changed wires: {' '.join(sorted(vias))}",
              "timing of the base:"] + [f"  {line}" for line in timing_lines(options.base_timing)]
    lines += ["timing after the ECO:"] + [f"  {line}" for line in timing_lines(options.timing)]
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if cell_changes or removed or not special_same:
        fail(f"{len(cell_changes)} cells changed, {len(removed)} nets removed, supply wires "
             f"{'unchanged' if special_same else 'changed'}")
    print("eco_wires: PASS, no cell or supply wire changed", flush=True)


if __name__ == "__main__":
    main()
