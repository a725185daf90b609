#!/usr/bin/env python3
# ============================================================================
# revision_patch.py : gate-level revision patch from the frozen netlist
# ============================================================================
# Usage: revision_patch.py NETLIST OUT_DIR
#
# Finds the nets of the base's routed netlist that the revised logic reads
# or replaces, writes the patch top (kangra_revision_patch.sv) and
# eco/connections.tsv, and checks each changed gate against the revised
# function by simulation over every value of its inputs.
# tools/revision.mk synthesizes the top into eco/revision.v.

import gzip
import glob
import os
import random
import re
import sys

OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}
REGISTER_CELLS = ('DFF', 'SDF')


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = re.search(r'module\s+kangra_hds\b(.*?)endmodule', text, re.S).group(1)
        self.cells = {}
        for match in re.finditer(r'^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S | re.M):
            cell, name, connections = match.groups()
            if cell in ('input', 'output', 'wire', 'inout', 'assign'):
                continue
            pins = {}
            for pin in re.finditer(r'\.(\w+)\((.*?)\)\s*(?:,|$)', connections.strip(), re.S):
                pins[pin.group(1)] = pin.group(2).strip().lstrip('\\').strip()
            self.cells[name.lstrip('\\')] = (cell, pins)
        self.driver = {}
        self.loads = {}
        self.register = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell.startswith(REGISTER_CELLS):
                self.register[name.rsplit('$', 1)[0]] = name

    def output(self, name):
        cell, pins = self.cells[name]
        return [net for pin, net in pins.items() if pin in OUTPUT_PINS][0]

    def q_n(self, register):
        return self.output(self.register[register])

    def d(self, register):
        return self.cells[self.register[register]][1]['D']

    def forward(self, nets, depth):
        seen = set()
        frontier = list(nets)
        for _ in range(depth):
            following = []
            for net in frontier:
                for name, _ in self.loads.get(net, []):
                    if self.cells[name][0].startswith(REGISTER_CELLS):
                        continue
                    out = self.output(name)
                    if out not in seen:
                        seen.add(out)
                        following.append(out)
            frontier = following
        return seen


# ----------------------------------------------------------------------------
# Cell functions from the slow-corner Liberty
# ----------------------------------------------------------------------------
def cell_functions():
    functions = {}
    library_dir = os.environ.get('FLOW_HOME', '/opt/orfs/flow') + '/platforms/asap7/lib/NLDM'
    for path in glob.glob(library_dir + '/asap7sc7p5t_*_LVT_SS_*.lib*'):
        opener = gzip.open if path.endswith('.gz') else open
        text = opener(path, 'rt').read()
        for cell in re.finditer(r'\n  cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n  cell\s*\(|\Z)', text, re.S):
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', cell.group(2)):
                functions[(cell.group(1), pin.group(1))] = pin.group(2)
    return functions


class Simulator:
    """Evaluates nets over many vectors at once, one bit per vector."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.values = {}
        self.compiled = {}

    def set_register(self, register, value):
        self.values[self.netlist.q_n(register)] = ~value & self.mask

    def compile(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.functions[key]
            text = re.sub(r'!\s*\(', ' NOT(', text)
            text = re.sub(r'!\s*(\w+)', r' NOT(\1)', text)
            text = text.replace('*', ' & ').replace('+', ' | ')
            text = re.sub(r'\b([A-Z][A-Z0-9]*)\b',
                          lambda m: m.group(1) if m.group(1) == 'NOT' else "v['%s']" % m.group(1), text)
            self.compiled[key] = eval('lambda v, NOT: ' + text)
        return self.compiled[key]

    def net(self, net):
        if net in self.values:
            return self.values[net]
        name, pin = self.netlist.driver[net]
        cell, pins = self.netlist.cells[name]
        if cell.startswith(REGISTER_CELLS + ('ICG', 'fakeram')):
            raise KeyError(net)
        inputs = {p: self.net(n) for p, n in pins.items() if p not in OUTPUT_PINS}
        mask = self.mask
        value = self.compile(cell, pin)(inputs, lambda a: ~a & mask) & mask
        self.values[net] = value
        return value

    def known(self, net):
        try:
            return self.net(net)
        except KeyError:
            return None


def column(index, width):
    """Truth-table column of variable index over 2**width vectors."""
    block = 1 << index
    pattern = ((1 << block) - 1) << block
    return sum(pattern << (2 * block * k) for k in range((1 << width) // (2 * block)))


# ----------------------------------------------------------------------------
# Group terms of the poison's search condition
# ----------------------------------------------------------------------------
# Each group register's next state is its group's credit flag, room in the
# poison queue and not the tracker's reset. The revised next state drops the
# credit flag, so it is the same for every group.
GROUPS = 8
GROUP_SOURCES = ['u_tracker.local_reset', 'u_egress.poison_room'] + ['u_egress.credit_ok[%d]' % group for group in range(GROUPS)]


def group_terms(netlist, functions):
    width = len(GROUP_SOURCES)
    sim = Simulator(netlist, functions, 1 << width)
    value = {}
    for index, register in enumerate(GROUP_SOURCES):
        value[register] = column(index, width)
        sim.set_register(register, value[register])
    mask = sim.mask
    revised = value['u_egress.poison_room'] & ~value['u_tracker.local_reset'] & mask
    terms = []
    for group in range(GROUPS):
        register = 'u_tracker.message_poison_mask[%d]' % group
        if register not in netlist.register:
            sys.exit('revision_patch: no register %s' % register)
        net = netlist.d(register)
        if sim.known(net) != value['u_egress.credit_ok[%d]' % group] & revised:
            sys.exit('revision_patch: the next state of %s is not its credit flag, room and not reset' % register)
        terms.append((register, net))
    return sim, revised, terms


def same_gate_rewire(netlist, sim, net, wanted, added_loads):
    """A pin of the gate that drives the net, and another pin of the same
    gate whose net it takes, such that the gate then gives the wanted
    function; the source net with the fewest loads is taken."""
    gate, out_pin = netlist.driver[net]
    cell, pins = netlist.cells[gate]
    if cell.startswith(REGISTER_CELLS + ('ICG', 'fakeram')) or (cell, out_pin) not in sim.functions:
        return None
    inputs = {pin: sim.known(source) for pin, source in pins.items() if pin not in OUTPUT_PINS}
    if any(value is None for value in inputs.values()):
        return None
    mask = sim.mask
    function = sim.compile(cell, out_pin)
    best = None
    for pin in sorted(inputs):
        for source in sorted(inputs):
            if pins[source] == pins[pin]:
                continue
            trial = dict(inputs)
            trial[pin] = inputs[source]
            if function(trial, lambda a: ~a & mask) & mask != wanted:
                continue
            loads = len(netlist.loads.get(pins[source], [])) + added_loads.get(pins[source], 0)
            if best is None or loads < best[0]:
                best = (loads, pin, source)
    if best is None:
        return None
    added_loads[pins[best[2]]] = added_loads.get(pins[best[2]], 0) + 1
    return gate, best[1], best[2]


def function_net(netlist, sim, sources, wanted):
    """A net within a few gates of the sources with the wanted function, or
    its complement, with True where it is the complement."""
    mask = sim.mask
    for net in sorted(netlist.forward(sources, 3) | set(sources)):
        result = sim.known(net)
        if result == wanted:
            return net, False
        if result == ~wanted & mask:
            return net, True
    return None

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
class Patch:
    def __init__(self, netlist):
        self.netlist = netlist
        self.inputs = []
        self.outputs = []
        self.lines = []
        self.port_names = set()
        self.rewires = []

    def add_input(self, port, pin):
        assert port not in self.port_names, port
        self.port_names.add(port)
        self.inputs.append((port, pin))

    def add_output(self, port, pins):
        assert port not in self.port_names, port
        assert pins, port
        self.port_names.add(port)
        self.outputs.append((port, pins))

    def rewire(self, pin, source):
        self.rewires.append((pin, source))

    def input_net(self, port, net):
        name, pin = self.netlist.driver[net]
        self.add_input(port, '%s/%s' % (name, pin))

    def input_register(self, port, register):
        self.add_input(port, '%s/QN' % self.netlist.register[register])


def find_beat_nets(netlist, functions):
    """Tag and first-beat selection between the skid and transit registers."""
    width = 12
    sim = Simulator(netlist, functions, 1 << width)
    rng = random.Random(3)
    value = {}

    def drive(register):
        value[register] = rng.getrandbits(1 << width)
        sim.set_register(register, value[register])

    output_stage = 'u_egress.u_output.'
    store = 'u_header_store.'
    for register in [output_stage + 'skid_valid', output_stage + 'skid_first', store + 'transit_first']:
        drive(register)
    for bit in range(8, 16):
        drive(output_stage + 'skid_notice[%d]' % bit)
        drive(store + 'transit_notice[%d]' % bit)
    mask = sim.mask
    skid = value[output_stage + 'skid_valid']

    def select(skid_value, transit_value):
        return (skid_value & skid) | (transit_value & ~skid & mask)

    wanted = {'beat_first': select(value[output_stage + 'skid_first'], value[store + 'transit_first'])}
    for bit in range(8, 16):
        wanted['beat_tag_%d' % (bit - 8)] = select(value[output_stage + 'skid_notice[%d]' % bit],
                                                   value[store + 'transit_notice[%d]' % bit])

    # Head of the message buffer, four places
    for entry in range(4):
        drive(output_stage + 'buffer_valid[%d]' % entry)
    drive(output_stage + 'buffer_read[0]')
    drive(output_stage + 'buffer_read[1]')
    read_low = value[output_stage + 'buffer_read[0]']
    read_high = value[output_stage + 'buffer_read[1]']
    read = [~read_low & ~read_high & mask, read_low & ~read_high & mask,
            ~read_low & read_high & mask, read_low & read_high]
    ready = 0
    for entry in range(4):
        ready |= read[entry] & value[output_stage + 'buffer_valid[%d]' % entry]
    wanted['buffer_ready_n'] = ~ready & mask

    sources = [netlist.q_n(register) for register in value]
    found = {}
    for net in sorted(netlist.forward(sources, 5)):
        result = sim.known(net)
        for key, function in wanted.items():
            if result == function and key not in found:
                found[key] = net
    missing = set(wanted) - set(found)
    if missing:
        sys.exit('revision_patch: no net found for %s' % ', '.join(sorted(missing)))
    return found


# ----------------------------------------------------------------------------
# Poison order
# ----------------------------------------------------------------------------
# The revised logic holds each poison queue entry's order term at one, which
# the base forms from the entry's waiting and flight counts. The counts reach
# the rest of the logic through the zero tests of the order term and any
# copies of them that repair made, so the patch works at the edge of the
# logic that is constant once the counts are zero: each pin there takes the
# constant's value, which the counts then cannot change.
COUNT_PATTERN = r'u_egress\.poison_entry_(waiting|flight)\['
CONSTANT_NETS = {0: '<zero>', 1: '<one>'}


class RandomSimulator(Simulator):
    """A simulator in which every register output and port is random,
    with scan held off, unless its value is given."""

    def __init__(self, netlist, functions, width, seed, values=None):
        Simulator.__init__(self, netlist, functions, width)
        self.rng = random.Random(seed)
        self.sources = dict(values or {})

    def net(self, net):
        if net in self.values:
            return self.values[net]
        driver = self.netlist.driver.get(net)
        if net in CONSTANT_NETS.values():
            self.values[net] = self.mask if net == CONSTANT_NETS[1] else 0
            return self.values[net]
        if driver is None or self.netlist.cells[driver[0]][0].startswith(REGISTER_CELLS + ('ICG', 'fakeram')):
            if net not in self.sources:
                self.sources[net] = 0 if net in ('scan_en', 'test_mode') else self.rng.getrandbits(self.width)
            self.values[net] = self.sources[net]
            return self.values[net]
        return Simulator.net(self, net)


def count_region(netlist, counts):
    """Gates in the combinational fan-out of the counts, and what else they
    reach: registers, clock gates and macros."""
    region = set()
    reached = set()
    frontier = [netlist.output(name) for name in counts]
    while frontier:
        net = frontier.pop()
        for name, pin in netlist.loads.get(net, []):
            if pin == 'SI' or name in counts or name in region:
                continue
            if netlist.cells[name][0].startswith(REGISTER_CELLS + ('ICG', 'fakeram')):
                reached.add(name)
                continue
            region.add(name)
            frontier.append(netlist.output(name))
    return region, reached


def order_pins(netlist, functions):
    """Pins at the edge of the logic that is constant once the counts are
    zero, each with the value that it must take. A gate's output is taken as
    constant only where its truth table gives one value for every value of
    its other inputs."""
    counts = set(netlist.register[name] for name in netlist.register if re.match(COUNT_PATTERN, name))
    if len(counts) != 48:
        sys.exit('revision_patch: %d registers of the poison counts found, 48 expected' % len(counts))
    region, reached = count_region(netlist, counts)
    constant = {netlist.output(name): 1 for name in counts}
    changed = True
    while changed:
        changed = False
        for name in region:
            out = netlist.output(name)
            if out in constant:
                continue
            table = gate_table(netlist, functions, name)
            if table is None:
                continue
            pins, inputs, columns, mask, function = table
            values = dict(columns)
            held = False
            for pin in inputs:
                if pins[pin] in constant:
                    values[pin] = mask if constant[pins[pin]] else 0
                    held = True
            if held and function(values) in (0, mask):
                constant[out] = 1 if function(values) else 0
                changed = True

    # Gates of the region from which something outside the counts is reached
    live = set()
    frontier = [net for name in reached - counts for pin, net in netlist.cells[name][1].items()
                if pin not in OUTPUT_PINS and pin not in ('SI', 'CLK')]
    while frontier:
        net = frontier.pop()
        gate = netlist.driver.get(net, (None,))[0]
        if gate not in region or gate in live:
            continue
        live.add(gate)
        frontier += [source for pin, source in netlist.cells[gate][1].items() if pin not in OUTPUT_PINS]
    pins = {}
    for net, value in constant.items():
        for name, pin in netlist.loads.get(net, []):
            if pin == 'SI' or name in counts:
                continue
            if (name in live and netlist.output(name) not in constant) or name in reached:
                pins['%s/%s' % (name, pin)] = value
    return counts, reached, pins


def order_check(netlist, functions, counts, reached, moves):
    """Once the pins have moved, the inputs of all that the counts reached
    must not depend on the counts, and must be as in the base with counts of
    zero. Gives the first input that fails, or None."""
    width = 1 << 12
    mask = (1 << width) - 1
    nets = sorted(set(net for name in reached - counts for pin, net in netlist.cells[name][1].items()
                      if pin not in OUTPUT_PINS and pin not in ('SI', 'CLK') and net in netlist.driver))
    zero_counts = {netlist.output(name): mask for name in counts}
    for seed in (7, 8, 9):
        base = RandomSimulator(netlist, functions, width, seed, zero_counts)
        expected = {net: base.net(net) for net in nets}
        saved = {}
        for pin, net in moves.items():
            gate, name = pin.rsplit('/', 1)
            saved[(gate, name)] = netlist.cells[gate][1][name]
            netlist.cells[gate][1][name] = net
        try:
            patched = RandomSimulator(netlist, functions, width, seed, base.sources)
            other = dict(base.sources)
            for name in counts:
                other[netlist.output(name)] = patched.rng.getrandbits(width)
            shuffled = RandomSimulator(netlist, functions, width, seed, other)
            for net in nets:
                if patched.net(net) != expected[net] or shuffled.net(net) != expected[net]:
                    return net
        finally:
            for (gate, name), net in saved.items():
                netlist.cells[gate][1][name] = net
    return None


def gate_table(netlist, functions, gate):
    """The gate's pins, its input pins, and its function over a truth table
    of every value of its inputs; None for a register or a cell without a
    function."""
    cell, pins = netlist.cells[gate]
    out_pin = [pin for pin in pins if pin in OUTPUT_PINS][0]
    if cell.startswith(REGISTER_CELLS + ('ICG', 'fakeram')) or (cell, out_pin) not in functions:
        return None
    inputs = sorted(pin for pin in pins if pin not in OUTPUT_PINS)
    sim = Simulator(None, functions, 1 << len(inputs))
    mask = sim.mask
    columns = {pin: column(index, len(inputs)) for index, pin in enumerate(inputs)}
    compiled = sim.compile(cell, out_pin)
    return pins, inputs, columns, mask, lambda values: compiled(values, lambda a: ~a & mask) & mask


def tied_rewire(netlist, functions, gate, tied):
    """A pin of the gate, not tied, whose net the tied pins can take, where
    the gate then gives its function with those pins held at their values
    (a map of pin to 0 or 1)."""
    table = gate_table(netlist, functions, gate)
    if table is None:
        return None
    pins, inputs, columns, mask, function = table
    held = dict(columns)
    for pin, value in tied.items():
        held[pin] = mask if value else 0
    wanted = function(held)
    for source in inputs:
        if source in tied or pins[source] in [pins[pin] for pin in tied]:
            continue
        trial = dict(columns)
        for pin in tied:
            trial[pin] = columns[source]
        if function(trial) == wanted:
            return source
    return None


def low_pins(netlist, functions, register):
    """Each net at the gate before the register's data pin whose value low
    at all of its pins there holds the gate's output low, with those pins."""
    gate = netlist.driver[netlist.d(register)][0]
    table = gate_table(netlist, functions, gate)
    if table is None:
        return {}
    pins, inputs, columns, mask, function = table
    found = {}
    for net in sorted(set(pins[pin] for pin in inputs)):
        held = [pin for pin in inputs if pins[pin] == net]
        values = dict(columns)
        for pin in held:
            values[pin] = 0
        if function(values) == 0 and net in netlist.driver:
            found[net] = ['%s/%s' % (gate, pin) for pin in held]
    return found


def port_buffer(netlist, port):
    """The output of the buffer behind an input port, so that the patch, as
    every reader of the port, meets a buffer and not the pin."""
    buffers = [name for name, _ in netlist.loads.get(port, []) if netlist.cells[name][0].startswith(('BUF', 'HB'))]
    if len(buffers) != 1:
        sys.exit('revision_patch: %d buffers behind port %s' % (len(buffers), port))
    return netlist.output(buffers[0])


def reset_tree(netlist, reset_net):
    """Every net of the buffer tree that carries the reset, with its
    polarity (True where the net is high in reset)."""
    source = reset_net
    while True:
        name, _ = netlist.driver[source]
        cell, pins = netlist.cells[name]
        if not cell.startswith(('BUF', 'HB', 'INV')):
            break
        source = pins['A']
    polarity = {}
    frontier = [(source, True)]
    while frontier:
        net, high = frontier.pop()
        if net in polarity:
            continue
        polarity[net] = high
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name][0]
            if cell.startswith(('BUF', 'HB', 'INV')):
                frontier.append((netlist.output(name), high ^ cell.startswith('INV')))
    if not polarity[reset_net]:
        polarity = {net: not high for net, high in polarity.items()}
    return polarity


