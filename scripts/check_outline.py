#!/usr/bin/env python3
"""Block outline check"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# The DEF reader draws DIEAREA on this layer, so its shapes are the outline itself
DIE_AREA_LAYER = (235, 0)

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class CheckError(Exception):
    pass


def say(message):
    print(f"check_outline: {message}", flush=True)


def microns(value):
    text = f"{value:.4f}"
    return text[:-1] if text.endswith("0") else text


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def to_grid(value, units_per_micron, where):
    scaled = value * units_per_micron
    rounded = round(scaled)
    if abs(scaled - rounded) > 1e-6:
        raise CheckError(f"{where}: {value} um is off the {1 / units_per_micron} um grid")
    return rounded


# Outline

def read_die_area(path):
    """Return the DIEAREA vertices of a DEF in microns."""
    units = None
    statement = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[0] == "DIEAREA" or statement:
                statement += words
                if ";" in words:
                    break
            if words[0] in ("COMPONENTS", "PINS", "ROW", "TRACKS", "NETS"):
                break
    if not statement or ";" not in statement:
        raise CheckError(f"{path}: no DIEAREA statement before the first ROW, PINS or COMPONENTS")
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS before DIEAREA")
    body = " ".join(statement[1:statement.index(";")])
    pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
    if not pairs or re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "", body).strip():
        raise CheckError(f"{path}: cannot read DIEAREA '{body}'")
    points = [(int(x) / units, int(y) / units) for x, y in pairs]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    if len(points) < 4:
        raise CheckError(f"{path}: DIEAREA has {len(points)} points")
    return points, units


class Outline:
    """The outline on one integer grid, with a zone outside each edge."""

    def __init__(self, points_um, units_per_micron, where):
        self.units = units_per_micron
        points = [db.Point(to_grid(x, units_per_micron, where), to_grid(y, units_per_micron, where))
                  for x, y in points_um]
        self.polygon = db.Polygon(points)
        self.region = db.Region(self.polygon)
        self.box = self.polygon.bbox()
        self.edges = self._edges(points)

    def _edges(self, points):
        count = len(points)
        area = sum(points[i].x * points[(i + 1) % count].y - points[(i + 1) % count].x * points[i].y
                   for i in range(count))
        turn = 1 if area > 0 else -1
        reach = 2 * max(self.box.width(), self.box.height())
        edges = []
        for index in range(count):
            start, end = points[index], points[(index + 1) % count]
            before, after = points[index - 1], points[(index + 2) % count]
            dx, dy = end.x - start.x, end.y - start.y
            if dx and dy:
                raise CheckError(f"outline edge {start} to {end} is not horizontal or vertical")
            if not dx and not dy:
                continue
            length = abs(dx + dy)
            tx, ty = (dx > 0) - (dx < 0), (dy > 0) - (dy < 0)
            nx, ny = ty * turn, -tx * turn

            # Build the zone outside the edge
            # A convex corner extends the zone past the edge's end, so a corner overhang counts
            # on both edges. A concave corner cuts it on the diagonal, so each overhang in a
            # notch counts on the nearer inner edge.
            start_convex = self._convex(before, start, end, turn)
            end_convex = self._convex(start, end, after, turn)
            depth = reach if start_convex or end_convex else min(reach, length // 2)
            if start_convex:
                zone_start = db.Point(start.x - tx * depth, start.y - ty * depth)
                outer_start = db.Point(zone_start.x + nx * depth, zone_start.y + ny * depth)
            else:
                zone_start = start
                outer_start = db.Point(start.x + (tx + nx) * depth, start.y + (ty + ny) * depth)
            if end_convex:
                zone_end = db.Point(end.x + tx * depth, end.y + ty * depth)
                outer_end = db.Point(zone_end.x + nx * depth, zone_end.y + ny * depth)
            else:
                zone_end = end
                outer_end = db.Point(end.x + (nx - tx) * depth, end.y + (ny - ty) * depth)
            zone = db.Region(db.Polygon([zone_start, zone_end, outer_end, outer_start]))

            # Name the edge by its side of the bounding box
            if nx:
                on_box = start.x == (self.box.left if nx < 0 else self.box.right)
                name = ("left" if nx < 0 else "right") if on_box else "notch_vertical"
                position = start.x
            else:
                on_box = start.y == (self.box.bottom if ny < 0 else self.box.top)
                name = ("bottom" if ny < 0 else "top") if on_box else "notch_horizontal"
                position = start.y
            edges.append({"name": name, "normal": (nx, ny), "position": position, "zone": zone})

        # Number repeated names
        for name in {edge["name"] for edge in edges}:
            same = [edge for edge in edges if edge["name"] == name]
            if len(same) > 1:
                for number, edge in enumerate(same, 1):
                    edge["name"] = f"{name}_{number}"
        return edges

    @staticmethod
    def _convex(first, corner, second, turn):
        cross = (corner.x - first.x) * (second.y - corner.y) - (corner.y - first.y) * (second.x - corner.x)
        return cross * turn > 0

    def describe(self):
        parts = []
        for edge in self.edges:
            axis = "x" if edge["normal"][0] else "y"
            parts.append(f"{edge['name']} {axis}={microns(edge['position'] / self.units)}")
        return ", ".join(parts)

    def overhang(self, excess):
        """Return the depth of excess beyond each edge, in grid units."""
        depths = {}
        assigned = db.Region()
        for edge in self.edges:
            part = excess & edge["zone"]
            if part.is_empty():
                continue
            assigned += part
            box = part.bbox()
            nx, ny = edge["normal"]
            if nx:
                depth = box.right - edge["position"] if nx > 0 else edge["position"] - box.left
            else:
                depth = box.top - edge["position"] if ny > 0 else edge["position"] - box.bottom
            depths[edge["name"]] = depth
        rest = excess - assigned
        if not rest.is_empty():
            depths["elsewhere"] = self.distance(rest.bbox())
        return depths

    def distance(self, box):
        return max(self.box.left - box.left, box.right - self.box.right,
                   self.box.bottom - box.bottom, box.top - self.box.top, 0)

    def point_overhang(self, point):
        depths = {}
        for edge in self.edges:
            if not edge["zone"].interacting(db.Region(db.Box(point, point).enlarged(1))).is_empty():
                nx, ny = edge["normal"]
                depth = (point.x - edge["position"]) * nx if nx else (point.y - edge["position"]) * ny
                if depth > 0:
                    depths[edge["name"]] = depth
        return depths or {"elsewhere": self.distance(db.Box(point, point))}


# Report

class Table:
    def __init__(self, source, outline):
        self.source = source
        self.outline = outline
        self.rows = []

    def add(self, layer, shapes, outside, depths, labels=None):
        self.rows.append((layer, shapes, outside, depths, labels))

    def print(self):
        columns = [edge["name"] for edge in self.outline.edges]
        if any("elsewhere" in row[3] for row in self.rows):
            columns.append("elsewhere")
        width = max([len("layer")] + [len(row[0]) for row in self.rows])
        head = f"  {'layer':<{width}} {'shapes':>10} {'labels':>8} {'outside':>8}" + "".join(f" {name:>16}" for name in columns)
        print(head)
        for layer, shapes, outside, depths, labels in self.rows:
            cells = "".join(f" {microns(depths[name] / self.outline.units) if name in depths else '-':>16}"
                            for name in columns)
            print(f"  {layer:<{width}} {shapes:>10} {labels or '-':>8} {outside:>8}{cells}", flush=True)

    def failures(self):
        """Return (layer, edge, depth) of every overhang."""
        return [(layer, name, depth) for layer, _, outside, depths, _ in self.rows if outside
                for name, depth in depths.items()]


def summarize(source, table):
    found = table.failures()
    outside = sum(row[2] for row in table.rows)
    if not found:
        return None
    layers = {layer for layer, _, _ in found}
    layer, edge, depth = max(found, key=lambda item: item[2])
    return (f"{source} has {plural(outside, 'shape')} outside on {plural(len(layers), 'layer')}, "
            f"worst {microns(depth / table.outline.units)} um past {edge} on {layer}")


# LEF abstract

def parse_lef(path, macro_name):
    """Return the database units, SIZE, ORIGIN and the port and obstruction shapes of one macro."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    tokens = LEF_TOKEN.findall(text)
    position = 0
    units = 100
    macro = None

    def statement():
        nonlocal position
        words = []
        while tokens[position] != ";":
            words.append(tokens[position])
            position += 1
        position += 1
        return words

    def skip_block(name):
        nonlocal position
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            position += 1
        position += 2

    def geometry(kind, owner):
        nonlocal position
        layer = None
        shapes = []
        while tokens[position] != "END":
            words = statement()
            keyword, values = words[0], words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if keyword == "LAYER":
                layer = values[0]
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise CheckError(f"{path}: {owner} has a {keyword} before any LAYER")
                try:
                    numbers = [float(value) for value in values]
                except ValueError:
                    raise CheckError(f"{path}: {owner}: cannot read '{' '.join(words)}'")
                if keyword == "RECT" and len(numbers) != 4 or keyword == "POLYGON" and (len(numbers) < 6 or len(numbers) % 2):
                    raise CheckError(f"{path}: {owner}: cannot read '{' '.join(words)}'")
                shapes.append((layer, kind, keyword, numbers))
            elif keyword == "CLASS" and kind == "port":
                continue
            else:
                raise CheckError(f"{path}: {owner}: '{keyword}' shapes are not read by this check")
        position += 1
        return shapes

    while position < len(tokens):
        word = tokens[position]
        if word == "END" and tokens[position + 1] == "LIBRARY":
            break
        if word == "UNITS":
            position += 1
            while tokens[position] != "END":
                words = statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(words[2])
            position += 2
        elif word == "PROPERTYDEFINITIONS":
            skip_block(word)
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            skip_block(tokens[position + 1])
        elif word == "MACRO":
            name = tokens[position + 1]
            position += 2
            current = {"name": name, "size": None, "origin": (0.0, 0.0), "shapes": [], "pins": 0}
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                word = tokens[position]
                if word == "PIN":
                    pin = tokens[position + 1]
                    position += 2
                    current["pins"] += 1
                    while not (tokens[position] == "END" and tokens[position + 1] == pin):
                        if tokens[position] == "PORT":
                            position += 1
                            current["shapes"] += geometry("port", f"pin {pin}")
                        else:
                            statement()
                    position += 2
                elif word == "OBS":
                    position += 1
                    current["shapes"] += geometry("obstruction", "OBS")
                else:
                    words = statement()
                    if words[0] == "SIZE":
                        current["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "ORIGIN":
                        current["origin"] = (float(words[1]), float(words[2]))
            position += 2
            if name == macro_name:
                macro = current
        else:
            statement()
    if macro is None:
        raise CheckError(f"{path}: no MACRO {macro_name}")
    return units, macro


def check_lef(path, level, outline_points):
    say(f"reading the abstract {path}")
    units, macro = parse_lef(path, level)
    outline = Outline(outline_points, units, path)
    problems = []

    # Compare SIZE with the outline's bounding box
    if macro["size"] is None:
        problems.append(f"{path} has no SIZE")
    else:
        width, height = (to_grid(value, units, f"{path} SIZE") for value in macro["size"])
        if (width, height) != (outline.box.width(), outline.box.height()):
            problems.append(f"{path} SIZE {macro['size'][0]} x {macro['size'][1]} differs from the outline's bounding box")

    # Gather shapes by layer
    # ORIGIN moves every shape of the macro before it is placed.
    origin_x, origin_y = macro["origin"]
    regions = {}
    counts = {}
    kinds = {"port": 0, "obstruction": 0}
    for layer, kind, keyword, numbers in macro["shapes"]:
        xs = [to_grid(value + origin_x, units, path) for value in numbers[0::2]]
        ys = [to_grid(value + origin_y, units, path) for value in numbers[1::2]]
        if keyword == "RECT":
            shape = db.Polygon(db.Box(min(xs), min(ys), max(xs), max(ys)))
        else:
            shape = db.Polygon([db.Point(x, y) for x, y in zip(xs, ys)])
        region = regions.setdefault(layer, db.Region())
        region.merged_semantics = False
        region.insert(shape)
        counts[layer] = counts.get(layer, 0) + 1
        kinds[kind] += 1
    say(f"{macro['pins']} pins with {kinds['port']} port shapes, {kinds['obstruction']} obstruction shapes "
        f"on {len(regions)} layers")

    # Measure what lies outside
    table = Table("LEF", outline)
    for layer in regions:
        offending = regions[layer].not_inside(outline.region)
        depths = outline.overhang(offending - outline.region) if not offending.is_empty() else {}
        table.add(layer, counts[layer], offending.count(), depths)
    table.print()
    found = summarize(f"LEF {Path(path).name}", table)
    if found:
        problems.append(found)
    return problems


# GDS layout

def layer_names(path):
    names = {}
    if not path:
        return names
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)@", source)
        words = name.split()
        if match and len(words) > 3:
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(word for word in words[3:] if word != "drawing")
    return names


