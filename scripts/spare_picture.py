#!/usr/bin/env python3
# Picture of a level with its spare cells marked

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--size", type=int, default=800)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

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
    for name, master, x, y in re.findall(r"- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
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
    draw += ["stroke none", "fill #7090b0"] + [f"point {point(x, y)}" for x, y in cells]
    draw += ["fill red", "stroke red"]
    radius = max(2.0, 1.5 * pixels)
    for x, y in spares:
        centre = point(x, y)
        cx, cy = (float(value) for value in centre.split(","))
        draw.append(f"circle {centre} {cx + radius:.1f},{cy:.1f}")
    mvg = options.out + ".mvg"
    box = f"{int(width * pixels) + 2} {int(height * pixels) + 2}"
    head = [f"viewbox 0 0 {box}", "fill white", f"rectangle 0,0 {box.replace(' ', ',')}"]
    with open(mvg, "w") as handle:
        handle.write("\n".join(head + draw) + "\n")
    subprocess.run(["convert", f"mvg:{mvg}", "-colors", "64", f"PNG8:{options.out}"], check=True)
    print(f"spare_picture: wrote {options.out} with {len(spares)} spare cells marked over {len(cells)} cells")


if __name__ == "__main__":
    main()
