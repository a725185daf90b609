#!/usr/bin/env python3
# ============================================================================
# metal_patch.py : page-0 guard patch on spare cells
# ============================================================================
"""Writes the gate-level patch of the page-0 guard and its connections.

Usage: metal_patch.py [--literals FILE | --arrival FILE] NETLIST DEF SPARES OUT_DIR

NETLIST and DEF are the revised layout's final netlist and DEF, SPARES the
floorplan's list of spare cells. The patch names only spare and tie cells,
picked from the clusters nearest the logic that each cell joins.
--literals writes the FIFO head nets that the zero detect reads, one a
line with its driver pin, and stops. --arrival reads their latest arrival
times (net and ps a line), and the detect then takes the latest ones last.
"""

import glob
import gzip
import itertools
import math
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
BUFFERS = re.compile(r"^(BUF|INV|HB|CKINVDC)")
INVERTERS = ("INV", "CKINVDC")
LIBRARIES = "platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*"


def fail(message):
    sys.exit(f"metal patch: {message}")


# ----------------------------------------------------------------------------
# Netlist and places
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = open(path).read()
    cells, driver, loads = {}, {}, {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s\)]+)\s*\)", body):
            pins[pin] = net.lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        fail(f"no cells read from {path}")
    return cells, driver, loads


def read_places(path):
    places = {}
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if not places:
        fail(f"no placed components read from {path}")
    return places


def read_spares(path):
    spares = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7:
            fail(f"bad spare line '{line.strip()}'")
        cluster, name, master, x, y, orient, clock = fields
        spares.append({"cluster": int(cluster), "name": name, "master": master,
                       "x": float(x), "y": float(y), "clock": clock})
    if not spares:
        fail(f"no spares in {path}")
    return spares


