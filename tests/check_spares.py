#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare-cell clusters in a layout
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys

SUFFIX = '_ASAP7_75t_L'
CLUSTER_MIX = {
    'SDFHx1': 2, 'AND4x1': 2, 'OR4x1': 2, 'NAND2x1': 2, 'NOR2x1': 2,
    'AOI22x1': 1, 'OAI22x1': 1, 'XOR2x2': 1, 'INVx1': 2, 'BUFx4f': 1,
    'TIELOx1': 1, 'TIEHIx1': 1,
}
FLOP = 'SDFHx1' + SUFFIX
TIE_LOW = 'TIELOx1' + SUFFIX
CLOCKS = ('core_clk', 'host_clk')
ORIENTS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')

SCAN_ENABLE = 'scan_en'
SCAN_IN = re.compile(r'scan_in(\[\d+\])?$')
SCAN_OUT = re.compile(r'scan_out(\[\d+\])?$')
SPARE_NAME = re.compile(r'spare_(\d+)_\w+$')
BUFFER = re.compile(r'(BUF|HB)')
INVERTER = re.compile(r'(INV|CKINV)')
CLOCK_GATE = re.compile(r'ICG')
PHYSICAL = re.compile(r'(FILLER|FILLERxp5|DECAP|TAPCELL)')

DISTANCE_GOAL = 30.0
TRACE_LIMIT = 200
FAULTS_SHOWN = 200


class Fault(Exception):
    pass


def base_name(master):
    return master.split('_ASAP7_75t_')[0]


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------
def read_views(paths):
    views = {}
    for path in paths:
        name = macro = pin = None
        with open(path, encoding='latin-1') as lef:
            for line in lef:
                tokens = line.split()
                if not tokens:
                    continue
                key = tokens[0]
                if key == 'MACRO':
                    name, macro, pin = tokens[1], {'class': '', 'size': None, 'pins': {}}, None
                elif macro is None:
                    continue
                elif key == 'END' and len(tokens) > 1:
                    if pin is not None and tokens[1] == pin:
                        pin = None
                    elif tokens[1] == name:
                        views.setdefault(name, macro)
                        macro = None
                elif key == 'PIN' and pin is None:
                    pin = tokens[1]
                    macro['pins'][pin] = ['', 'SIGNAL']
                elif pin is not None and key == 'DIRECTION':
                    macro['pins'][pin][0] = tokens[1]
                elif pin is not None and key == 'USE':
                    macro['pins'][pin][1] = tokens[1]
                elif pin is None and key == 'CLASS':
                    macro['class'] = ' '.join(token for token in tokens[1:] if token != ';')
                elif pin is None and key == 'SIZE':
                    macro['size'] = (float(tokens[1]), float(tokens[3]))
    return views


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self):
        self.dbu = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.declared = {}
        self.complete = False
        self.faults = []

    def fault(self, text):
        if len(self.faults) < 20:
            self.faults.append(text)
        elif len(self.faults) == 20:
            self.faults.append('further layout faults not shown')


def read_layout(path):
    layout = Layout()
    with open(path, encoding='latin-1') as def_file:
        for line in def_file:
            tokens = line.split()
            if not tokens:
                continue
            key = tokens[0]
            if key == 'UNITS' and tokens[1:3] == ['DISTANCE', 'MICRONS']:
                layout.dbu = int(tokens[3])
            elif key in ('COMPONENTS', 'PINS', 'NETS'):
                layout.declared[key] = int(tokens[1])
                reader = {'COMPONENTS': read_components, 'PINS': read_ports, 'NETS': read_nets}[key]
                reader(layout, def_file)
            elif key == 'END' and tokens[1:2] == ['DESIGN']:
                layout.complete = True

    if not layout.complete:
        layout.fault('no END DESIGN, the layout is cut short')
    if layout.dbu is None:
        layout.fault('no UNITS DISTANCE MICRONS line')
    found = {'COMPONENTS': len(layout.components), 'PINS': len(layout.ports), 'NETS': len(layout.nets)}
    for section, count in found.items():
        if section not in layout.declared:
            layout.fault(f'no {section} section')
        elif layout.declared[section] != count:
            layout.fault(f'{section} declares {layout.declared[section]}, {count} read')
    return layout


