# ============================================================================
# gcell_map.py : guide usage, nets and cells around gcell edges
# ============================================================================

import argparse
import collections
import os
import re

GCELL = 570
HORIZONTAL = ("M2", "M4", "M6")


def load_cells(path):
    cells = {}
    for line in open(path):
        name, master, x0, y0, x1, y1, group, _ = line.split()
        cells[name] = (master, int(x0), int(y0), int(x1), int(y1), group)
    return cells


def stage_sets(dump_dirs):
    names = {}
    for stage, folder in dump_dirs:
        names[stage] = set(line.split(None, 1)[0] for line in open(os.path.join(folder, "cells.txt")))
    return names


def kind_of(name, cells, stages):
    # Repair and port cells by their prefix, unit cells by their path
    bare = name.replace("\\", "")
    prefix = re.match(r"[A-Za-z]*", bare).group(0)
    if prefix in ("hold", "rebuffer", "remap", "load", "clkbuf", "input", "output", "split", "wire"):
        made = "place"
        if name not in stages.get("place", ()):
            made = "cts" if name in stages.get("cts", ()) else "route"
        if prefix in ("input", "output"):
            return "port buffer"
        if prefix == "clkbuf":
            return "clock buffer"
        return f"{prefix} ({made})"
    if prefix == "PHY" or prefix == "TAP":
        return "tap"
    if bare.endswith("u_macro"):
        return "SRAM " + bare.split(".")[0][2:]
    if not bare.startswith("u_"):
        return "top-level logic"
    unit = bare.split(".")[0][2:]
    if re.match(r"u_staging\.slice_memory\[\d+\]\.line_word", bare):
        return "staging read register"
    if unit == "axi_writer" and cells.get(name, ("",) * 6)[5] == "drain":
        return "W register (drain)"
    return unit


