#!/usr/bin/env python3
# ============================================================================
# hold_gap.py : hold gap and hold cells by endpoint class
# ============================================================================

import argparse
import re
import sys

CLASSES = ("sram", "scan", "reg", "port")
READINGS = ("placement", "global_route", "extraction")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")


def endpoint_class(pin, master):
    if master == "port":
        return "port"
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith("SDFH") and pin.endswith("/SI"):
        return "scan"
    if SEQUENTIAL.match(master):
        return "reg"
    return "logic"


def percentile(values, share):
    ordered = sorted(values)
    rank = max(0, min(len(ordered) - 1, int(round(share * len(ordered))) - 1))
    return ordered[rank]


# ----------------------------------------------------------------------------
# Gap between flow readings and sign-off
# ----------------------------------------------------------------------------
def read_slacks(path):
    slacks = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        for line in file:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            slacks[row["pin"]] = row
    if not slacks:
        sys.exit(f"hold gap: {path} holds no endpoint")
    return slacks


def gap(arguments):
    files = {"placement": arguments.placement, "global_route": arguments.global_route,
             "extraction": arguments.extraction, "signoff": arguments.signoff}
    readings = {name: read_slacks(path) for name, path in files.items()}
    signoff = readings["signoff"]
    for name in READINGS:
        missing = set(signoff) ^ set(readings[name])
        if missing:
            print(f"hold gap: {len(missing)} endpoints in only one of {name} and signoff, e.g. {sorted(missing)[0]}")

    rows = []
    for pin, end in signoff.items():
        if not all(pin in readings[name] for name in READINGS):
            continue
        rows.append({
            "pin": pin,
            "class": endpoint_class(pin, end["master"]),
            "slack": {name: float(readings[name][pin]["slack_ps"]) for name in files},
            "start": {name: readings[name][pin]["startpoint"] for name in files},
        })

    if arguments.joined:
        with open(arguments.joined, "w") as file:
            print("pin\tclass\t" + "\t".join(f"slack_{name}" for name in files), file=file)
            for row in rows:
                print(row["pin"], row["class"], *(f"{row['slack'][name]:.2f}" for name in files), sep="\t", file=file)

    unknown = [row["pin"] for row in rows if row["class"] == "logic"]
    if unknown:
        sys.exit(f"hold gap: {len(unknown)} endpoints of no class, e.g. {unknown[0]}")

    print(f"Endpoints with sign-off hold slack under {arguments.limit:g} ps, gap = flow reading - sign-off (ps)")
    print(f"{'class':6} {'count':>6} {'reading':13} {'worst':>7} {'p99':>7} {'p95':>7} {'median':>7} "
          f"{'worst<' + format(arguments.tight, 'g'):>9} {'start differs':>13}")
    for name in CLASSES + ("all",):
        chosen = [row for row in rows if (name == "all" or row["class"] == name) and row["slack"]["signoff"] < arguments.limit]
        tight = [row for row in chosen if row["slack"]["signoff"] < arguments.tight]
        if not chosen:
            print(f"{name:6} {0:6}")
            continue
        for reading in READINGS:
            gaps = [row["slack"][reading] - row["slack"]["signoff"] for row in chosen]
            tight_gaps = [row["slack"][reading] - row["slack"]["signoff"] for row in tight]
            differs = sum(row["start"][reading] != row["start"]["signoff"] for row in chosen)
            worst_tight = f"{max(tight_gaps):9.2f}" if tight_gaps else f"{'-':>9}"
            print(f"{name:6} {len(chosen):6} {reading:13} {max(gaps):7.2f} {percentile(gaps, 0.99):7.2f} "
                  f"{percentile(gaps, 0.95):7.2f} {percentile(gaps, 0.50):7.2f} {worst_tight} {differs:13}")

    print()
    print(f"Sign-off hold slack of the same endpoints (ps)")
    print(f"{'class':6} {'count':>6} {'<' + format(arguments.tight, 'g'):>6} {'worst':>7} {'p1':>7} {'p5':>7} {'median':>7}")
    for name in CLASSES + ("all",):
        slacks = [row["slack"]["signoff"] for row in rows
                  if (name == "all" or row["class"] == name) and row["slack"]["signoff"] < arguments.limit]
        if not slacks:
            continue
        under = sum(slack < arguments.tight for slack in slacks)
        print(f"{name:6} {len(slacks):6} {under:6} {min(slacks):7.2f} {percentile(slacks, 0.01):7.2f} "
              f"{percentile(slacks, 0.05):7.2f} {percentile(slacks, 0.50):7.2f}")