def reset_low_before(netlist, tree, net):
    """The nearest net low in reset on the tree's branch that ends at a net
    high in reset, where the gates take the reset high."""
    while net in netlist.driver:
        name, _ = netlist.driver[net]
        cell, pins = netlist.cells[name]
        if not cell.startswith(('BUF', 'HB', 'INV')):
            return None
        net = pins['A']
        if tree.get(net) is False:
            return net
    return None


def local_reset_n(netlist, tree, register):
    """A net low in reset among the inputs of the gates before a register's
    data pin, so that the patch's reset stays beside the register."""
    frontier = [netlist.d(register)]
    for _ in range(3):
        following = []
        for net in frontier:
            if net not in netlist.driver:
                continue
            name, _ = netlist.driver[net]
            cell, pins = netlist.cells[name]
            if cell.startswith(REGISTER_CELLS):
                continue
            for pin, source in sorted(pins.items()):
                if pin in OUTPUT_PINS:
                    continue
                if tree.get(source) is False:
                    return source
                if tree.get(source) is True:
                    low = reset_low_before(netlist, tree, source)
                    if low:
                        return low
                following.append(source)
        frontier = following
    sys.exit('revision_patch: no reset beside %s' % register)


def build(netlist_path, out_dir):
    netlist = Netlist(netlist_path)
    functions = cell_functions()
    patch = Patch(netlist)
    output_stage = 'u_egress.u_output.'
    egress = 'u_egress.'

    # Clock of the new registers, beside the poison register
    clock_pin = '%s/CLK' % netlist.register[output_stage + 'poison_valid']
    scheduler_clock_pin = '%s/CLK' % netlist.register[egress + 'poison_busy']
    # Resets, each from the tree's branch beside the registers that it joins
    tree = reset_tree(netlist, netlist.d('u_tracker.local_reset'))
    patch.input_net('output_reset_n', local_reset_n(netlist, tree, output_stage + 'poison_valid'))
    patch.input_net('credit_reset_n', local_reset_n(netlist, tree, egress + 'credit_return[0]'))
    patch.input_net('scheduler_reset_n', local_reset_n(netlist, tree, egress + 'poison_busy'))

    # Head beat
    data_gate = 'u_egress.u_output.u_data_gate.u_cell'
    patch.input_net('take_beat', netlist.cells[data_gate][1]['ENA'])
    beat = find_beat_nets(netlist, functions)
    patch.input_net('buffer_ready_n', beat['buffer_ready_n'])
    for side, register in (('skid', output_stage + 'skid'), ('transit', 'u_header_store.transit')):
        patch.input_register(side + '_valid_n', register + '_valid')
        for bit in range(8):
            patch.input_register('%s_tag_n_%d' % (side, bit), register + '_notice[%d]' % (8 + bit))
        for bit in range(4):
            patch.input_register('%s_generation_n_%d' % (side, bit), register + '_notice[%d]' % (16 + bit))
    patch.input_register('within_notice_n', output_stage + 'within_notice')
    patch.input_register('poison_valid_n', output_stage + 'poison_valid')

    # Poison register and message stage
    for bit in range(8):
        patch.input_register('poison_tag_n_%d' % bit, output_stage + 'poison_held_tag[%d]' % bit)
    for bit in range(4):
        patch.input_register('poison_generation_n_%d' % bit, output_stage + 'poison_held_generation[%d]' % bit)
    for bit in range(3):
        patch.input_register('poison_group_n_%d' % bit, output_stage + 'poison_held_group[%d]' % bit)
    patch.input_register('message_stage_valid_n', egress + 'message_stage_valid')
    patch.input_register('message_stage_poison_n', egress + 'message_stage_poison')
    patch.input_register('commit_stage_valid_n', egress + 'commit_stage_valid')
    for bit in range(3):
        patch.input_register('read_space_n_%d' % bit, egress + 'read_space[%d]' % bit)

    # Output register
    patch.input_register('output_data_valid_n', output_stage + 'output_data_valid')
    for register in ['output_valid', 'output_desc_valid', 'output_data_valid']:
        patch.input_net(register + '_d', netlist.d(output_stage + register))
        patch.add_output(register + '_next', ['%s/D' % netlist.register[output_stage + register]])
    patch.input_net('release_landed_d', netlist.d(egress + 'release_landed'))
    patch.add_output('release_landed_next', ['%s/D' % netlist.register[egress + 'release_landed']])

    # Credit landing registers
    for group in range(8):
        patch.input_net('ntf_credit_%d' % group, port_buffer(netlist, 'ntf_credit[%d]' % group))
        patch.input_net('credit_return_d_%d' % group, netlist.d(egress + 'credit_return[%d]' % group))
        patch.add_output('credit_return_next_%d' % group, ['%s/D' % netlist.register[egress + 'credit_return[%d]' % group]])

    # Credit hold. Where a net low at some pins of the gate before a credit
    # flag's data pin holds the flag low, those pins take that net and
    # credit_open, in one gate for each such net; other flags take it at
    # their data pin.
    patch.input_net('poison_busy_d', netlist.d(egress + 'poison_busy'))
    for entry in range(4):
        patch.input_net('poison_entry_valid_d_%d' % entry, netlist.d(egress + 'poison_entry_valid[%d]' % entry))
    hold_lines = []
    low = {group: low_pins(netlist, functions, egress + 'credit_ok[%d]' % group) for group in range(GROUPS)}
    open_groups = set(range(GROUPS))
    index = 0
    while open_groups:
        counts = {}
        for group in open_groups:
            for net in low[group]:
                counts[net] = counts.get(net, 0) + 1
        if not counts:
            break
        net = max(sorted(counts), key=lambda name: counts[name])
        groups = sorted(group for group in open_groups if net in low[group])
        port = 'credit_low_%d' % index
        patch.input_net(port, net)
        patch.add_output(port + '_next', [pin for group in groups for pin in low[group][net]])
        hold_lines.append('  assign %s_next = %s & credit_open;' % (port, port))
        open_groups -= set(groups)
        index += 1
    for group in sorted(open_groups):
        register = egress + 'credit_ok[%d]' % group
        patch.input_net('credit_ok_d_%d' % group, netlist.d(register))
        patch.add_output('credit_ok_next_%d' % group, ['%s/D' % netlist.register[register]])
        hold_lines.append('  assign credit_ok_next_%d = credit_ok_d_%d & credit_open;' % (group, group))

    # Poison order. Each pin at the edge of the logic that the counts hold
    # constant takes the net of another pin of its gate where that gives the
    # constant's effect, and otherwise a constant of the patch. The base's
    # next states must then not depend on the counts.
    counts, reached, order = order_pins(netlist, functions)
    tied = {}
    for pin, value in order.items():
        gate, name = pin.rsplit('/', 1)
        tied.setdefault(gate, {})[name] = value
    moves = {}
    constants = {0: [], 1: []}
    for gate, held in sorted(tied.items()):
        source = None
        if not netlist.cells[gate][0].startswith(REGISTER_CELLS + ('ICG', 'fakeram')):
            source = tied_rewire(netlist, functions, gate, held)
        for name, value in sorted(held.items()):
            if source:
                patch.rewire('%s/%s' % (gate, name), '%s/%s' % (gate, source))
                moves['%s/%s' % (gate, name)] = netlist.cells[gate][1][source]
            else:
                constants[value].append('%s/%s' % (gate, name))
                moves['%s/%s' % (gate, name)] = CONSTANT_NETS[value]
    for value, port in ((1, 'poison_ordered'), (0, 'poison_unordered')):
        if constants[value]:
            patch.add_output(port, constants[value])
    failing = order_check(netlist, functions, counts, reached, moves)
    if failing:
        sys.exit('revision_patch: %s still depends on the poison counts, or differs from the base with counts of zero'
                 % failing)

    # Group terms of the poison's condition. One pin of the gate that forms
    # each group's next state takes the net of another of its pins, where
    # that gives room and not reset. The other groups' data pins take one
    # new gate of room and not reset.
    sim, revised, terms = group_terms(netlist, functions)
    added_loads = {}
    remaining = []
    for register, net in terms:
        rewire = same_gate_rewire(netlist, sim, net, revised, added_loads)
        if rewire:
            gate, pin, source = rewire
            patch.rewire('%s/%s' % (gate, pin), '%s/%s' % (gate, source))
        else:
            remaining.append('%s/D' % netlist.register[register])
    group_lines = []
    if remaining:
        sources = [netlist.q_n(register) for register in GROUP_SOURCES[:2]]
        room = function_net(netlist, sim, sources, sim.net(sources[1]) ^ sim.mask)
        reset = function_net(netlist, sim, sources, sim.net(sources[0]))
        if not room or not reset:
            sys.exit('revision_patch: no net of room or of not reset beside the group registers')
        room_port = 'poison_room_n' if room[1] else 'poison_room'
        reset_port = 'local_reset' if reset[1] else 'local_reset_n'
        patch.input_net(room_port, room[0])
        patch.input_net(reset_port, reset[0])
        room_term = ('~' if room[1] else '') + room_port
        reset_term = ('~' if reset[1] else '') + reset_port
        patch.add_output('poison_mask_next', remaining)
        group_lines.append('  assign poison_mask_next = %s & %s;' % (room_term, reset_term))
        check = (~sim.net(room[0]) if room[1] else sim.net(room[0])) & (~sim.net(reset[0]) if reset[1] else sim.net(reset[0]))
        if check & sim.mask != revised:
            sys.exit('revision_patch: the new group term differs from the revised one')

    write_top(patch, [('Credit hold on the credit flags', hold_lines),
                      ('Group terms of the message search, a poison on room alone', group_lines)], out_dir)
    write_connections(patch, [('clock', clock_pin), ('scheduler_clock', scheduler_clock_pin)], out_dir)
    print('revision_patch: %d inputs, %d outputs, %d pins on the outputs, %d pins on nets of the base' %
          (len(patch.inputs), len(patch.outputs), sum(len(p) for _, p in patch.outputs), len(patch.rewires)))
    print('revision_patch: %d of %d group terms by a pin on its own gate' % (GROUPS - len(remaining), GROUPS))
    print('revision_patch: credit hold in %d gates at the credit flags\' gates, %d at their data pins' %
          (index, len(open_groups)))


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------
KILL_PORTS = {
    'skid_tag_n': 8, 'transit_tag_n': 8, 'skid_generation_n': 4, 'transit_generation_n': 4, 'poison_tag_n': 8,
    'poison_generation_n': 4, 'poison_group_n': 3, 'read_space_n': 3, 'ntf_credit': 8,
    'credit_return_d': 8, 'credit_return_next': 8, 'poison_entry_valid_d': 4,
}
KILL_SCALARS = [
    'output_reset_n', 'credit_reset_n', 'scheduler_reset_n', 'output_data_valid_n', 'take_beat',
    'skid_valid_n', 'transit_valid_n', 'within_notice_n', 'poison_valid_n', 'buffer_ready_n',
    'message_stage_valid_n', 'message_stage_poison_n', 'commit_stage_valid_n',
    'output_valid_d', 'output_desc_valid_d', 'output_data_valid_d', 'release_landed_d',
    'output_valid_next', 'output_desc_valid_next', 'output_data_valid_next', 'release_landed_next',
    'poison_busy_d', 'credit_open',
]
KILL_WIRES = ['credit_open']