def read_functions():
    """Output functions of the cells, from the slow corner's Liberty."""
    functions = {}
    paths = glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), LIBRARIES))
    if not paths:
        fail(f"no Liberty files under $FLOW_HOME/{LIBRARIES}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\((\S+)\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\((\w+)\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)";', line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\b([A-Z]\w*)\b", lambda match: repr(bool(values[match.group(1)])), expression)
    return eval(expression)


# ----------------------------------------------------------------------------
# Nets of the revised layout that the guard joins
# ----------------------------------------------------------------------------
def output_of(cells, name):
    master, pins = cells[name]
    outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
    if len(outputs) != 1:
        fail(f"{name} has {len(outputs)} outputs")
    return outputs[0]


def endpoints(cells, loads, net):
    """Registers and macros that a net reaches through logic."""
    seen, found, queue = set(), set(), [net]
    while queue:
        current = queue.pop()
        for name, pin in loads.get(current, []):
            master = cells[name][0]
            if master.startswith(("SDFH", "DFF", "fakeram", "ICG")):
                found.add(name)
            elif name not in seen:
                seen.add(name)
                queue += [net for pin, net in cells[name][1].items() if pin in OUTPUT_PINS]
    return found


def flop(cells, prefix):
    names = [name for name in cells if name.startswith(prefix + "$")]
    if len(names) != 1:
        fail(f"{len(names)} registers named {prefix}")
    return names[0]


def source_of(cells, driver, net):
    """Net ahead of a chain of buffers and inverters, and its inversions."""
    inversions = 0
    while net in driver and BUFFERS.match(cells[driver[net][0]][0]):
        inversions += cells[driver[net][0]][0].startswith(INVERTERS)
        net = cells[driver[net][0]][1]["A"]
    return net, inversions % 2


def head_literals(cells, driver, functions, name, load, hold, limit):
    """Nets whose values mark the register's FIFO head bit as zero.

    The register's next value must be (load ? head : state), with the head
    a function of nets that the logic, cut at depth limit, leaves free.
    Returns a list of (net, value) such that the head bit is zero exactly
    when every net has its value, or None where the cut gives no such list.
    With hold set, the shared source is high where the register keeps its
    state, so it stands for the enable inverted.
    """
    state = cells[name][1]["QN"]
    leaves = {}

    def registered(net):
        return cells[driver[net][0]][0].startswith(("SDFH", "DFF", "DHL", "DLL", "ICG", "fakeram"))

    def value(net, assignment, depth):
        root, inverted = source_of(cells, driver, net)
        if root == load:
            return bool(assignment["load"]) ^ bool(inverted) ^ hold
        if root == state:
            return (not assignment["state"]) ^ bool(inverted)
        if net not in leaves and (depth >= limit or net not in driver or registered(net)):
            leaves[net] = len(leaves)
        if net in leaves:
            return bool(assignment["leaves"][leaves[net]])
        cell, pin = driver[net]
        master, pins = cells[cell]
        if (master, pin) not in functions:
            fail(f"no function for {master}/{pin}")
        inputs = {other: value(source, assignment, depth + 1) for other, source in pins.items() if other not in OUTPUT_PINS}
        return evaluate(functions[(master, pin)], inputs)

    next_net = cells[name][1]["D"]
    value(next_net, {"load": 0, "state": 0, "leaves": [0] * 64}, 0)
    count = len(leaves)
    if not count or count > 8:
        return None
    zeros = []
    for values in itertools.product((0, 1), repeat=count):
        held = [value(next_net, {"load": 0, "state": state_value, "leaves": list(values)}, 0) for state_value in (0, 1)]
        loaded = [value(next_net, {"load": 1, "state": state_value, "leaves": list(values)}, 0) for state_value in (0, 1)]
        if held != [False, True] or loaded[0] != loaded[1]:
            return None
        if not loaded[0]:
            zeros.append(values)
    literals = []
    for index in range(count):
        seen = {values[index] for values in zeros}
        if len(seen) == 1:
            literals.append((index, seen.pop()))
    if not zeros or len(zeros) != 2 ** (count - len(literals)):
        return None
    nets = {index: net for net, index in leaves.items()}
    return [(nets[index], level) for index, level in literals]


def expand_literal(cells, driver, net, level):
    """The same condition one gate further back, where that gate makes it
    a product of its inputs (an AND at one, an OR at zero, their inverses
    and buffers), else None."""
    if net not in driver:
        return None
    name, _ = driver[net]
    master, pins = cells[name]
    inputs = [source for pin, source in pins.items() if pin not in OUTPUT_PINS]
    kind = re.match(r"[A-Z]+", master).group(0)
    if kind in ("INV", "CKINVDC", "BUF", "HB"):
        return [(inputs[0], level ^ (kind in INVERTERS))]
    if (kind == "AND" and level) or (kind == "NAND" and not level):
        return [(source, 1) for source in inputs]
    if (kind == "OR" and not level) or (kind == "NOR" and level):
        return [(source, 0) for source in inputs]
    return None


def head_bits(cells, driver, loads, functions):
    """The post register's load enable, an inverted copy of it, and the
    literals that mark the FIFO head's page ID as zero. The enable is the
    one source that every bit's next value shares."""
    bits = [flop(cells, f"u_host_link.post_page[{bit}]") for bit in range(28)]
    shared = None
    for name in bits:
        sources = set()
        next_cell = driver[cells[name][1]["D"]][0]
        for pin, net in cells[next_cell][1].items():
            if pin in OUTPUT_PINS:
                continue
            sources.add(source_of(cells, driver, net)[0])
            if net in driver and not BUFFERS.match(cells[driver[net][0]][0]):
                for inner_pin, inner in cells[driver[net][0]][1].items():
                    if inner_pin not in OUTPUT_PINS:
                        sources.add(source_of(cells, driver, inner)[0])
        shared = sources if shared is None else shared & sources
    # Inputs of a shared source's own gate are shared through it and go.
    shared = {net for net in shared or ()
              if not any(net in cells[driver[other][0]][1].values() for other in shared if other != net and other in driver)}
    if len(shared) != 1:
        fail(f"the post register's bits share {len(shared)} sources, not one enable")
    load = shared.pop()

    # Synthesis may share the enable or its inverse. The polarity is the one
    # under which every bit's next value is a choice of head and state.
    for hold in (False, True):
        literals = []
        for bit, name in enumerate(bits):
            found = next((result for limit in (1, 2, 3, 4)
                          for result in [head_literals(cells, driver, functions, name, load, hold, limit)] if result), None)
            if found is None:
                break
            literals += [(net, level, bit) for net, level in found]
        else:
            break
    else:
        fail(f"post_page[{bit}] next value is no choice of a FIFO head and its state")

    copies = [[net for net in driver if source_of(cells, driver, net) == (load, level)] for level in (0, 1)]
    true_copies, inverted = (copies[1], copies[0]) if hold else (copies[0], copies[1])
    if not inverted or not true_copies:
        fail("no copy of the post register's load enable in both polarities")
    def widest(nets):
        return max(nets, key=lambda net: (len(loads.get(net, [])), net))
    enable = load if not hold else widest(true_copies)
    return enable, widest(inverted), literals


def find_anchors(cells, driver, loads, functions):
    anchors = {}

    # FIFO head literals and the post register's load enable
    load, load_inverted, literals = head_bits(cells, driver, loads, functions)
    anchors["load"] = load
    anchors["load_n"] = load_inverted
    anchors["literals"] = literals

    # Post valid, true polarity, through the flop's buffer tree. The loads
    # whose logic ends only in the page pools take the gated copy. Synthesis
    # may put an inverter of its own (named after its unit) straight after
    # the flop, so plain inverters and buffers are followed whatever their
    # name.
    valid_flop = flop(cells, "u_host_link.post_valid")
    tree = [(cells[valid_flop][1]["QN"], 1)]
    pool_loads, other_loads, pool_nets = [], [], set()
    while tree:
        net, inverted = tree.pop()
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if BUFFERS.match(master) and (not name.startswith("u_") or master.startswith(INVERTERS + ("BUF",))):
                tree.append((output_of(cells, name), inverted ^ master.startswith(INVERTERS)))
                continue
            if master.startswith("SDFH"):
                other_loads.append((name, pin, net, inverted))
                continue
            ends = endpoints(cells, loads, output_of(cells, name))
            if ends and all(end.startswith("u_page_pools.") for end in ends):
                if inverted:
                    fail(f"pool load {name}/{pin} takes post valid inverted")
                pool_loads.append((name, pin))
                pool_nets.add(net)
            else:
                other_loads.append((name, pin, net, inverted))
    if not pool_nets or len(pool_loads) < 2:
        fail(f"post valid reaches the pools over {len(pool_nets)} nets, {len(pool_loads)} loads")
    # Where repair split the pools' loads over buffers, the gate takes the
    # net nearest the register and drives them all.
    def depth(net):
        steps = 0
        while net in driver and BUFFERS.match(cells[driver[net][0]][0]):
            net = cells[driver[net][0]][1]["A"]
            steps += 1
        return steps
    anchors["post_valid"] = min(pool_nets, key=lambda net: (depth(net), net))
    anchors["post_valid_n"] = cells[valid_flop][1]["QN"]
    anchors["pool_loads"] = pool_loads

    # Post ready: the post valid register holds while the addressed pool
    # is not ready, so its next state has a term of post valid and the
    # inverted ready.
    next_cell = driver[cells[valid_flop][1]["D"]][0]
    master, pins = cells[next_cell]
    ready = None
    for pin, net in pins.items():
        if pin in OUTPUT_PINS or net not in driver:
            continue
        # The inverted ready comes through inverters and buffers, or from a
        # NOR whose other input is the inverted post valid.
        root, inverted = source_of(cells, driver, net)
        if inverted:
            candidates = [root]
        elif root in driver and cells[driver[root][0]][0].startswith("NOR2"):
            nor = cells[driver[root][0]][1]
            candidates = [source for source, parity in (source_of(cells, driver, nor[pin]) for pin in ("A", "B")) if not parity]
        else:
            continue
        for candidate in candidates:
            inputs = fan_in_registers(cells, driver, candidate)
            if any(".post_pool[" in name for name in inputs) and any(name.startswith("u_tracker.") for name in inputs):
                ready = candidate
    if ready is None:
        fail(f"no post ready term found at {next_cell} ({master})")
    anchors["post_ready"] = ready

    # Drop of the pools: the net behind the reset gate of the counter's
    # arrival register, through its buffers, whose cone holds every pool's
    # drop register
    arrival = flop(cells, "u_ingress.post_drop_arrived")
    gate = driver[cells[arrival][1]["D"]][0]
    pool_drop = None
    for pin, net in cells[gate][1].items():
        if pin in OUTPUT_PINS:
            continue
        current = net
        inverters = 0
        while current in driver and BUFFERS.match(cells[driver[current][0]][0]) \
                and not driver[current][0].startswith("u_"):
            inverters += cells[driver[current][0]][0].startswith(INVERTERS)
            current = cells[driver[current][0]][1]["A"]
        inputs = fan_in_registers(cells, driver, current)
        drops = [name for name in inputs if name.endswith("post_drop$_SDFF_PP0_")]
        if len(drops) == 8 and len(inputs) == 8:
            if inverters % 2:
                fail(f"the pool drop reaches {gate}/{pin} inverted")
            pool_drop = (current, net)
    if pool_drop is None:
        fail("no pool drop net found at the counter's arrival register")
    anchors["pool_drop"] = pool_drop[0]
    anchors["pool_drop_loads"] = list(loads[pool_drop[0]])
    return anchors


def fan_in_registers(cells, driver, net, depth=12):
    found, seen, queue = set(), set(), [(net, 0)]
    while queue:
        current, level = queue.pop()
        if current not in driver:
            continue
        name, _ = driver[current]
        master, pins = cells[name]
        if master.startswith(("SDFH", "DFF", "fakeram")):
            found.add(name)
            continue
        if name in seen or level >= depth:
            continue
        seen.add(name)
        for pin, source in pins.items():
            if pin not in OUTPUT_PINS:
                queue.append((source, level + 1))
    return found


# ----------------------------------------------------------------------------
# Guard as spare cells
# ----------------------------------------------------------------------------
# The RTL splits the zero flag into two, each for fourteen bits of the page
FLAG_COUNT = 2
FLAG_BITS = 14

# Width of a column of clusters that one compare keeps to, in um
DROP_SPAN = 110.0
COLUMN_WIDTH = 16.0

# The latest literals that are read a gate further back
EXPANDED = 0

# Estimated delays of the tree's cells, in ps, with a short wire
TREE_DELAY = {"and4": 40.0, "or4": 50.0, "nor2": 20.0}


def combine(guard, items, kind, role, pad, limit, group):
    """Huffman tree: the earliest items are combined first, so that the
    latest literals pass the fewest gates. Items are (arrival, net). An AND
    pads with a repeated input, since a tie-high that is first connected
    would read as a cell added to the netlist."""
    items = sorted(items)
    while len(items) > limit:
        taken, items = items[:group], items[group:]
        output = f"{role}_{len(guard)}"
        inputs = [net for _, net in taken]
        inputs += [inputs[-1] if pad == "repeat" else pad] * (4 - len(taken))
        guard.append((output, kind, dict(zip("ABCD" if group == 4 else "AB", inputs)), output))
        items = sorted(items + [(max(arrival for arrival, _ in taken) + TREE_DELAY[kind], output)])
    return items


# Each entry of the guard: role, spare kind, pins as pin -> patch net and
# output net. Nets named tie_low and tie_high are the ties of the cell's own
# cluster.
def build_guard(anchors, slack):
    ports = {}
    parts = [([], []) for _ in range(FLAG_COUNT)]
    for index, (net, level, bit) in enumerate(anchors["literals"]):
        port = f"head_{'one' if level else 'zero'}_{index}"
        ports[port] = net
        parts[bit // FLAG_BITS][0 if level else 1].append((-slack.get(net, 0.0), port))

    # Fourteen bits of the head's page ID are zero when each of their
    # literals holds: every literal of value one and none of value zero
    # (nor2 in pairs). The literals are combined earliest first, and the
    # last one enters the flag's select directly, beside the load enable
    # and three others. Each flag loads with the post register and holds
    # otherwise. A flag's QN reads "these bits are zero".
    guard = []
    flags = []
    for part, (ones, zeros) in enumerate(parts):
        zeros = sorted(zeros)
        while zeros:
            pair, zeros = zeros[:2], zeros[2:]
            output = f"head_nor_{part}_{len(guard)}"
            nets = [net for _, net in pair] + ["tie_low"] * (2 - len(pair))
            guard.append((output, "nor2", {"A": nets[0], "B": nets[1]}, output))
            ones.append((max(arrival for arrival, _ in pair) + TREE_DELAY["nor2"], output))
        ones = combine(guard, ones, "and4", f"head_and_{part}", "repeat", 4, 4)
        early = [net for _, net in ones[:-1]] + ["load"] * (4 - len(ones))
        flag = f"page_zero_{part}"
        guard += [
            (f"zero_load_{part}", "and4", dict(zip("ABCD", ["load"] + early)), f"head_zero_load_{part}"),
            (f"zero_select_{part}", "aoi22",
             {"A1": f"head_zero_load_{part}", "A2": ones[-1][1], "B1": "load_n", "B2": flag}, f"page_nonzero_next_{part}"),
            (f"zero_flop_{part}", "flop", {"D": f"page_nonzero_next_{part}"}, flag),
        ]
        flags.append(flag)

    # A post enters the pools only with some bit set: one gate takes both
    # flags and the post valid register's inverted output, in place of the
    # inverter that drove the pools. That output crosses to the pools
    # through a strong buffer beside the register. A post of page 0 is
    # counted when its pool takes it.
    guard += [
        ("valid_buffer", "buf", {"A": "post_valid_n"}, "post_valid_n_strong"),
        ("pool_gate", "aoi22", {"A1": flags[0], "A2": flags[1], "B1": "post_valid_n_strong", "B2": "post_valid_n_strong"},
         "post_valid_pools"),
        ("drop_and", "and4", {"A": "post_valid", "B": "post_ready", "C": flags[0], "D": flags[1]}, "zero_taken"),
        ("drop_invert", "inv", {"A": "zero_taken"}, "zero_drop_next_n"),
        ("drop_flop", "flop", {"D": "zero_drop_next_n"}, "zero_drop"),
        ("drop_merge", "or4", {"A": "pool_drop", "B": "zero_drop", "C": "tie_low", "D": "tie_low"}, "post_drop"),
    ]
    return guard, ports


def main():
    arguments = sys.argv[1:]
    literal_file = arrival_file = None
    if len(arguments) == 6 and arguments[0] in ("--literals", "--arrival"):
        option, path = arguments[:2]
        arguments = arguments[2:]
        literal_file, arrival_file = (path, None) if option == "--literals" else (None, path)
    if len(arguments) != 4:
        sys.exit(__doc__)
    netlist, def_path, spares_path, out_dir = arguments
    cells, driver, loads = read_netlist(netlist)
    places = read_places(def_path)
    spares = read_spares(spares_path)
    anchors = find_anchors(cells, driver, loads, read_functions())
    if literal_file:
        nets = {net for net, _, _ in anchors["literals"]}
        for net, level, _ in anchors["literals"]:
            nets.update(source for source, _ in expand_literal(cells, driver, net, level) or [])
        with open(literal_file, "w") as handle:
            for net in sorted(nets):
                if net in driver:
                    name, pin = driver[net]
                    handle.write(f"{net} {name}/{pin}\n")
        print(f"metal patch: {len(anchors['literals'])} head literals and their inputs in {literal_file}")
        return
    arrival = {}
    slack = {}
    if arrival_file:
        for line in open(arrival_file):
            fields = line.split()
            if len(fields) != 3:
                fail(f"bad arrival line '{line.strip()}'")
            arrival[fields[0]] = float(fields[1])
            slack[fields[0]] = float(fields[2])
        missing = [net for net, _, _ in anchors["literals"] if net not in arrival]
        if missing:
            fail(f"{len(missing)} head literals have no arrival in {arrival_file}")

        # The latest literals are read one gate further back, where that
        # gate gains more than a level of the compare's tree.
        latest = sorted((arrival[net] for net, _, _ in anchors["literals"]), reverse=True)
        expanded = []
        for net, level, bit in anchors["literals"]:
            inputs = expand_literal(cells, driver, net, level)
            if inputs and EXPANDED and arrival[net] >= latest[min(EXPANDED, len(latest)) - 1] and all(
                    source in arrival and arrival[net] - arrival[source] > TREE_DELAY["and4"] for source, _ in inputs):
                expanded += [(source, value, bit) for source, value in inputs]
            else:
                expanded.append((net, level, bit))
        seen = set()
        anchors["literals"] = [literal for literal in expanded if not (literal[:2] in seen or seen.add(literal[:2]))]
    guard, literal_ports = build_guard(anchors, slack)
    base_ports = dict(literal_ports)
    for port in ("load", "load_n", "post_valid", "post_valid_n", "post_ready", "pool_drop"):
        base_ports[port] = anchors[port]

    # Places of the base nets, as the mean of their pins' cells
    def mean(points):
        if not points:
            fail("a patch net has no placed pin")
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def net_place(net):
        points = [places[name] for name, _ in loads.get(net, []) if name in places]
        if net in driver and driver[net][0] in places:
            points.append(places[driver[net][0]])
        return mean(points)

    known = {port: net_place(net) for port, net in base_ports.items()}
    known["post_valid_pools"] = mean([places[name] for name, _ in anchors["pool_loads"]])
    known["post_drop"] = mean([places[name] for name, _ in anchors["pool_drop_loads"]])

    # Free spares by kind, with their cluster's tie cells
    free = {}
    ties = {}
    for spare in spares:
        kind = re.sub(r"_\d+$", "", spare["name"].split("_", 2)[2])
        if kind in ("tielo", "tiehi"):
            ties[(spare["cluster"], kind)] = spare["name"]
        elif spare["name"] not in cells:
            fail(f"spare {spare['name']} is not in the netlist")
        else:
            free.setdefault(kind, []).append(spare)

    # A cell that drives base pins stands by them. The flags stand by the
    # pools' gate, whose path has less slack, and their selects halfway
    # between their inputs and the gate. The compare's gates stand between
    # their inputs and their flag's select, the others between their pins.
    part_places = {}
    for net, level, bit in anchors["literals"]:
        part_places.setdefault(bit // FLAG_BITS, []).append(net_place(net))
    select_places = {part: mean([mean(points), known["post_valid_pools"]]) for part, points in part_places.items()}
    # Each flag's select takes its gate first, since a cluster has one
    # AOI22, and its load gate then stands beside it.
    first = [entry for prefix in ("zero_select_", "zero_load_") for entry in guard if entry[0].startswith(prefix)]
    order = first + [entry for entry in guard if entry not in first]
    placed_roles = {}
    used = []
    for role, kind, pins, output in order:
        part = re.match(r"(head_(and|nor)|zero_(load|select))_(\d+)", role)
        if output in ("post_valid_pools", "post_drop"):
            target = known[output]
        elif role == "valid_buffer":
            target = places[driver[anchors["post_valid_n"]][0]]
        elif role.startswith("zero_flop_"):
            target = known["post_valid_pools"]
        elif part and role.startswith("zero_load_"):
            target = placed_roles[f"zero_select_{part.group(4)}"]
        elif part and role.startswith("zero_"):
            target = select_places[int(part.group(4))]
        elif part:
            inputs = mean([known[net] for net in pins.values() if net in known])
            target = mean([inputs, select_places[int(part.group(4))]])
        else:
            target = mean([known[net] for net in list(pins.values()) + [output] if net in known])
        candidates = [spare for spare in free.get(kind, []) if kind != "flop" or spare["clock"] == "core_clk"]
        select = placed_roles.get(f"zero_select_{part.group(4)}") if part else None
        if select and not role.startswith("zero_"):
            # Each compare keeps to the column of clusters of its select,
            # so that the two compares do not take each other's gates.
            column = [spare for spare in candidates if abs(spare["x"] - select[0]) < COLUMN_WIDTH / 2]
            candidates = column or candidates
        if not candidates:
            fail(f"no free spare {kind} for {role}")
        # The compare's gates also keep near their flag's select.
        anchor = select_places[int(part.group(4))] if part else target
        spare = min(candidates, key=lambda item: (math.hypot(item["x"] - target[0], item["y"] - target[1])
                                                  + 0.5 * math.hypot(item["x"] - anchor[0], item["y"] - anchor[1]),
                                                  item["name"]))
        free[kind].remove(spare)
        known.setdefault(output, (spare["x"], spare["y"]))
        placed_roles[role] = (spare["x"], spare["y"])
        used.append((role, spare, pins, output, math.hypot(spare["x"] - target[0], spare["y"] - target[1])))

    # The counter's merge stands by the pool drop's gate, which can be far
    # from the drop flop beside the pools. The flop then reaches it through
    # spare buffers spaced along the way, so that no wire is longer than
    # DROP_SPAN.
    roles = {role: (spare, pins) for role, spare, pins, _, _ in used}
    start, (end, merge_pins) = roles["drop_flop"][0], roles["drop_merge"]
    length = abs(end["x"] - start["x"]) + abs(end["y"] - start["y"])
    steps = max(0, math.ceil(length / DROP_SPAN) - 1)
    net = "zero_drop"
    for step in range(1, steps + 1):
        point = (start["x"] + (end["x"] - start["x"]) * step / (steps + 1),
                 start["y"] + (end["y"] - start["y"]) * step / (steps + 1))
        if not free.get("buf"):
            fail(f"no free spare buf for drop_buffer_{step}")
        spare = min(free["buf"], key=lambda item: (abs(item["x"] - point[0]) + abs(item["y"] - point[1]), item["name"]))
        free["buf"].remove(spare)
        used.append((f"drop_buffer_{step}", spare, {"A": net}, f"zero_drop_{step}",
                     math.hypot(spare["x"] - point[0], spare["y"] - point[1])))
        net = f"zero_drop_{step}"
    merge_pins["B"] = net

    # Patch netlist
    base_inputs = list(base_ports)
    tie_ports = sorted({f"{net}_{spare['cluster']:02d}" for _, spare, pins, _, _ in used
                        for net in pins.values() if net in ("tie_low", "tie_high")})
    outputs = ["post_valid_pools", "post_drop"]
    wires = [output for _, _, _, output, _ in used if output not in outputs]
    lines = [
        "// " + "=" * 76,
        "// patch.v : page-0 guard on spare cells",
        "// " + "=" * 76,
        "// Written by flow/metal_patch.py from the revised layout; do not edit.",
        "// Pins left out keep their base connections (clock, scan enable and",
        "// scan input of the flops, tied inputs of partly used gates).",
        f"module kangra_metal_patch({', '.join(base_inputs + tie_ports + outputs)});",
    ]
    lines += [f"  input {name};" for name in base_inputs + tie_ports]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  wire {name};" for name in wires]
    for role, spare, pins, output, _ in used:
        connections = []
        for pin, net in pins.items():
            if net in ("tie_low", "tie_high"):
                net = f"{net}_{spare['cluster']:02d}"
            connections.append(f".{pin}({net})")
        output_pin = "QN" if spare["master"].startswith("SDFH") else "Y"
        connections.append(f".{output_pin}({output})")
        lines.append(f"  {spare['master']} {spare['name']} ({', '.join(connections)});  // {role}")
    lines.append("endmodule")
    with open(f"{out_dir}/patch.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Connections to the base
    rows = [
        "# " + "=" * 76,
        "# connections.tsv : ports of the page-0 guard on the revised layout",
        "# " + "=" * 76,
        "# Written by flow/metal_patch.py from the revised layout; do not edit.",
        "# input: port <- net of a base pin; tie: port <- a cluster's tie output;",
        "# output: port -> a base pin, taken off its net.",
    ]
    for port, net in base_ports.items():
        if net not in driver:
            fail(f"base net {net} of {port} has no driver")
        name, pin = driver[net]
        rows.append(f"input\t{port}\t{name}/{pin}")
    for port in tie_ports:
        tie_kind, tie_pin = ("tielo", "L") if port.startswith("tie_low") else ("tiehi", "H")
        rows.append(f"tie\t{port}\t{ties[(int(port.rsplit('_', 1)[1]), tie_kind)]}/{tie_pin}")
    for name, pin in sorted(anchors["pool_loads"]):
        rows.append(f"output\tpost_valid_pools\t{name}/{pin}")
    for name, pin in sorted(anchors["pool_drop_loads"]):
        rows.append(f"output\tpost_drop\t{name}/{pin}")
    with open(f"{out_dir}/connections.tsv", "w") as handle:
        handle.write("\n".join(rows) + "\n")

    clusters = sorted({spare["cluster"] for _, spare, _, _, _ in used})
    print(f"metal patch: {len(used)} spare cells in {len(clusters)} clusters ({', '.join(map(str, clusters))}), "
          f"{len(anchors['literals'])} head literals, {len(anchors['pool_loads'])} pool loads of post valid, "
          f"{len(anchors['pool_drop_loads'])} loads of the pool drop")
    for role, spare, _, _, distance in used:
        print(f"metal patch: {role:14s} {spare['name']:18s} cluster {spare['cluster']:2d} at "
              f"({spare['x']:7.2f}, {spare['y']:6.2f}), {distance:5.1f} um from its pins")


if __name__ == "__main__":
    main()