# ----------------------------------------------------------------------------
# Hold cells by stage and class
# ----------------------------------------------------------------------------
def read_cells(path):
    cells = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            name = fields[0].replace("\\", "")
            loads = fields[3].replace("\\", "").split() if len(fields) > 3 else []
            cells[name] = (fields[1], float(fields[2]), [load.rsplit("|", 1) for load in loads])
    if not cells:
        sys.exit(f"hold cells: {path} holds no cell")
    return cells


def load_class(cells, pin, master, seen):
    # A buffer with one load passes its class on from that load.
    instance = pin.rsplit("/", 1)[0]
    if master != "port" and BUFFER.match(master) and instance in cells and instance not in seen:
        loads = cells[instance][2]
        if len(loads) == 1:
            seen.add(instance)
            return load_class(cells, *loads[0], seen)
        classes = {load_class(cells, *load, seen) for load in loads}
        return classes.pop() if len(classes) == 1 else "mixed"
    return endpoint_class(pin, master)


def hold_cells(arguments):
    final = read_cells(arguments.final)
    stages = []
    for item in arguments.stages:
        stage, path = item.split("=", 1)
        stages.append((stage, set(read_cells(path))))

    table = {}
    for name, (master, area, loads) in final.items():
        if not name.startswith(arguments.prefix):
            continue
        stage = next((stage for stage, names in stages if name in names), "final")
        classes = {load_class(final, *load, {name}) for load in loads}
        kind = classes.pop() if len(classes) == 1 else ("none" if not classes else "mixed")
        count, total = table.get((stage, kind), (0, 0.0))
        table[(stage, kind)] = (count + 1, total + area)

    kinds = [kind for kind in CLASSES + ("logic", "mixed", "none") if any(key[1] == kind for key in table)]
    order = [stage for stage, _ in stages] + ["final"]
    print(f"Cells named {arguments.prefix}* in {arguments.final}, by the stage that added them and the class they lead to")
    print(f"{'stage':14}" + "".join(f"{kind:>16}" for kind in kinds) + f"{'total':>16}")
    for stage in order + ["total"]:
        cells = [value for key, value in table.items() if stage in ("total", key[0])]
        if not cells:
            continue
        line = f"{stage:14}"
        for kind in kinds:
            count, area = (sum(v[0] for k, v in table.items() if k[1] == kind and stage in ("total", k[0])),
                           sum(v[1] for k, v in table.items() if k[1] == kind and stage in ("total", k[0])))
            line += f"{count:>7} {area:8.1f}"
        line += f"{sum(c for c, _ in cells):>7} {sum(a for _, a in cells):8.1f}"
        print(line)
    print("(each column: count, area in um2)")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Hold gap and hold cells by endpoint class")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("gap", help="gap between flow readings and sign-off by class")
    command.add_argument("--placement", required=True)
    command.add_argument("--global-route", required=True)
    command.add_argument("--extraction", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--joined", help="TSV of every endpoint's slack under each reading")
    command.add_argument("--limit", type=float, default=60.0)
    command.add_argument("--tight", type=float, default=20.0)
    command.set_defaults(run=gap)

    command = commands.add_parser("cells", help="hold cells by the stage that added them and their class")
    command.add_argument("final", help="cell list of the final database")
    command.add_argument("stages", nargs="+", help="STAGE=LIST in flow order; a cell counts for the first list that holds it")
    command.add_argument("--prefix", default="hold")
    command.set_defaults(run=hold_cells)

    arguments = parser.parse_args()
    arguments.run(arguments)