def write_top(patch, sections, out_dir):
    ports = ['  input  logic clock', '  input  logic scheduler_clock'] + ['  input  logic %s' % name for name, _ in patch.inputs] + \
            ['  output logic %s' % name for name, _ in patch.outputs]
    text = ['// ' + '=' * 76,
            '// kangra_revision_patch.sv : revised logic as a patch on the frozen netlist',
            '// ' + '=' * 76,
            '// Written by tools/revision_patch.py from the routed netlist of the base revision.',
            '',
            'module kangra_revision_patch (',
            ',\n'.join(ports),
            ');',
            '',
            '  // ' + '-' * 73,
            '  // Kill window, refund and credit hold',
            '  // ' + '-' * 73]
    declared = set(name for name, _ in patch.inputs) | set(name for name, _ in patch.outputs)
    unused = ['%s_%d' % (name, bit) for name, width in KILL_PORTS.items() for bit in range(width)
              if '%s_%d' % (name, bit) not in declared]
    if unused:
        text += ['  // Outputs without loads'] + ['  logic %s;' % name for name in unused] + ['']
    text += ['  logic %s;' % name for name in KILL_WIRES] + ['']
    connections = []
    for name in KILL_SCALARS:
        connections.append('    .%s (%s)' % (name, name))
    for name, width in KILL_PORTS.items():
        bits = ', '.join('%s_%d' % (name, bit) for bit in reversed(range(width)))
        connections.append('    .%s ({%s})' % (name, bits))
    text += ['  kangra_revision_kill u_kill (', '    .clock (clock),', '    .scheduler_clock (scheduler_clock),', ',\n'.join(connections), '  );', '']
    if 'poison_ordered' in declared or 'poison_unordered' in declared:
        text += ['  // Each poison queue entry is ordered at once']
        text += ['  assign poison_ordered = 1\'b1;'] if 'poison_ordered' in declared else []
        text += ['  assign poison_unordered = 1\'b0;'] if 'poison_unordered' in declared else []
        text += ['']
    for title, lines in sections:
        if lines:
            text += ['  // ' + '-' * 73, '  // ' + title, '  // ' + '-' * 73] + lines + ['']
    text += ['endmodule', '']
    open(os.path.join(out_dir, 'kangra_revision_patch.sv'), 'w').write('\n'.join(text))


