#!/usr/bin/env python3
# ============================================================================
# cell_budget.py : cell area and power by class of cell
# ============================================================================

import argparse
import json
import os
import re
import sys

from hold_gap import BUFFER, SEQUENTIAL, load_class, read_cells

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
GATE = re.compile(r"^ICG")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\($")
HOLD_ORDER = ("sram", "scan", "reg", "port", "logic", "mixed", "none")
GROUPS = ("clock", "sequential", "combinational")


def fail(message):
    sys.exit(f"cell budget: {message}")


def readable(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read {path}")
    return path


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def cell_list(path):
    try:
        cells = read_cells(readable(path))
    except (IndexError, ValueError):
        fail(f"{path} is not a cell list")
    if any(len(load) != 2 for _, _, loads in cells.values() for load in loads):
        fail(f"{path} is not a cell list")
    return cells


def synthesized_cells(path):
    names = {}
    with open(readable(path)) as file:
        for line in file:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
                names[match.group(2).replace("\\", "")] = match.group(1)
    if not names:
        fail(f"{path} holds no cell")
    return names


def signoff_power(folder):
    try:
        figures = json.load(open(readable(os.path.join(folder, "report.json")))).get("figures", {})
    except ValueError:
        fail(f"{folder}/report.json is not JSON")
    for name in ("power_mw",) + tuple(f"{group}_power_mw" for group in GROUPS + ("macro",)):
        if name not in figures:
            fail(f"{folder}/report.json has no figure {name}")

    power = {}
    with open(readable(os.path.join(folder, "power", "instances.tsv"))) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{folder}/power/instances.tsv has no instance, cell and total_w columns")
        column = header.index("total_w")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = (fields[1], float(fields[column]) * 1e3)
            except (IndexError, ValueError):
                fail(f"{folder}/power/instances.tsv has a bad line: {line.strip()}")
    if not power:
        fail(f"{folder}/power/instances.tsv holds no instance")

    # The groups are the ones that sign-off printed for its own breakdown.
    group = {}
    with open(readable(os.path.join(folder, "power", "clocks.log"))) as file:
        for line in file:
            if line.startswith("GROUP "):
                _, kind, name = line.rstrip("\n").split(" ", 2)
                group.setdefault(name, kind)
    if not group:
        fail(f"{folder}/power/clocks.log holds no GROUP line")
    return figures, power, group


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def clock_pin(pin, master):
    if master.startswith("fakeram"):
        return pin.endswith("/clk")
    return bool(SEQUENTIAL.match(master)) and pin.endswith("/CLK")


def clock_network(cells):
    drivers = {}
    for name, (_, _, loads) in cells.items():
        for pin, master in loads:
            drivers.setdefault(pin, name)

    # Walk back from every clock pin through buffers and inverters, and
    # through a gate's own clock input, never through its enable.
    found = set()
    pending = [pin for pin in drivers if clock_pin(pin, master_of(cells, pin))]
    while pending:
        driver = drivers.get(pending.pop())
        if driver is None or driver in found:
            continue
        found.add(driver)
        master = cells[driver][0]
        if GATE.match(master):
            pending.append(f"{driver}/CLK")
        elif BUFFER.match(master) or master.startswith(("INV", "CKINV")):
            pending.append(f"{driver}/A")
    found.update(name for name in cells if name.startswith(("clkbuf", "clkload")))
    return found, drivers


def master_of(cells, pin):
    instance = pin.rsplit("/", 1)[0]
    return cells[instance][0] if instance in cells else ""


def sram_gates(cells, drivers):
    # For each macro clock pin, the cells back to the first gate, when that
    # gate is an SRAM wrapper's own.
    found = {}
    for pin in drivers:
        if not (pin.endswith("/clk") and master_of(cells, pin).startswith("fakeram")):
            continue
        macro = pin.rsplit("/", 1)[0]
        path = []
        driver = drivers.get(pin)
        while driver is not None and driver not in path:
            path.append(driver)
            if GATE.match(cells[driver][0]):
                break
            driver = drivers.get(f"{driver}/A")
        if path and GATE.match(cells[path[-1]][0]) and ".u_clock_gate." in path[-1]:
            for name in path:
                found[name] = macro
    return found


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
def prefix(name):
    if "." in name:
        return "hierarchical, not in synthesis"
    match = re.match(r"[A-Za-z]+(_[A-Za-z]+)*", name)
    return f"{match.group(0)}*" if match else "_N_ (top level)"


def classify(cells, synthesized, hold_prefix):
    clock, drivers = clock_network(cells)
    gates = sram_gates(cells, drivers)
    classes = {}
    for name, (master, _, loads) in cells.items():
        if master.startswith("fakeram"):
            kind = ("macro", name.split(".", 1)[0])
        elif PHYSICAL.match(master):
            kind = ("physical", re.sub(r"(x\w+)?_ASAP7.*$", "", master))
        elif name.startswith("spare_"):
            kind = ("spare", "")
        elif name.startswith(hold_prefix):
            found = {load_class(cells, *load, {name}) for load in loads}
            kind = ("hold", found.pop() if len(found) == 1 else ("none" if not found else "mixed"))
        elif name in gates:
            kind = ("sram gate", "gates" if GATE.match(master) else "buffers")
        elif name in clock:
            if GATE.match(master):
                kind = ("clock tree", "clock gates of the RTL")
            elif name.startswith(("clkbuf", "clkload")):
                kind = ("clock tree", f"{prefix(name)}")
            else:
                kind = ("clock tree", "other cells on clock nets")
        elif TIE.match(master):
            kind = ("tie", "")
        elif name in synthesized:
            kind = ("synthesized", "sequential" if SEQUENTIAL.match(master) else "combinational")
        else:
            kind = ("repair", prefix(name))
        classes[name] = kind
    return classes, gates


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def row(label, count, area, total, power=None):
    line = f"{label:44} {count:>7} {area:10.1f} {100 * area / total:6.1f}"
    if power is not None:
        line += f" {power:9.2f}"
    print(line)


def area_table(cells, classes, synthesized, power, title):
    rows = {}
    for name, kind in classes.items():
        count, area, watts = rows.get(kind, (0, 0.0, 0.0))
        watts += power[name][1] if power else 0.0
        rows[kind] = (count + 1, area + cells[name][1], watts)

    counted = {kind: value for kind, value in rows.items() if kind[0] not in ("macro", "physical")}
    total = sum(area for _, area, _ in counted.values())
    print(f"Standard-cell area of {title} by class")
    print(f"{'class':44} {'count':>7} {'area um2':>10} {'share':>6}" + (f" {'power mW':>9}" if power else ""))

    order = ["synthesized", "hold", "clock tree", "sram gate", "repair", "spare", "tie"]
    sub_order = {"synthesized": ("sequential", "combinational"), "hold": HOLD_ORDER, "sram gate": ("gates", "buffers")}
    for group in order:
        members = sorted((kind for kind in counted if kind[0] == group),
                         key=lambda kind: (sub_order.get(group, ()).index(kind[1]) if kind[1] in sub_order.get(group, ()) else 99,
                                           -counted[kind][1]))
        if not members:
            continue
        count = sum(counted[kind][0] for kind in members)
        area = sum(counted[kind][1] for kind in members)
        watts = sum(counted[kind][2] for kind in members) if power else None
        label = {"sram gate": "SRAM clock gates and their buffers", "repair": "other repair and flow cells",
                 "synthesized": "synthesized logic", "hold": "hold cells"}.get(group, group)
        row(label, count, area, total, watts)
        if len(members) > 1 or members[0][1]:
            for kind in members:
                row(f"  {kind[1]}", counted[kind][0], counted[kind][1], total, counted[kind][2] if power else None)
    row("total (sign-off cell_area_um2 definition)", sum(c for c, _, _ in counted.values()), total, total,
        sum(w for _, _, w in counted.values()) if power else None)

    # Resizing and scan swaps keep the synthesized name.
    sizes = {master: area for master, area, _ in cells.values()}
    swapped = resized = unknown = 0
    growth = 0.0
    for name, kind in classes.items():
        if kind[0] in ("macro", "physical") or name not in synthesized or synthesized[name] == cells[name][0]:
            continue
        if SEQUENTIAL.match(synthesized[name]) and cells[name][0].startswith("SDF"):
            swapped += 1
        elif synthesized[name] in sizes:
            resized += 1
            growth += cells[name][1] - sizes[synthesized[name]]
        else:
            unknown += 1
    kept = sum(1 for name in synthesized if name in cells and not cells[name][0].startswith("fakeram"))
    print(f"Synthesized cells still in the layout: {kept} of {sum(1 for m in synthesized.values() if not m.startswith('fakeram'))};"
          f" {swapped} swapped to scan flops, {resized} resized ({growth:+.1f} um2)"
          + (f", {unknown} resized from a master not in the layout" if unknown else ""))

    print()
    print("Excluded from the total")
    for kind in sorted(kind for kind in rows if kind[0] in ("physical", "macro")):
        count, area, watts = rows[kind]
        label = f"{kind[0]} {kind[1]}" if kind[0] == "physical" else f"macro {kind[1]}"
        print(f"{label:44} {count:>7} {area:10.1f}" + (f" {'':6} {watts:9.2f}" if power else ""))
    return total


def hold_table(cells, classes, stages, prefix_name):
    table = {}
    for name, kind in classes.items():
        if kind[0] != "hold":
            continue
        stage = next((stage for stage, names in stages if name in names), "final")
        count, area = table.get((stage, kind[1]), (0, 0.0))
        table[(stage, kind[1])] = (count + 1, area + cells[name][1])

    kinds = [kind for kind in HOLD_ORDER if any(key[1] == kind for key in table)]
    print(f"Hold cells ({prefix_name}*) by the stage that added them and the class they lead to (count, um2)")
    print(f"{'stage':10}" + "".join(f"{kind:>17}" for kind in kinds) + f"{'total':>17}")
    for stage in [stage for stage, _ in stages] + ["final", "total"]:
        chosen = {key: value for key, value in table.items() if stage in ("total", key[0])}
        if not chosen:
            continue
        line = f"{stage:10}"
        for kind in kinds + ["total"]:
            values = [value for key, value in chosen.items() if kind in ("total", key[1])]
            line += f"{sum(v[0] for v in values):>7} {sum(v[1] for v in values):9.1f}"
        print(line)


def power_table(classes, gates, power, group, figures):
    instances = sum(watts for _, watts in power.values())
    parts = {}
    for name, (master, watts) in power.items():
        kind = classes[name]
        if kind[0] == "macro":
            column = "macro"
        else:
            column = group.get(name, "combinational")
        label = {"synthesized": f"synthesized {kind[1]}", "sram gate": f"SRAM clock {kind[1]}",
                 "clock tree": kind[1] if GATE.match(master) else "clock tree buffers",
                 "hold": "hold cells", "repair": "other repair and flow cells", "macro": "macro views",
                 "physical": "physical cells"}.get(kind[0], kind[0])
        parts[(label, column)] = parts.get((label, column), 0.0) + watts

    print("Power on the workload by class of cell and sign-off group (mW)")
    columns = GROUPS + ("macro",)
    print(f"{'class':36}" + "".join(f"{column:>15}" for column in columns) + f"{'total':>10}")
    labels = []
    for label, _ in parts:
        if label not in labels:
            labels.append(label)
    for label in sorted(labels, key=lambda label: -sum(v for k, v in parts.items() if k[0] == label)):
        values = [parts.get((label, column), 0.0) for column in columns]
        print(f"{label:36}" + "".join(f"{value:15.2f}" for value in values) + f"{sum(values):10.2f}")
    sums = [sum(v for k, v in parts.items() if k[1] == column) for column in columns]
    print(f"{'instances':36}" + "".join(f"{value:15.2f}" for value in sums) + f"{instances:10.2f}")
    reported = [figures[f"{column}_power_mw"] for column in columns]
    print(f"{'sign-off figures':36}" + "".join(f"{value:15.2f}" for value in reported) + f"{figures['power_mw']:10.2f}")
    specified = figures["power_mw"] - instances
    print(f"Macro specified figures (power_mw less the instances): {specified:.2f} mW; "
          f"macro_power_mw less the views: {figures['macro_power_mw'] - sums[3]:.2f} mW")
    for column, own, other in zip(columns[:3], sums, reported):
        if abs(own - other) > 0.01:
            fail(f"{column} power from the instances is {own:.3f} mW, sign-off gives {other:.3f} mW")

    # Views and gates by the unit that holds the macro.
    print()
    print("Macro groups (mW)")
    print(f"{'unit':18} {'macro':18} {'count':>5} {'views':>9} {'per macro':>9} {'gates':>9} {'buffers':>9}")
    units = {}
    for name, (master, watts) in power.items():
        if classes[name][0] == "macro":
            key = (name.split(".", 1)[0], master)
            count, views = units.get(key, (0, 0.0))
            units[key] = (count + 1, views + watts)
    for (unit, master), (count, views) in sorted(units.items()):
        chosen = [name for name, macro in gates.items() if macro.split(".", 1)[0] == unit and power[macro][0] == master]
        gate_power = sum(power[name][1] for name in chosen if classes[name][1] == "gates")
        buffer_power = sum(power[name][1] for name in chosen if classes[name][1] == "buffers")
        print(f"{unit:18} {master:18} {count:5} {views:9.2f} {views / count:9.2f} {gate_power:9.2f} {buffer_power:9.2f}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Cell area and power by class of cell")
parser.add_argument("final", help="cell list of the final database")
parser.add_argument("--synth", required=True, help="synthesized netlist")
parser.add_argument("--stage", action="append", default=[], metavar="STAGE=LIST",
                    help="cell list of a flow stage, in flow order; a hold cell counts for the first list that holds it")
parser.add_argument("--signoff", help="sign-off run folder with report.json and power/")
parser.add_argument("--prefix", default="hold")
arguments = parser.parse_args()

cells = cell_list(arguments.final)
synthesized = synthesized_cells(arguments.synth)
stages = []
for item in arguments.stage:
    if "=" not in item:
        fail(f"--stage {item} is not STAGE=LIST")
    stage, path = item.split("=", 1)
    stages.append((stage, set(cell_list(path))))

figures = power = group = None
if arguments.signoff:
    figures, power, group = signoff_power(arguments.signoff)
    missing = set(power) ^ set(cells)
    if missing:
        fail(f"{len(missing)} instances in only one of {arguments.final} and the power run, e.g. {sorted(missing)[0]}")

classes, gates = classify(cells, synthesized, arguments.prefix)
total = area_table(cells, classes, synthesized, power, arguments.final)
if figures and "cell_area_um2" in figures:
    print(f"Sign-off cell_area_um2: {figures['cell_area_um2']:.2f} um2 (this budget {total:.2f}, difference {total - figures['cell_area_um2']:+.2f})")
elif figures:
    print("Sign-off cell_area_um2: not in this run's report")

if stages:
    print()
    hold_table(cells, classes, stages, arguments.prefix)
if power:
    print()
    power_table(classes, gates, power, group, figures)
