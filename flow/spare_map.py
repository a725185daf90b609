#!/usr/bin/env python3
# ============================================================================
# spare_map.py : picture of the outline, macros and spare clusters
# ============================================================================
"""Usage: spare_map.py DEF SPARES LEF_DIR OUT_PNG

Draws the die outline, the macros and the spare clusters of a layout with
ImageMagick, 4 pixels a micron. A cluster is drawn as a 3 um square at its
centre so that it shows at that scale.
"""

import os
import re
import subprocess
import sys

SCALE = 4.0
CLUSTER_SIZE = 3.0


def fail(message):
    sys.exit(f"spare map: {message}")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    def_path, spares_path, lef_dir, out_png = sys.argv[1:]

    sizes = {}
    for name in os.listdir(lef_dir):
        if not name.startswith("fakeram"):
            continue
        text = open(os.path.join(lef_dir, name)).read()
        for macro, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))

    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not die:
        fail(f"no DIEAREA in {def_path}")
    outline = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)

    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(fakeram\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            text, re.M):
        if master not in sizes:
            fail(f"no size for {master}")
        macro_width, macro_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        macros.append((int(x) / units, int(y) / units, macro_width, macro_height))
    if not macros:
        fail(f"no macros in {def_path}")

    clusters = {}
    for line in open(spares_path):
        if line.startswith("#") or not line.strip():
            continue
        cluster, _, _, x, y, _, _ = line.split()
        clusters.setdefault(cluster, []).append((float(x), float(y)))
    if not clusters:
        fail(f"no spares in {spares_path}")

    def point(x, y):
        return f"{x * SCALE:.1f},{(height - y) * SCALE:.1f}"

    draw = ["-fill", "gray30", "-stroke", "gray60", "-draw",
            "polygon " + " ".join(point(x, y) for x, y in outline)]
    draw += ["-fill", "seagreen", "-stroke", "none"]
    for x, y, macro_width, macro_height in macros:
        draw += ["-draw", f"rectangle {point(x, y + macro_height)} {point(x + macro_width, y)}"]
    draw += ["-fill", "red"]
    for points in clusters.values():
        cx = sum(x for x, _ in points) / len(points)
        cy = sum(y for _, y in points) / len(points)
        half = CLUSTER_SIZE / 2
        draw += ["-draw", f"rectangle {point(cx - half, cy + half)} {point(cx + half, cy - half)}"]
    command = ["magick", "-size", f"{int(width * SCALE)}x{int(height * SCALE)}", "xc:black", *draw, out_png]
    subprocess.run(command, check=True)
    print(f"spare map: {len(macros)} macros, {len(clusters)} clusters, {out_png}")


if __name__ == "__main__":
    main()