def write_connections(patch, clocks, out_dir):
    lines = ['# ' + '=' * 76,
             '# connections.tsv : ports of the revision patch on the frozen netlist',
             '# ' + '=' * 76,
             '# Written by tools/revision_patch.py from the routed netlist of the base revision.',
             '']
    lines += ['clock\t%s\t%s' % clock for clock in clocks]
    for port, pin in patch.inputs:
        lines.append('input\t%s\t%s' % (port, pin))
    for port, pins in patch.outputs:
        for pin in pins:
            lines.append('output\t%s\t%s' % (port, pin))
    for pin, source in patch.rewires:
        lines.append('rewire\t%s\t%s' % (pin, source))
    open(os.path.join(out_dir, 'connections.tsv'), 'w').write('\n'.join(lines) + '\n')


# ----------------------------------------------------------------------------
# Names of the synthesized patch
# ----------------------------------------------------------------------------
# Gates and nets take a plain number, so that the cells read well once the
# layout stage adds eco_.
def tidy(synthesized, tidied):
    text = open(synthesized).read()
    banner = ('// ' + '=' * 76 + '\n// revision.v : gate-level revision patch, synthesized\n// ' + '=' * 76 + '\n'
              '// Written by make revision-patch: kangra_revision_patch.sv and kangra_revision_kill.sv\n'
              '// synthesized by tools/revision_patch.tcl, names tidied by tools/revision_patch.py.\n')
    text = re.sub(r'^/\*.*?\*/\n', banner, text, flags=re.S)

    # Registers take the name of their RTL register, so that the layout's
    # netlist pairs with the revised synthesis by name.
    # The suffix stays, as in the synthesized netlists, so that no name ends
    # in a bit index, which the timer would read as a bus bit.
    def register(match):
        name = match.group(1).split('.')[-1]
        stage = 'u_egress.u_output.' if re.match(r'(kill_count|beat_counted|kill_release)\b', name) else 'u_egress.'
        return '\\' + stage + name + match.group(2) + ' '
    text = re.sub(r'\\(u_kill\.[\w.\[\]]+)(\$\S+)\s', register, text)
    text = re.sub(r'^(\s+\w+\s+)_(\d+)_(\s*\()', r'\1cell_\2\3', text, flags=re.M)
    text = re.sub(r'\b_(\d+)_\b', r'net_\1', text)
    open(tidied, 'w').write(text)


if __name__ == '__main__':
    if len(sys.argv) == 4 and sys.argv[1] == 'tidy':
        tidy(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3:
        build(sys.argv[1], sys.argv[2])
    else:
        sys.exit('usage: revision_patch.py NETLIST OUT_DIR, or revision_patch.py tidy IN OUT')