def read_guides(path, rows=None):
    usage = collections.defaultdict(set)
    for line in open(path):
        net, layer, x0, y0, x1, y1 = line.split()
        if layer not in HORIZONTAL:
            continue
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        for row in range(y0 // GCELL, (y1 - 1) // GCELL + 1):
            if rows and row not in rows:
                continue
            for column in range(x0 // GCELL, (x1 - 1) // GCELL):
                usage[(layer, row, column)].add(net)
    return usage


def read_pins(path):
    pins = collections.defaultdict(list)
    for line in open(path):
        net, inst, master, pin, io_type, layers, x, y = line.split()
        pins[net].append((inst, master, pin, io_type, layers, int(x), int(y)))
    return pins


def edges_report(args):
    cells = load_cells(os.path.join(args.dump, "cells.txt"))
    stages = stage_sets([("place", args.place_dump), ("cts", args.cts_dump)])
    row0 = int(round(args.y * 1000)) // GCELL
    column0 = int(round(args.x * 1000)) // GCELL
    rows = set(range(row0 - 2, row0 + 3))
    usage = read_guides(os.path.join(args.dump, "guides.txt"), rows)
    pins = read_pins(os.path.join(args.dump, "pins.txt"))

    print(f"## Horizontal edge usage from the guides, gcell ({column0}, {row0}) and two beside it")
    print("row y_um    " + "  ".join(f"{(c + 1) * GCELL / 1000:>13.2f}" for c in range(column0 - 2, column0 + 3)))
    for row in sorted(rows, reverse=True):
        line = f"{row} {row * GCELL / 1000:6.2f}"
        for column in range(column0 - 2, column0 + 3):
            counts = [len(usage[(layer, row, column)]) for layer in HORIZONTAL]
            line += f"  {counts[0]:>3}/{counts[1]:>3}/{counts[2]:>3} ={sum(counts):>2}"
        print(line)
    print("(M2/M4/M6 nets over the edge east of the gcell, at x given in the head)")

    nets = collections.defaultdict(set)
    for row in rows:
        for column in range(column0 - 2, column0 + 3):
            for layer in HORIZONTAL:
                for net in usage[(layer, row, column)]:
                    nets[net].add((layer, row == row0 and column == column0))
    print(f"\n## Nets over the edges of the window: {len(nets)}, over the flagged edge: "
          f"{sum(1 for v in nets.values() if any(flag for _, flag in v))}")
    by_pair = collections.Counter()
    by_layer = collections.Counter()
    rows_out = []
    for net, seen in sorted(nets.items()):
        flagged = any(flag for _, flag in seen)
        layers = ",".join(sorted(set(layer for layer, _ in seen)))
        drivers = [p for p in pins[net] if p[3] == "OUTPUT" or (p[0] == "PIN" and p[3] == "INPUT")]
        loads = [p for p in pins[net] if p not in drivers]
        driver = kind_of(drivers[0][0], cells, stages) if drivers else "-"
        load_kinds = sorted(set(kind_of(p[0], cells, stages) if p[0] != "PIN" else "port " + p[2] for p in loads))
        xs = [p[5] / 1000 for p in pins[net]]
        by_pair[(driver, ", ".join(load_kinds))] += 1
        by_layer[layers] += 1
        if flagged:
            rows_out.append((net, layers, driver, ", ".join(load_kinds), min(xs), max(xs),
                             ",".join(sorted(set(p[4] for p in pins[net])))))
    print("\n### Nets over the flagged edge")
    print(f"{'net':<24} {'layers':<9} {'driver':<26} {'loads':<40} {'x_min':>7} {'x_max':>7}  pin layers")
    for net, layers, driver, loads, x_min, x_max, pin_layers in rows_out:
        print(f"{net:<24} {layers:<9} {driver:<26} {loads[:40]:<40} {x_min:7.2f} {x_max:7.2f}  {pin_layers}")
    print("\n### All nets of the window by driver and loads")
    for (driver, loads), count in by_pair.most_common():
        print(f"{count:5d}  {driver:<28} -> {loads}")
    print("\n### All nets of the window by horizontal layers used there")
    for layers, count in by_layer.most_common():
        if count:
            print(f"{count:5d}  {layers}")


def fence_leavers(args, cells):
    # Cells that a fence held at placement and that now stand outside its box
    placed = load_cells(os.path.join(args.place_dump, "cells.txt"))
    boxes = {}
    for line in open(args.regions):
        name, x0, y0, x1, y1 = line.split()
        boxes[name] = [float(v) * 1000 for v in (x0, y0, x1, y1)]
    left = {}
    for name, record in placed.items():
        group = record[5]
        if group == "-" or name not in cells:
            continue
        _, cx0, cy0, cx1, cy1, _ = cells[name]
        box = boxes.get(group)
        if box is None:
            continue
        cx = (cx0 + cx1) / 2
        cy = (cy0 + cy1) / 2
        if not (box[0] <= cx <= box[2] and box[1] <= cy <= box[3]):
            px = (record[1] + record[3]) / 2
            py = (record[2] + record[4]) / 2
            left[name] = (group, ((cx - px) ** 2 + (cy - py) ** 2) ** 0.5 / 1000)
    return left


def cells_report(args):
    cells = load_cells(os.path.join(args.dump, "cells.txt"))
    stages = stage_sets([("place", args.place_dump), ("cts", args.cts_dump)])
    left = fence_leavers(args, cells)
    summary = collections.Counter()
    for group, distance in left.values():
        summary[group] += 1
    print("## Fenced cells outside their fence after placement: " +
          ", ".join(f"{g} {n}" for g, n in summary.most_common()))
    for box_text in args.box:
        x0, y0, x1, y1 = [float(v) * 1000 for v in box_text.split(",")]
        count = collections.Counter()
        area = collections.Counter()
        groups = collections.Counter()
        for name, (master, cx0, cy0, cx1, cy1, group) in cells.items():
            if master.startswith(("FILLER", "DECAP")) or name.endswith("u_macro"):
                continue
            cx = (cx0 + cx1) / 2
            cy = (cy0 + cy1) / 2
            if not (x0 <= cx < x1 and y0 <= cy < y1):
                continue
            kind = kind_of(name, cells, stages)
            if name in left:
                kind += f" (left {left[name][0]})"
            count[kind] += 1
            area[kind] += (cx1 - cx0) * (cy1 - cy0) / 1e6
            groups[group] += 1
        row_area = (x1 - x0) * (y1 - y0) / 1e6
        print(f"\n## Cells in x {x0 / 1000:.2f}-{x1 / 1000:.2f}, y {y0 / 1000:.2f}-{y1 / 1000:.2f} "
              f"({row_area:.1f} um2, cells {sum(area.values()):.1f} um2, {100 * sum(area.values()) / row_area:.1f}%)")
        print(f"{'kind':<30} {'cells':>6} {'um2':>7}")
        for kind, number in count.most_common():
            print(f"{kind:<30} {number:6d} {area[kind]:7.2f}")
        print("groups: " + ", ".join(f"{g} {n}" for g, n in groups.most_common()))


def channel_report(args):
    y0 = int(args.y0 * 1000)
    y1 = int(args.y1 * 1000)
    rows = set(range((y0 + GCELL // 2) // GCELL, (y1 - GCELL // 2) // GCELL + 1))
    usage = read_guides(os.path.join(args.dump, "guides.txt"), rows)
    columns = collections.defaultdict(lambda: [0, 0, 0])
    for (layer, row, column), nets in usage.items():
        columns[column][HORIZONTAL.index(layer)] += len(nets)
    print(f"## Nets across each gcell column of y {args.y0}-{args.y1} ({len(rows)} rows), worst column per bin")
    print(f"{'x_um':>7} {'M2':>5} {'M4':>5} {'M6':>5} {'all':>5}  {'at x':>7}")
    start = args.x0
    while start < args.x1:
        members = [c for c in columns if start * 1000 <= (c + 1) * GCELL < (start + args.bin) * 1000]
        if members:
            worst = max(members, key=lambda c: sum(columns[c]))
            counts = columns[worst]
            print(f"{start:7.1f} {counts[0]:5d} {counts[1]:5d} {counts[2]:5d} {sum(counts):5d}  {(worst + 1) * GCELL / 1000:7.2f}")
        start += args.bin


def overflow_report(args):
    # Overflow of each attempt's last global route in the channel, by bin
    pattern = re.compile(r"violation type: (\w+) congestion\n\tsrcs: [^\n]*\n\tcomment: capacity:(\d+) "
                         r"usage:(\d+) congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    bins = [args.x0 + i * args.bin for i in range(int((args.x1 - args.x0) / args.bin) + 1)]
    table = []
    for entry in args.report:
        label, path, y0, y1 = entry.split(",")
        counts = collections.Counter()
        for direction, _, _, amount, x0, by0, x1, by1 in pattern.findall(open(path).read()):
            x = (float(x0) + float(x1)) / 2
            y = (float(by0) + float(by1)) / 2
            if float(y0) <= y <= float(y1) and args.x0 <= x < args.x1 + args.bin:
                counts[int((x - args.x0) // args.bin)] += int(amount)
        table.append((label, counts))
    print("x_um   " + " ".join(f"{label:>5}" for label, _ in table))
    for index, start in enumerate(bins):
        print(f"{start:5.0f}  " + " ".join(f"{counts[index] or '.':>5}" for _, counts in table))
    print("total  " + " ".join(f"{sum(counts.values()):>5}" for _, counts in table))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    edges = sub.add_parser("edges")
    edges.add_argument("dump")
    edges.add_argument("--x", type=float, required=True)
    edges.add_argument("--y", type=float, required=True)
    cells = sub.add_parser("cells")
    cells.add_argument("dump")
    cells.add_argument("--box", action="append", required=True)
    cells.add_argument("--regions", required=True)
    for command in (edges, cells):
        command.add_argument("--place-dump", required=True)
        command.add_argument("--cts-dump", required=True)
    channel = sub.add_parser("channel")
    channel.add_argument("dump")
    channel.add_argument("--x0", type=float, default=14.0)
    channel.add_argument("--x1", type=float, default=255.0)
    channel.add_argument("--y0", type=float, default=90.48)
    channel.add_argument("--y1", type=float, default=110.16)
    channel.add_argument("--bin", type=float, default=10.0)
    overflow = sub.add_parser("overflow")
    overflow.add_argument("report", nargs="+", help="label,congestion report,y0,y1")
    overflow.add_argument("--x0", type=float, default=14.0)
    overflow.add_argument("--x1", type=float, default=255.0)
    overflow.add_argument("--bin", type=float, default=10.0)
    args = parser.parse_args()
    {"edges": edges_report, "cells": cells_report, "channel": channel_report,
     "overflow": overflow_report}[args.command](args)


if __name__ == "__main__":
    main()