def statements(def_file, section, layout):
    pending = []
    for line in def_file:
        tokens = line.split()
        if not tokens:
            continue
        if not pending and tokens[0] == 'END':
            if tokens[1:2] != [section]:
                layout.fault(f'{section} ends with "{line.strip()}"')
            return
        pending.extend(tokens)
        if pending[-1] == ';':
            yield pending
            pending = []
    layout.fault(f'{section} has no END line')


def read_components(layout, def_file):
    for tokens in statements(def_file, 'COMPONENTS', layout):
        if tokens[0] != '-' or len(tokens) < 4:
            layout.fault(f'component not read: {" ".join(tokens[:8])}')
            continue
        place = None
        for status in ('FIXED', 'PLACED', 'COVER', 'UNPLACED'):
            if status in tokens:
                index = tokens.index(status)
                if status == 'UNPLACED':
                    place = (status, None, None, None)
                elif tokens[index + 1] == '(' and tokens[index + 4] == ')':
                    place = (status, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                break
        if place is None:
            layout.fault(f'component {tokens[1]}: placement not read')
            place = ('UNPLACED', None, None, None)
        layout.components[tokens[1]] = (tokens[2],) + place


def read_ports(layout, def_file):
    for tokens in statements(def_file, 'PINS', layout):
        if tokens[0] != '-' or 'NET' not in tokens or 'DIRECTION' not in tokens:
            layout.fault(f'pin not read: {" ".join(tokens[:8])}')
            continue
        net = tokens[tokens.index('NET') + 1]
        layout.ports[tokens[1]] = (net, tokens[tokens.index('DIRECTION') + 1])


# Routing takes most of the lines, so a net's wires are skipped line by
# line up to the semicolon, and only its connections are split.
def read_nets(layout, def_file):
    state = 'between'
    name = None
    connections = None
    for line in def_file:
        if state == 'wires':
            if line.rstrip().endswith(';'):
                state = 'between'
            continue
        tokens = line.split()
        if not tokens:
            continue
        start = 0
        if state == 'between':
            if tokens[0] == 'END':
                if tokens[1:2] != ['NETS']:
                    layout.fault(f'NETS ends with "{line.strip()}"')
                return
            if tokens[0] != '-' or len(tokens) < 2:
                layout.fault(f'net line not read: {line.strip()[:80]}')
                continue
            name = tokens[1]
            connections = layout.nets.setdefault(name, [])
            start = 2
        state = 'connections'
        index = start
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                if index + 3 >= len(tokens) or tokens[index + 3] != ')' or tokens[index + 1] == '*':
                    layout.fault(f'net {name}: connection not read: {" ".join(tokens[index:index + 6])}')
                    state = 'between' if tokens[-1] == ';' else 'wires'
                    break
                instance, pin = tokens[index + 1], tokens[index + 2]
                if instance == 'PIN':
                    instance = None
                connections.append((instance, pin))
                key = (instance, pin)
                if key in layout.pin_net:
                    layout.fault(f'{instance or "port"} {pin} on nets {layout.pin_net[key]} and {name}')
                layout.pin_net[key] = name
                index += 4
            elif token == ';':
                state = 'between'
                break
            elif token.startswith('+'):
                state = 'between' if tokens[-1] == ';' else 'wires'
                break
            else:
                layout.fault(f'net {name}: token "{token}" not read')
                state = 'between' if tokens[-1] == ';' else 'wires'
                break
    layout.fault('NETS has no END line')


# ----------------------------------------------------------------------------
# Spare list and used list
# ----------------------------------------------------------------------------
def read_spares(path, faults):
    spares = {}
    with open(path, encoding='latin-1') as listing:
        for number, line in enumerate(listing, 1):
            text = line.split('#', 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            where = f'spare list line {number}'
            if len(fields) != 7:
                faults.append(f'{where}: {len(fields)} fields, 7 expected')
                continue
            cluster, instance, master, x, y, orient, clock = fields
            try:
                cluster = int(cluster)
                x, y = float(x), float(y)
            except ValueError:
                faults.append(f'{where}: cluster or location is not a number')
                continue
            named = SPARE_NAME.match(instance)
            if not named or int(named.group(1)) != cluster:
                faults.append(f'{where}: name {instance} does not carry cluster {cluster}')
            if orient not in ORIENTS:
                faults.append(f'{where}: orient {orient} unknown')
            wanted = CLOCKS if master == FLOP else ('-',)
            if clock not in wanted:
                faults.append(f'{where}: clock {clock} for {master}, {" or ".join(wanted)} expected')
            if instance in spares:
                faults.append(f'{where}: {instance} listed twice')
            spares[instance] = (cluster, master, x, y, orient, clock)
    return spares


def read_used(path, spares, faults):
    used = {}
    with open(path, encoding='latin-1') as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split('#', 1)[0].split()
            if not fields:
                continue
            where = f'used list line {number}'
            if len(fields) not in (1, 3):
                faults.append(f'{where}: {len(fields)} fields, 1 or 3 expected')
                continue
            if fields[0] not in spares:
                faults.append(f'{where}: {fields[0]} is no listed spare')
                continue
            pins = used.setdefault(fields[0], {})
            if len(fields) == 3:
                pins[fields[1]] = fields[2]
    return used


# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, layout, views):
        self.layout = layout
        self.views = views

    def pins(self, instance):
        component = self.layout.components.get(instance)
        if component is None:
            raise Fault(f'net pin of {instance}, which is no component')
        view = self.views.get(component[0])
        if view is None:
            raise Fault(f'{instance} ({component[0]}) has no cell view')
        return view['pins']

    def direction(self, instance, pin):
        if instance is None:
            return {'INPUT': 'OUTPUT', 'OUTPUT': 'INPUT'}.get(self.layout.ports.get(pin, (None, ''))[1], 'INOUT')
        pins = self.pins(instance)
        if pin not in pins:
            raise Fault(f'{instance} pin {pin} is not in its cell view')
        return pins[pin][0]

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, ())
                if self.direction(instance, pin) == 'OUTPUT']

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, ())
                if self.direction(instance, pin) != 'OUTPUT']

    def stage(self, instance):
        base = base_name(self.layout.components[instance][0])
        pins = self.pins(instance)
        if set(pins) - {'VDD', 'VSS'} != {'A', 'Y'}:
            return None
        if INVERTER.match(base):
            return 'inverter'
        if BUFFER.match(base):
            return 'buffer'
        return None

    def is_flop(self, instance):
        pins = self.pins(instance)
        return 'CLK' in pins and 'SI' in pins

    # Source of a net through buffers and inverters, as (instance, pin,
    # inversions). A port has instance None.
    def source(self, net):
        inversions = 0
        seen = set()
        while len(seen) < TRACE_LIMIT:
            if net in seen:
                raise Fault(f'net {net} loops back through buffers')
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                raise Fault(f'net {net} has {len(drivers)} drivers')
            instance, pin = drivers[0]
            kind = None if instance is None else self.stage(instance)
            if kind is None:
                return instance, pin, inversions
            inversions += kind == 'inverter'
            net = self.layout.pin_net.get((instance, 'A'))
            if net is None:
                raise Fault(f'{instance} input A unconnected')
        raise Fault(f'net {net}: more than {TRACE_LIMIT} buffers')

    # Ends of a net through buffers and inverters, as a list of
    # (instance, pin). A port has instance None.
    def ends(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or len(seen) > TRACE_LIMIT:
                continue
            seen.add(net)
            for instance, pin in self.loads(net):
                if instance is not None and pin == 'A' and self.stage(instance):
                    output = self.layout.pin_net.get((instance, 'Y'))
                    if output is not None:
                        pending.append(output)
                else:
                    found.append((instance, pin))
        return found


# ----------------------------------------------------------------------------
# Spare connections
# ----------------------------------------------------------------------------
def describe(instance, pin):
    return f'port {pin}' if instance is None else f'{instance} {pin}'


def check_clock(netlist, instance, net, clock):
    source, pin, inversions = netlist.source(net)
    if source is not None:
        master = netlist.layout.components[source][0]
        if CLOCK_GATE.match(base_name(master)):
            return [f'{instance}: clock pin CLK behind clock gate {source} ({master})']
        return [f'{instance}: clock pin CLK driven by {source} {pin} ({master}), not by the clock tree']
    faults = []
    if pin != clock:
        faults.append(f'{instance}: clock pin CLK on port {pin}, listed {clock}')
    if inversions % 2:
        faults.append(f'{instance}: clock pin CLK inverted, {inversions} inverters from port {pin}')
    return faults


def check_scan(netlist, instance, pins, used):
    faults = []
    net = pins.get('SE')
    if net is None:
        faults.append(f'{instance}: scan enable SE unconnected')
    else:
        source, pin, inversions = netlist.source(net)
        if source is not None or pin != SCAN_ENABLE or inversions % 2:
            faults.append(f'{instance}: scan enable SE from {describe(source, pin)}, '
                          f'{inversions} inverters, not from port {SCAN_ENABLE}')

    net = pins.get('SI')
    if net is None:
        faults.append(f'{instance}: scan input SI unconnected')
    else:
        source, pin, inversions = netlist.source(net)
        from_flop = source is not None and netlist.is_flop(source) and pin in ('Q', 'QN')
        from_port = source is None and SCAN_IN.match(pin)
        if not (from_flop or from_port):
            faults.append(f'{instance}: scan input SI from {describe(source, pin)}, not from a scan chain')

    net = pins.get('QN')
    ends = [] if net is None else netlist.ends(net)
    chain = [end for end in ends
             if (end[0] is None and SCAN_OUT.match(end[1]))
             or (end[0] is not None and end[1] == 'SI' and netlist.is_flop(end[0]))]
    if not chain:
        faults.append(f'{instance}: scan output QN reaches no scan input or scan_out port')
    if not used:
        for end in ends:
            if end not in chain:
                faults.append(f'{instance}: scan output QN drives {describe(*end)}')
    return faults


def check_connections(netlist, instance, spare, tie_net, used_pins):
    layout = netlist.layout
    cluster, master = spare[0], spare[1]
    view = netlist.views[master]
    pins = {pin: net for pin in view['pins'] if (net := layout.pin_net.get((instance, pin)))}
    faults = []

    for pin, net in (used_pins or {}).items():
        if pins.get(pin) != net:
            faults.append(f'{instance}: used pin {pin} on net {pins.get(pin)}, used list gives {net}')

    # Clock and scan stay on every flop, used or not
    if master == FLOP:
        try:
            if 'CLK' not in pins:
                faults.append(f'{instance}: clock pin CLK unconnected')
            else:
                faults += check_clock(netlist, instance, pins['CLK'], spare[5])
        except Fault as fault:
            faults.append(f'{instance}: clock pin CLK: {fault}')
        try:
            faults += check_scan(netlist, instance, pins, used_pins is not None)
        except Fault as fault:
            faults.append(f'{instance}: scan pins: {fault}')
    if used_pins is not None:
        return faults

    for pin, (direction, use) in view['pins'].items():
        if use in ('POWER', 'GROUND') or (master == FLOP and pin != 'D'):
            continue
        net = pins.get(pin)
        if direction == 'INPUT':
            if net is None:
                faults.append(f'{instance}: input {pin} unconnected')
            elif net != tie_net:
                faults.append(f'{instance}: input {pin} on net {net}, not on the tie of cluster {cluster}')
        elif direction == 'OUTPUT':
            if master == TIE_LOW or net is None:
                continue
            others = [connection for connection in layout.nets[net] if connection != (instance, pin)]
            if others:
                listed = ', '.join(describe(*other) for other in others[:3])
                faults.append(f'{instance}: output {pin} drives net {net} ({listed})')
        else:
            faults.append(f'{instance}: pin {pin} direction {direction or "unknown"}')
    return faults


def check_tie_net(netlist, cluster, instance, net, spares):
    if net is None:
        return [f'cluster {cluster}: tie {instance} output L unconnected']
    faults = []
    for other, pin in netlist.layout.nets[net]:
        if (other, pin) == (instance, 'L') or other in spares:
            continue
        faults.append(f'cluster {cluster}: tie net {net} of {instance} reaches {describe(other, pin)}')
    return faults


# ----------------------------------------------------------------------------
# Cluster table and distance
# ----------------------------------------------------------------------------
def cluster_centres(clusters, spares, views):
    centres = {}
    for cluster, members in clusters.items():
        boxes = []
        for instance in members:
            master, x, y = spares[instance][1:4]
            if master in views and views[master]['size']:
                width, height = views[master]['size']
                boxes.append((x, y, x + width, y + height))
        if boxes:
            centres[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    return centres


def print_clusters(clusters, spares, views, found, used):
    centres = cluster_centres(clusters, spares, views)
    print(f'{"cluster":>7}  {"x um":>8}  {"y um":>8}  {"flop clocks":<17}  {"listed":>6}  {"found":>5}  {"used":>4}')
    for cluster, members in sorted(clusters.items()):
        x, y = centres.get(cluster, (math.nan, math.nan))
        clocks = ','.join(sorted(spares[instance][5] for instance in members if spares[instance][1] == FLOP)) or '-'
        print(f'{cluster:>7}  {x:>8.2f}  {y:>8.2f}  {clocks:<17}  {len(members):>6}  '
              f'{sum(member in found for member in members):>5}  {sum(member in used for member in members):>4}')
    sizes = sorted({len(members) for members in clusters.values()})
    print(f'clusters {len(clusters)}, cells per cluster {"/".join(map(str, sizes)) or 0}, '
          f'cells listed {len(spares)}, found {len(found)}, used {len(used)}')


# Logic cells only: fill, decap and taps, macros and the spares are left out
def report_distance(layout, views, spares, centres):
    cells = []
    unviewed = {}
    for instance, (master, status, x, y, orient) in layout.components.items():
        if instance in spares or status == 'UNPLACED':
            continue
        view = views.get(master)
        if view is None:
            unviewed[master] = unviewed.get(master, 0) + 1
            continue
        if view['class'] != 'CORE' and not view['class'].startswith('CORE TIE'):
            continue
        if PHYSICAL.match(base_name(master)) or not view['size']:
            continue
        cells.append((instance,) + cell_centre(view['size'], x, y, orient, layout.dbu))
    faults = [f'master {master} of {count} cells has no cell view' for master, count in sorted(unviewed.items())]
    if not centres or not cells:
        return faults

    farthest = (None, 0.0, 0.0, -1.0)
    beyond = 0
    for entry in nearest_distances(cells, list(centres.values())):
        beyond += entry[3] > DISTANCE_GOAL
        if entry[3] > farthest[3]:
            farthest = entry
    name, x, y, distance = farthest
    print(f'nearest cluster centre: {len(cells)} standard cells, farthest {distance:.1f} um '
          f'({name} at {x:.2f} {y:.2f}), {beyond} beyond {DISTANCE_GOAL:.0f} um')
    return faults


def cell_centre(master_size, x, y, orient, dbu):
    width, height = master_size
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return x / dbu + width / 2, y / dbu + height / 2


def nearest_distances(cells, centres):
    bin_size = DISTANCE_GOAL / 2
    bins = {}
    for centre in centres:
        bins.setdefault((int(centre[0] // bin_size), int(centre[1] // bin_size)), []).append(centre)
    keys = list(bins)
    reach = max(max(abs(i) for i, _ in keys), max(abs(j) for _, j in keys)) + 2
    for name, x, y in cells:
        i0, j0 = int(x // bin_size), int(y // bin_size)
        best = math.inf
        ring = 0
        while ring <= reach + max(abs(i0), abs(j0)):
            for i in range(i0 - ring, i0 + ring + 1):
                for j in (range(j0 - ring, j0 + ring + 1) if abs(i - i0) == ring else (j0 - ring, j0 + ring)):
                    for cx, cy in bins.get((i, j), ()):
                        best = min(best, math.hypot(cx - x, cy - y))
            if best <= ring * bin_size:
                break
            ring += 1
        yield name, x, y, best


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def view_files(arguments):
    if arguments.lef:
        return arguments.lef
    home = os.environ.get('FLOW_HOME')
    if not home:
        raise Fault('no cell views: give --lef or set FLOW_HOME')
    files = sorted(glob.glob(os.path.join(home, 'platforms', 'asap7', 'lef', '*.lef')))
    if not files:
        raise Fault(f'no cell views under {home}/platforms/asap7/lef')
    return files


def run(arguments):
    faults = []
    views = read_views(view_files(arguments))
    spares = read_spares(arguments.spares, faults)
    if not spares:
        faults.append(f'{arguments.spares} lists no spare cell')
    used = read_used(arguments.used, spares, faults) if arguments.used else {}

    # A layout that was not read whole is not checked further
    layout = read_layout(arguments.layout)
    faults += layout.faults
    if layout.faults:
        return faults
    netlist = Netlist(layout, views)

    # Cluster mix
    clusters = {}
    for instance, spare in spares.items():
        clusters.setdefault(spare[0], []).append(instance)
    mix = {cell + SUFFIX: count for cell, count in CLUSTER_MIX.items()}
    for cluster, members in sorted(clusters.items()):
        counts = {}
        for instance in members:
            counts[spares[instance][1]] = counts.get(spares[instance][1], 0) + 1
        for master in sorted(set(mix) | set(counts)):
            if counts.get(master, 0) != mix.get(master, 0):
                faults.append(f'cluster {cluster}: {counts.get(master, 0)} {master} listed, {mix.get(master, 0)} expected')

    # Place and master
    found = set()
    for instance, (cluster, master, x, y, orient, clock) in spares.items():
        if master not in views:
            faults.append(f'{instance}: master {master} has no cell view')
            continue
        component = layout.components.get(instance)
        if component is None:
            faults.append(f'{instance}: missing from the layout')
            continue
        found.add(instance)
        placed_master, status, placed_x, placed_y, placed_orient = component
        if placed_master != master:
            faults.append(f'{instance}: resized, listed {master}, placed {placed_master}')
        listed = (round(x * layout.dbu), round(y * layout.dbu), orient)
        if status == 'UNPLACED':
            faults.append(f'{instance}: unplaced')
        elif (placed_x, placed_y, placed_orient) != listed:
            faults.append(f'{instance}: moved, listed {x:.3f} {y:.3f} {orient}, placed '
                          f'{placed_x / layout.dbu:.3f} {placed_y / layout.dbu:.3f} {placed_orient}')
        elif status != 'FIXED':
            faults.append(f'{instance}: {status}, not FIXED')
    for instance, component in layout.components.items():
        if instance.startswith('spare_') and instance not in spares:
            faults.append(f'{instance}: in the layout ({component[0]}), not in the spare list')

    # Connections, for the spares that kept their master
    kept = {instance for instance in found if layout.components[instance][0] == spares[instance][1]}
    tie_nets = {}
    for instance in kept:
        cluster, master = spares[instance][:2]
        if master == TIE_LOW:
            tie_nets[cluster] = (instance, layout.pin_net.get((instance, 'L')))
    for cluster, (instance, net) in sorted(tie_nets.items()):
        if instance not in used:
            faults += check_tie_net(netlist, cluster, instance, net, spares)
    for instance, pin in layout.pin_net:
        if instance in kept and pin not in views[spares[instance][1]]['pins']:
            faults.append(f'{instance}: pin {pin} on a net is not in the cell view')
    for instance in sorted(kept):
        spare = spares[instance]
        tie_net = tie_nets.get(spare[0], (None, None))[1]
        try:
            faults += check_connections(netlist, instance, spare, tie_net, used.get(instance))
        except Fault as fault:
            faults.append(f'{instance}: {fault}')

    print_clusters(clusters, spares, views, found, used)
    faults += report_distance(layout, views, spares, cluster_centres(clusters, spares, views))
    return faults


def main():
    parser = argparse.ArgumentParser(description='Spare-cell clusters in a layout')
    parser.add_argument('spares', help='spare list, cluster instance master x_um y_um orient clock')
    parser.add_argument('layout', help='layout DEF')
    parser.add_argument('--used', help='spares taken into use, instance [pin net] per line')
    parser.add_argument('--lef', action='append', help='cell views, default all of the platform')
    arguments = parser.parse_args()

    try:
        faults = run(arguments)
    except (OSError, Fault, ValueError, IndexError) as error:
        faults = [f'check could not run: {error}']
    for fault in faults[:FAULTS_SHOWN]:
        print(f'FAIL {fault}')
    if len(faults) > FAULTS_SHOWN:
        print(f'FAIL and {len(faults) - FAULTS_SHOWN} faults more')
    if faults:
        print(f'spares: FAIL, {len(faults)} faults')
        sys.exit(1)
    print('spares: pass')


if __name__ == '__main__':
    main()
