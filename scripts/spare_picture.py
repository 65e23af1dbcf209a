#!/usr/bin/env python3
# Picture of a level with its spare cells marked
# With --used and --report (a metal-only ECO), the spares that the ECO used are drawn larger in
# green and the wires of the nets that it added or rerouted in orange, from the DEF's routing.

import argparse
import re
import subprocess
import sys


def fail(message):
    print(f"spare_picture: FAIL {message}", flush=True)
    sys.exit(1)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def eco_wires(text, report, scale):
    """Segments of the routed wires of the nets that the ECO's report names."""
    with open(report) as handle:
        figures = handle.read()
    names = set()
    for label in ("nets added", "base nets rerouted"):
        found = re.search(rf"^{label}: (\d+)(?: \(([^)]*)\))?$", figures, re.M)
        if not found:
            fail(f"{report} has no '{label}' line")
        listed = found.group(2).split() if found.group(2) else []
        if len(listed) != int(found.group(1)):
            fail(f"{report}: '{label}' counts {found.group(1)} nets but names {len(listed)}")
        names.update(listed)
    if not names:
        fail(f"{report} names no net")
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        fail("the layout has no NETS section")
    segments, seen = [], set()
    for block in re.split(r"\n\s*- ", "\n" + nets.group(1)):
        name = block.split(None, 1)[0] if block.strip() else ""
        if name.replace("\\", "") not in names and name not in names:
            continue
        seen.add(name.replace("\\", ""))
        for path in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            last = None
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", path):
                x = last[0] if x == "*" else int(x) / scale
                y = last[1] if y == "*" else int(y) / scale
                if last is not None and (x, y) != last:
                    segments.append((last, (x, y)))
                last = (x, y)
    missing = sorted(names - seen)
    if missing:
        fail(f"nets of the report not in the layout: {' '.join(missing[:5])}")
    if not segments:
        fail("the ECO's nets have no routed wire")
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--size", type=int, default=800)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="the ECO's list of used spares, one instance name first on each line")
    parser.add_argument("--report", help="the ECO's figures, whose 'nets added' and 'base nets rerouted' lines name its nets")
    options = parser.parse_args()
    if bool(options.used) != bool(options.report):
        fail("--used and --report go together")

    with open(options.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and components):
        fail(f"{options.def_file} lacks UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    outline = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    pixels = options.size / max(width, height)
    sizes = macro_sizes(options.lef)

    # Map a point of the layout to the picture, with y upward
    def point(x, y):
        return f"{x * pixels:.1f},{(height - y) * pixels:.1f}"

    draw = ["fill none", "stroke black", "stroke-width 1",
            "polygon " + " ".join(point(x, y) for x, y in outline)]
    cells = []
    spares = []
    for name, master, x, y in re.findall(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         components.group(1)):
        x = int(x) / scale
        y = int(y) / scale
        if master in sizes:
            macro_width, macro_height = sizes[master]
            draw += ["fill #d8d8d8", "stroke #909090",
                     f"rectangle {point(x, y + macro_height)} {point(x + macro_width, y)}"]
        elif name.startswith("spare_"):
            spares.append((x, y))
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            cells.append((x, y))
    if not spares:
        fail(f"{options.def_file} has no spare cells")
    used_names, used, wires = set(), [], []
    if options.used:
        with open(options.used) as handle:
            used_names = {line.split()[0] for line in handle if line.strip()}
        if not used_names:
            fail(f"{options.used} names no spare")
        places = {name: (int(x) / scale, int(y) / scale) for name, x, y in
                  re.findall(r"- (\S+) \S+(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             components.group(1))}
        missing = sorted(used_names - set(places))
        if missing:
            fail(f"used spares not in the layout: {' '.join(missing[:5])}")
        used = [places[name] for name in sorted(used_names)]
        wires = eco_wires(text, options.report, scale)
    draw += ["stroke none", "fill #7090b0"] + [f"point {point(x, y)}" for x, y in cells]
    draw += ["fill red", "stroke red"]
    radius = max(2.0, 1.5 * pixels)
    for x, y in spares:
        centre = point(x, y)
        cx, cy = (float(value) for value in centre.split(","))
        draw.append(f"circle {centre} {cx + radius:.1f},{cy:.1f}")
    if used:
        draw += ["fill none", "stroke #ff9000", "stroke-width 2"]
        draw += [f"line {point(*a)} {point(*b)}" for a, b in wires]
        draw += ["fill #00b000", "stroke #006000", "stroke-width 1"]
        radius = max(4.0, 3 * pixels)
        for x, y in used:
            cx, cy = (float(value) for value in point(x, y).split(","))
            draw.append(f"circle {cx:.1f},{cy:.1f} {cx + radius:.1f},{cy:.1f}")
    mvg = options.out + ".mvg"
    box = f"{int(width * pixels) + 2} {int(height * pixels) + 2}"
    head = [f"viewbox 0 0 {box}", "fill white", f"rectangle 0,0 {box.replace(' ', ',')}"]
    with open(mvg, "w") as handle:
        handle.write("\n".join(head + draw) + "\n")
    subprocess.run(["convert", f"mvg:{mvg}", "-colors", "64", f"PNG8:{options.out}"], check=True)
    extra = f", {len(used)} used and {len(wires)} wire segments of the ECO's nets" if used else ""
    print(f"spare_picture: wrote {options.out} with {len(spares)} spare cells marked over {len(cells)} cells{extra}")


if __name__ == "__main__":
    main()
