#!/usr/bin/env python3
# ============================================================================
# lef_notch.py : abstract obstructions cut to the L outline
# ============================================================================
# Usage: lef_notch.py FINAL.def ABSTRACT.lef OUT.lef

import re
import sys


def die_polygon(def_path):
    """Die outline and distance units of a DEF, read from its header."""
    units = None
    text = ""
    with open(def_path) as layout:
        for line in layout:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if text or re.match(r"\s*DIEAREA\b", line):
                text += line
                if ";" in line:
                    break
            if re.match(r"\s*(ROW|TRACKS|COMPONENTS)\b", line):
                break
    if units is None or not text:
        sys.exit(f"lef_notch: no UNITS or DIEAREA in {def_path}")
    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
    points = list(zip(numbers[0::2], numbers[1::2]))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points, units


def slabs(points):
    """Horizontal bands of a rectilinear polygon with the x spans inside it."""
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb and ya != yb:
            edges.append((xa, min(ya, yb), max(ya, yb)))
    heights = sorted({y for _, y in points})
    bands = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in edges if bottom < middle < top)
        bands.append((low, high, list(zip(crossings[0::2], crossings[1::2]))))
    return bands


def clip(rect, bands):
    """Pieces of a rectangle that lie inside the outline."""
    x0, y0, x1, y1 = rect
    pieces = []
    for low, high, spans in bands:
        bottom, top = max(y0, low), min(y1, high)
        if bottom >= top:
            continue
        for left, right in spans:
            start, end = max(x0, left), min(x1, right)
            if start < end:
                pieces.append([start, bottom, end, top])

    # Bands that share a span are joined again
    pieces.sort(key=lambda piece: (piece[0], piece[2], piece[1]))
    joined = []
    for piece in pieces:
        last = joined[-1] if joined else None
        if last and last[0] == piece[0] and last[2] == piece[2] and last[3] == piece[1]:
            last[3] = piece[3]
        else:
            joined.append(piece)
    return sorted(joined, key=lambda piece: (piece[1], piece[0]))


def micron_text(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lef_notch.py FINAL.def ABSTRACT.lef OUT.lef")
    def_path, lef_path, out_path = sys.argv[1:]
    points, def_units = die_polygon(def_path)
    bands = slabs(points)

    with open(lef_path) as abstract:
        lines = abstract.read().splitlines()
    lef_units = def_units
    for line in lines:
        match = re.match(r"\s*DATABASE\s+MICRONS\s+(\d+)", line)
        if match:
            lef_units = int(match.group(1))
            break
    if lef_units != def_units:
        sys.exit(f"lef_notch: LEF units {lef_units} differ from DEF units {def_units}")

    # Obstruction rectangles only, pins stay as written
    result = []
    in_obstruction = False
    removed = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif words[:1] == ["END"] and in_obstruction:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["POLYGON"]:
            sys.exit("lef_notch: POLYGON obstructions are not handled")
        elif in_obstruction and words[:1] == ["RECT"]:
            lead = re.match(r"\s*RECT\s+(MASK\s+\d+\s+)?", line).group(0)
            mask = words[1:3] if words[1:2] == ["MASK"] else []
            values = words[1 + len(mask): 5 + len(mask)]
            rect = [round(float(value) * def_units) for value in values]
            pieces = clip(rect, bands)
            if len(pieces) != 1 or pieces[0] != rect:
                removed += 1
            for piece in pieces:
                coordinates = " ".join(micron_text(value, def_units) for value in piece)
                result.append(f"{lead}{coordinates} ;")
            continue
        result.append(line)

    with open(out_path, "w") as out:
        out.write("\n".join(result) + "\n")
    print(f"lef_notch: {removed} obstruction rectangles cut to the die outline")


if __name__ == "__main__":
    main()
