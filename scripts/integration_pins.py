#!/usr/bin/env python3
import argparse
import re
import sys

BIT = re.compile(r"^(.*)\[(\d+)\]$")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = 1000
    outline = []
    statements = []
    with open(path) as handle:
        in_pins = False
        text = ""
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    outline = [(int(x), int(y)) for x, y in POINT.findall(line)]
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            text += " " + line.strip()
            if text.rstrip().endswith(";"):
                statements.append(text)
                text = ""
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, outline, statements


def parse_pin(statement):
    words = statement.split()
    name = words[1]
    if "POWER" in words or "GROUND" in words:
        return None
    if "DIRECTION" not in words or "LAYER" not in words:
        raise ValueError(f"{name}: no DIRECTION or LAYER in its PINS statement")
    direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[words[words.index("DIRECTION") + 1]]
    layer = words[words.index("LAYER") + 1]
    shape = re.search(r"LAYER \S+ \(\s*(-?\d+) (-?\d+) \) \(\s*(-?\d+) (-?\d+) \)", statement)
    place = re.search(r"(?:PLACED|FIXED) \(\s*(-?\d+) (-?\d+) \) (\S+)", statement)
    if not shape or not place:
        raise ValueError(f"{name}: no shape or no placement")
    left, bottom, right, top = (int(value) for value in shape.groups())
    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
    if orientation != "N":
        raise ValueError(f"{name}: orientation {orientation} is not handled")
    box = (x + left, y + bottom, x + right, y + top)
    return {"name": name, "direction": direction, "layer": layer, "box": box}


# The die's edges, in the order of the outline, each named by compass where
# it lies on the bounding box and as a notch edge where it does not. The
# last field is the side of the edge on which the die lies, -1 for west or
# south and +1 for east or north.
def edges(outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    pairs = list(zip(outline, outline[1:] + outline[:1]))
    turn = 1 if sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in pairs) > 0 else -1
    found = []
    for start, end in pairs:
        if start[0] == end[0]:
            name = {min(xs): "west", max(xs): "east"}.get(start[0], "notch, vertical")
            inside = -turn if end[1] > start[1] else turn
            found.append((name, "y", start[0], sorted((start[1], end[1])), inside))
        elif start[1] == end[1]:
            name = {min(ys): "south", max(ys): "north"}.get(start[1], "notch, horizontal")
            inside = turn if end[0] > start[0] else -turn
            found.append((name, "x", start[1], sorted((start[0], end[0])), inside))
        else:
            raise ValueError(f"DIEAREA edge {start} to {end} is not horizontal or vertical")
    return found


# A pin must be a shape inside the die that touches one edge.
def edge_of(pin, outline_edges, units):
    left, bottom, right, top = pin["box"]
    for edge in outline_edges:
        name, axis, level, (low, high), inside = edge
        if axis == "y" and low <= bottom and top <= high:
            if level == (left if inside > 0 else right):
                return edge
        if axis == "x" and low <= left and right <= high:
            if level == (bottom if inside > 0 else top):
                return edge
    corners = f"({left / units:.3f} {bottom / units:.3f}) ({right / units:.3f} {top / units:.3f}) um"
    raise ValueError(f"{pin['name']} at {corners} is not inside the die against one of its edges")


def position(pin, axis):
    left, bottom, right, top = pin["box"]
    return (left + right) / 2 if axis == "x" else (bottom + top) / 2


# Consecutive bits of one bus with the same direction and layer form a row.
def group(pins):
    rows = []
    for pin in pins:
        match = BIT.match(pin["name"])
        bus, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        if rows and bit is not None and joins(rows[-1], bus, bit, pin):
            rows[-1]["bits"].append(bit)
            rows[-1]["positions"].append(pin["position"])
            continue
        rows.append({"bus": bus, "bits": [bit], "positions": [pin["position"]],
                     "direction": pin["direction"], "layer": pin["layer"]})
    return rows


def joins(row, bus, bit, pin):
    if row["bus"] != bus or row["bits"][-1] is None:
        return False
    if (row["direction"], row["layer"]) != (pin["direction"], pin["layer"]):
        return False
    step = bit - row["bits"][-1]
    if len(row["bits"]) > 1:
        return step == row["bits"][-1] - row["bits"][-2]
    return abs(step) == 1


def describe(row, units):
    first, last = row["positions"][0] / units, row["positions"][-1] / units
    if len(row["bits"]) == 1:
        name = row["bus"] if row["bits"][0] is None else f"{row['bus']}[{row['bits'][0]}]"
        return f"``{name}``", f"{first:.2f}"
    name = f"``{row['bus']}[{row['bits'][0]}]`` to ``{row['bus']}[{row['bits'][-1]}]``"
    return name, f"{first:.2f} to {last:.2f}"


def table(header, lines):
    widths = [max(len(cells[column]) for cells in [header] + lines) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += [" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in lines]
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Print the signal pins of a DEF as a reStructuredText table.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        units, outline, statements = read_def(args.def_file)
        if len(outline) < 4:
            raise ValueError("no DIEAREA in the DEF")
        if not statements:
            raise ValueError("no PINS section in the DEF")
        outline_edges = edges(outline)

        by_edge = {edge[0]: [] for edge in outline_edges}
        for statement in statements:
            pin = parse_pin(statement)
            if pin is None:
                continue
            name, axis, _, _, _ = edge_of(pin, outline_edges, units)
            pin["position"] = position(pin, axis)
            by_edge[name].append(pin)
    except (OSError, ValueError) as error:
        sys.exit(f"integration_pins: {args.def_file}: {error}")

    lines = []
    for name, axis, _, _, _ in outline_edges:
        pins = sorted(by_edge[name], key=lambda pin: pin["position"])
        for row in group(pins):
            label, span = describe(row, units)
            lines.append([name, label, row["direction"], row["layer"], f"{axis} = {span}"])
    print(table(["Edge", "Pins", "Dir", "Layer", "Position (um)"], lines))


if __name__ == "__main__":
    main()
