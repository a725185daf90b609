#!/usr/bin/env python3
# ============================================================================
# check_lef_notch.py : abstract LEF against the L outline and notch
# ============================================================================
# Usage: check_lef_notch.py BLOCK.lef LAYOUT.def

import re
import sys

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]

failures = 0


def check(name, ok, detail):
    global failures
    print(f"{'ok' if ok else 'FAIL':<4} {name:<12} {detail}")
    if not ok:
        failures += 1


def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
def read_outline(def_path):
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
    if units is None or not text:
        raise ValueError(f"no UNITS or DIEAREA in {def_path}")
    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
    points = list(zip(numbers[0::2], numbers[1::2]))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points, units


def bands_of(points):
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


def notch_rects(points, bands):
    """Parts of the bounding box outside the outline."""
    left = min(x for x, _ in points)
    right = max(x for x, _ in points)
    rects = []
    for low, high, spans in bands:
        edge = left
        for start, end in spans:
            if start > edge:
                rects.append((edge, low, start, high))
            edge = end
        if edge < right:
            rects.append((edge, low, right, high))
    return rects


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def first_gap(area, rects):
    """A point of the area that no rectangle covers, or None."""
    x0, y0, x1, y1 = area
    stops = sorted({x0, x1} | {x for rect in rects for x in (rect[0], rect[2]) if x0 < x < x1})
    for left, right in zip(stops, stops[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        reach = y0
        for bottom, top in spans:
            if bottom > reach:
                break
            reach = max(reach, top)
        if reach < y1:
            return ((left + right) / 2, reach)
    return None


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def read_abstract(lef_path, units):
    size = None
    origin = (0, 0)
    pins = []
    obstructions = {}
    section = None
    pin = None
    layer = None
    with open(lef_path) as abstract:
        statements = re.split(r";", re.sub(r"#.*", "", abstract.read()))
    for statement in statements:
        words = statement.split()
        while words and words[0] == "END":
            if section == "OBS":
                section, words = None, words[1:]
            elif section == "PIN" and words[1:2] == [pin]:
                section, words = None, words[2:]
            elif section == "PIN" or words[1:2] == ["END"]:
                words = words[1:]
            else:
                words = words[2:]
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif keyword == "ORIGIN":
            origin = (round(float(words[1]) * units), round(float(words[2]) * units))
        elif keyword == "PIN":
            section, pin = "PIN", words[1]
            words = words[2:]
            keyword = words[0] if words else ""
        elif keyword == "OBS":
            section = "OBS"
            words = words[1:]
            keyword = words[0] if words else ""
        if keyword == "PORT":
            words = words[1:]
            keyword = words[0] if words else ""
        if keyword == "LAYER":
            layer = words[1]
            words = words[2:]
            keyword = words[0] if words else ""
        if keyword in ("RECT", "POLYGON") and section in ("PIN", "OBS"):
            values = [word for word in words[1:] if word != "MASK"]
            if words[1:2] == ["MASK"]:
                values = values[1:]
            numbers = [round(float(value) * units) for value in values]
            xs, ys = numbers[0::2], numbers[1::2]
            rect = (min(xs), min(ys), max(xs), max(ys))
            if section == "PIN":
                pins.append((pin, layer, rect))
            else:
                obstructions.setdefault(layer, []).append((rect, keyword == "RECT"))
    return size, origin, pins, obstructions


# ----------------------------------------------------------------------------
# Power grid of the layout
# ----------------------------------------------------------------------------
def read_grid(def_path):
    """Special wires of the DEF as (layer, box); vias count as points."""
    shapes = []
    with open(def_path) as layout:
        for line in layout:
            if re.match(r"\s*SPECIALNETS\b", line):
                break
        else:
            return shapes
        tokens = []
        for line in layout:
            if re.match(r"\s*END\s+SPECIALNETS\b", line):
                break
            tokens.extend(line.split())
    layer = None
    width = 0
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("-", ";"):
            layer, previous = None, None
        elif token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, width, previous = tokens[index + 1], int(tokens[index + 2]), None
            index += 2
        elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
            shape_layer = tokens[index + 1]
            index += 2
            points = []
            while index < len(tokens) and tokens[index] == "(":
                points.append((int(tokens[index + 1]), int(tokens[index + 2])))
                index += 4
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            shapes.append((shape_layer, (min(xs), min(ys), max(xs), max(ys))))
            continue
        elif token == "(" and layer is not None:
            end = tokens.index(")", index)
            x_text, y_text = tokens[index + 1], tokens[index + 2]
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            half = width // 2
            if previous is None:
                shapes.append((layer, (x, y, x, y)))
            else:
                shapes.append((layer, (min(x, previous[0]) - half, min(y, previous[1]) - half,
                                       max(x, previous[0]) + half, max(y, previous[1]) + half)))
            previous = (x, y)
            index = end
        index += 1
    return shapes


def main():
    if len(sys.argv) != 3:
        print("usage: check_lef_notch.py BLOCK.lef LAYOUT.def")
        return 2
    lef_path, def_path = sys.argv[1:]
    try:
        points, units = read_outline(def_path)
        size, origin, pins, obstructions = read_abstract(lef_path, units)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {'input':<12} {error}")
        return 2
    bands = bands_of(points)
    notch = notch_rects(points, bands)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    name = lef_path.split("/")[-1]

    # Outline and size
    check("notch", bool(notch),
          ", ".join(f"x {microns(r[0], units)} to {microns(r[2], units)} y {microns(r[1], units)} to "
                    f"{microns(r[3], units)}" for r in notch) or "the outline has no notch")
    expected = (box[2] - box[0], box[3] - box[1])
    check("size", size == expected and origin == (0, 0),
          f"{name}: SIZE {microns(size[0], units)} x {microns(size[1], units)} um, outline box "
          f"{microns(expected[0], units)} x {microns(expected[1], units)} um" if size else f"{name}: no SIZE")

    # Obstructions clear of the notch
    intruders = [(layer, rect) for layer, shapes in obstructions.items()
                 for rect, _ in shapes if any(overlaps(rect, part) for part in notch)]
    detail = f"{sum(len(shapes) for shapes in obstructions.values())} rectangles on {len(obstructions)} layers"
    if intruders:
        layers = sorted({layer for layer, _ in intruders})
        detail = f"{len(intruders)} obstructions reach into the notch, on {' '.join(layers)}"
    check("obs-notch", not intruders, detail)

    # Pins clear of the notch and its edges
    intruders = [(pin, layer, rect) for pin, layer, rect in pins if any(touches(rect, part) for part in notch)]
    detail = f"{len(pins)} pin shapes, none in or on the notch"
    if intruders:
        pin, layer, rect = intruders[0]
        detail = (f"{len(intruders)} pin shapes in or on the notch, first {pin} on {layer} at "
                  f"{microns(rect[0], units)} {microns(rect[1], units)}")
    check("pin-notch", not intruders, detail)

    # Obstructions covering the L
    gaps = []
    for layer in sorted(set(ROUTING_LAYERS) | set(obstructions)):
        rects = [rect for rect, plain in obstructions.get(layer, []) if plain]
        for low, high, spans in bands:
            for left, right in spans:
                gap = first_gap((left, low, right, high), rects)
                if gap:
                    gaps.append((layer, gap))
                    break
            else:
                continue
            break
    detail = f"every obstruction layer and {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]} cover the L"
    if gaps:
        detail = "not covered: " + ", ".join(
            f"{layer} at {microns(gap[0], units)} {microns(gap[1], units)}" for layer, gap in gaps)
    check("obs-cover", not gaps, detail)

    # Power grid of the layout clear of the notch
    grid = read_grid(def_path)
    intruders = [(layer, rect) for layer, rect in grid if any(touches(rect, part) for part in notch)]
    detail = f"{len(grid)} special wires and vias, none in or on the notch"
    if intruders:
        layers = sorted({layer for layer, _ in intruders})
        detail = f"{len(intruders)} special wires or vias in or on the notch, on {' '.join(layers)}"
    check("grid-notch", bool(grid) and not intruders, detail if grid else "no special wires in the DEF")

    print(f"check_lef_notch: {'FAIL' if failures else 'pass'}, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