def check_gds(path, level, outline_points, names_file):
    say(f"reading the layout {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(level)
    if top is None:
        raise CheckError(f"{path} has no cell {level}")
    units = round(1 / layout.dbu)
    if abs(units * layout.dbu - 1) > 1e-9:
        raise CheckError(f"{path}: database unit {layout.dbu} um is not a whole fraction of a micron")
    outline = Outline(outline_points, units, path)
    names = layer_names(names_file)
    problems = []
    others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if others:
        say(f"top cells other than {level} are not checked: {', '.join(others)}")

    # Count the placements of every cell under the top
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = placements.get(cell_index)
        if not count:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    say(f"{len(placements) - 1} cells under {level}, {sum(placements.values()) - 1} placements")

    # Search only outside the outline
    # A shape that reaches past the outline touches this region, so the flat search stays small.
    frame = top.bbox() + outline.box
    outside_search = db.Region(frame.enlarged(1, 1)) - outline.region

    table = Table("GDS", outline)
    for layer_index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                                          layout.get_info(index).datatype)):
        info = layout.get_info(layer_index)
        key = (info.layer, info.datatype)
        label = f"{info.layer}/{info.datatype}" + (f" {names[key]}" if key in names else "")

        # Compare the die-area marker with the outline
        if key == DIE_AREA_LAYER:
            marker = db.Region(top.shapes(layer_index))
            if marker.is_empty():
                say(f"layer {label}: no die-area shape in {level} itself")
            elif not (marker ^ outline.region).is_empty():
                problems.append(f"the die-area marker {label} of {level} differs from the DEF outline")
            else:
                say(f"layer {label} skipped, it holds the die area, which equals the DEF outline")
            continue

        shapes = 0
        labels = 0
        for cell_index, count in placements.items():
            container = layout.cell(cell_index).shapes(layer_index)
            if container.is_empty():
                continue
            texts = sum(1 for _ in container.each(db.Shapes.STexts))
            shapes += count * (container.size() - texts)
            labels += count * texts
        if not shapes and not labels:
            continue

        # Flatten what touches the outside
        search = db.RecursiveShapeIterator(layout, top, layer_index, outside_search, False)
        region = db.Region(search)
        region.merged_semantics = False
        offending = region.not_inside(outline.region)
        depths = outline.overhang(offending - outline.region) if not offending.is_empty() else {}
        outside = offending.count()

        # Labels are points and must lie inside or on the outline
        texts = db.Texts(db.RecursiveShapeIterator(layout, top, layer_index, outside_search, False))
        for text in texts.not_interacting(outline.region).each():
            outside += 1
            for name, depth in outline.point_overhang(text.position()).items():
                depths[name] = max(depth, depths.get(name, 0))
        table.add(label, shapes, outside, depths, labels)
    table.print()
    found = summarize(f"GDS {Path(path).name}", table)
    if found:
        problems.append(found)
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="macro and top cell name")
    parser.add_argument("--def", dest="defs", nargs="+", required=True,
                        help="DEF files whose DIEAREA is the outline; every one must give the same outline")
    parser.add_argument("--lef", required=True, help="LEF abstract of the level")
    parser.add_argument("--gds", required=True, help="GDS layout of the level")
    parser.add_argument("--layer-names", help="KLayout layer properties file, to name the GDS layers")
    options = parser.parse_args()

    problems = []
    try:
        for path in [options.lef, options.gds] + options.defs + ([options.layer_names] if options.layer_names else []):
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")

        # Read the outline
        points, units = read_die_area(options.defs[0])
        for path in options.defs[1:]:
            other, _ = read_die_area(path)
            if other != points:
                problems.append(f"the DIEAREA of {path} differs from that of {options.defs[0]}")
        outline = Outline(points, units, options.defs[0])
        shape = "rectangle" if len(points) == 4 else f"polygon of {len(points)} vertices"
        say(f"{options.level} outline from {options.defs[0]}: {shape}, bounding box "
            f"{microns(outline.box.width() / units)} x {microns(outline.box.height() / units)} um")
        say(f"edges {outline.describe()}")

        problems += check_lef(options.lef, options.level, points)
        problems += check_gds(options.gds, options.level, points, options.layer_names)
    except CheckError as error:
        problems.append(str(error))

    for problem in problems:
        say(problem)
    if problems:
        say(f"FAIL ({options.level}, {'; '.join(problems)})")
        return 1
    say(f"PASS ({options.level}, every LEF and GDS shape lies inside the outline)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
