#!/usr/bin/env python3
# ============================================================================
# revision_patch.py : gate-level revision patch from the frozen netlist
# ============================================================================
# Usage: revision_patch.py NETLIST OUT_DIR
#
# Finds the nets of the frozen synthesized netlist that the revised logic
# reads or replaces, writes the patch top (kangra_revision_patch.sv) and
# eco/connections.tsv, and checks each replaced net against the revised
# function by simulation with every value of the entry's own registers.
# tools/revision.mk synthesizes the top into eco/revision.v.

import gzip
import glob
import itertools
import os
import random
import re
import sys

OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}
REGISTER_CELLS = ('DFF', 'SDF')
ENTRIES = 152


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

    def pin_of(self, net):
        name, pin = self.driver[net]
        return '%s/%s' % (name, pin)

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
# Poison search of one tracker entry
# ----------------------------------------------------------------------------
# The frozen search term of an entry is its request, its group's credit and,
# for a poison, room in the poison queue, less the entry held in the pick
# register. The revised term takes a poison on room alone. Each entry was
# built differently, so the nets that the patch reads are found by function.
FLAGS = ['busy', 'message_taken', 'status_seen', 'sent', 'error_seen', 'notification_released', 'last_issued']


def entry_nets(netlist, functions, entry):
    width = 16
    sim = Simulator(netlist, functions, 1 << width)
    rng = random.Random(entry)
    columns = iter(column(k, width) for k in range(width))
    value = {}

    def drive(key, register, exhaustive):
        value[key] = next(columns) if exhaustive else rng.getrandbits(1 << width)
        sim.set_register(register, value[key])

    prefix = 'u_tracker.g_entry[%d].u_entry.' % entry
    for group in range(8):
        drive('mask%d' % group, 'u_tracker.message_mask[%d]' % group, False)
    drive('room', 'u_tracker.message_poison_room', True)
    for bit in range(3):
        drive('group%d' % bit, prefix + 'group[%d]' % bit, True)
    for flag in FLAGS:
        drive(flag, prefix + flag, True)
    for bit in range(2):
        drive('outstanding%d' % bit, prefix + 'outstanding[%d]' % bit, True)
    for index in range(10):
        drive('high%d' % index, 'u_tracker.u_message_search.pick_high[%d]' % index, index == entry // 16)
    for index in range(16):
        drive('low%d' % index, 'u_tracker.u_message_search.pick_low[%d]' % index, index == entry % 16)

    mask = sim.mask
    inverse = lambda a: ~a & mask
    writes_done = value['last_issued'] & inverse(value['outstanding0']) & inverse(value['outstanding1'])
    request = (value['busy'] & inverse(value['message_taken']) & value['status_seen'] & value['sent'] &
               (value['error_seen'] | (writes_done & value['notification_released'])))
    poisoned = value['status_seen'] & value['error_seen'] & value['sent']
    credit = 0
    for group in range(8):
        select = mask
        for bit in range(3):
            select &= value['group%d' % bit] if (group >> bit) & 1 else inverse(value['group%d' % bit])
        credit |= select & value['mask%d' % group]
    picked = value['high%d' % (entry // 16)] & value['low%d' % (entry % 16)]
    room = value['room']
    functions_of = {
        'search':        request & inverse(picked) & (inverse(poisoned) | room) & credit,
        'search_room':   request & inverse(picked) & (inverse(poisoned) | room),
        'poison_search': request & poisoned & room & inverse(picked),
        'waiting':       value['busy'] & inverse(value['message_taken']) & value['status_seen'] &
                         value['sent'] & inverse(picked),
        'held':          value['busy'] & inverse(value['message_taken']) & value['status_seen'] & value['sent'],
        'credit':        credit,
    }
    revised = request & inverse(picked) & ((poisoned & room) | (inverse(poisoned) & credit))
    value['credit_revised_base'] = lambda flag: request & inverse(picked) & (inverse(poisoned) | room) & flag

    found = {}
    sources = [netlist.q_n(prefix + 'group[%d]' % bit) for bit in range(3)] + [netlist.q_n(prefix + 'busy')]
    for net in sorted(netlist.forward(sources, 6)):
        result = sim.known(net)
        if result is None:
            continue
        for key, function in functions_of.items():
            if result == function:
                found.setdefault(key, net)
            elif result == inverse(function):
                found.setdefault(key + '_n', net)
    error_n = netlist.q_n(prefix + 'error_seen')
    for name, pin in netlist.loads[error_n]:
        if netlist.cells[name][0].startswith('INV'):
            found['error'] = netlist.output(name)
    found['error_n'] = error_n
    for flag in ('busy', 'message_taken', 'status_seen', 'sent'):
        found[flag + '_n'] = netlist.q_n(prefix + flag)
    return found, sim, revised, value


def plan_entry(netlist, found, entry):
    """Chooses the nets to replace and the term that a poison adds."""
    inverted = any(flag for _, flag in targets_of(netlist, found))
    if inverted or 'error' not in found:
        found = dict(found)
        found.pop('error', None)
    if 'poison_search' in found:
        term = ['poison_search'], 'entry_poison_search'
    elif 'poison_search_n' in found:
        term = ['poison_search_n'], '~entry_poison_search_n'
    elif 'search_room' in found or 'search_room_n' in found:
        room_net = 'search_room' if 'search_room' in found else 'search_room_n'
        room_term = 'entry_search_room' if room_net == 'search_room' else '~entry_search_room_n'
        error = ['error'] if 'error' in found else ['error_n']
        error_term = 'entry_error' if 'error' in found else '~entry_error_n'
        term = [room_net] + error, '%s & %s' % (room_term, error_term)
    elif 'waiting' in found or 'waiting_n' in found:
        waiting = 'waiting' if 'waiting' in found else 'waiting_n'
        waiting_term = 'entry_waiting' if waiting == 'waiting' else '~entry_waiting_n'
        error = ['error'] if 'error' in found else ['error_n']
        error_term = 'entry_error' if 'error' in found else '~entry_error_n'
        term = [waiting] + error, '%s & %s & ~poison_room_n' % (waiting_term, error_term)
    else:
        if 'held' in found:
            held, held_term = ['held'], 'entry_held'
        elif 'held_n' in found:
            held, held_term = ['held_n'], '~entry_held_n'
        else:
            held = ['busy_n', 'message_taken_n', 'status_seen_n', 'sent_n']
            held_term = '~entry_busy_n & entry_message_taken_n & ~entry_status_seen_n & ~entry_sent_n'
        error = ['error'] if 'error' in found else ['error_n']
        error_term = 'entry_error' if 'error' in found else '~entry_error_n'
        term = held + error, '%s & %s & ~poison_room_n & (pick_high_n_%d | pick_low_n_%d)' % (
            held_term, error_term, entry // 16, entry % 16)
    return targets_of(netlist, found), term


def targets_of(netlist, found):
    targets = []
    search = found.get('search')
    search_n = found.get('search_n')

    def inverter_of(source, net):
        name, _ = netlist.driver[net]
        cell, pins = netlist.cells[name]
        return cell.startswith('INV') and pins['A'] == source

    if search and (not search_n or inverter_of(search, search_n)):
        targets.append(('search', False))
    elif search_n and (not search or inverter_of(search_n, search)):
        targets.append(('search_n', True))
    elif search and search_n:
        targets += [('search', False), ('search_n', True)]
    else:
        targets.append(('credit', False))
    return targets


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
        self.absorbs = []

    def add_input(self, port, pin):
        assert port not in self.port_names, port
        self.port_names.add(port)
        self.inputs.append((port, pin))

    def add_output(self, port, pins):
        assert port not in self.port_names, port
        assert pins, port
        self.port_names.add(port)
        self.outputs.append((port, pins))

    def absorb(self, gate, master, pins):
        self.absorbs.append((gate, master, pins))

    def input_net(self, port, net):
        name, pin = self.netlist.driver[net]
        self.add_input(port, '%s/%s' % (name, pin))

    def input_register(self, port, register):
        self.add_input(port, '%s/QN' % self.netlist.register[register])

    def loads_of(self, net, keep=(), inverted=False):
        """Functional loads of a net, each with its polarity. The scan chain
        keeps its own path, so a buffer or inverter that also feeds a scan
        input is passed through, and the loads behind an inverter take the
        complement."""
        pins = []
        for name, pin in self.netlist.loads.get(net, []):
            if (name, pin) in keep or pin == 'SI':
                continue
            cell = self.netlist.cells[name][0]
            if self.reaches_scan(name):
                pins += self.loads_of(self.netlist.output(name), keep, inverted ^ cell.startswith('INV'))
            else:
                pins.append(('%s/%s' % (name, pin), inverted))
        return pins

    def add_output_pair(self, port, inverse_port, loads):
        """One output for the loads of each polarity."""
        for name, polarity in ((port, False), (inverse_port, True)):
            pins = [pin for pin, inverted in loads if inverted == polarity]
            if pins:
                self.add_output(name, pins)

    def reaches_scan(self, name):
        cell = self.netlist.cells[name][0]
        if not cell.startswith(('BUF', 'HB', 'INV')):
            return False
        for load, pin in self.netlist.loads.get(self.netlist.output(name), []):
            if pin == 'SI' or self.reaches_scan(load):
                return True
        return False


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

    # Head of the message buffer. The read pointer never holds three.
    for entry in range(3):
        drive(output_stage + 'buffer_valid[%d]' % entry)
    drive(output_stage + 'buffer_read[0]')
    read_low = value[output_stage + 'buffer_read[0]']
    value[output_stage + 'buffer_read[1]'] = rng.getrandbits(1 << width) & ~read_low & mask
    sim.set_register(output_stage + 'buffer_read[1]', value[output_stage + 'buffer_read[1]'])
    read_high = value[output_stage + 'buffer_read[1]']
    read = [~read_low & ~read_high & mask, read_low, read_high]
    wanted['buffer_ready'] = 0
    for entry in range(3):
        wanted['buffer_ready'] |= read[entry] & value[output_stage + 'buffer_valid[%d]' % entry]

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


def find_order_pins(netlist, functions):
    width = 12
    sim = Simulator(netlist, functions, 1 << width)
    rng = random.Random(5)
    egress = 'u_egress.'
    pins = []
    wanted = {}
    sources = []
    for entry in range(4):
        for label, count, bits in (('waiting', 'poison_entry_waiting', 8), ('flight', 'poison_entry_flight', 4)):
            any_bit = 0
            for bit in range(bits):
                register = egress + '%s[%d]' % (count, bits * entry + bit)
                # Mostly zero, so that a zero count is common
                bit_value = rng.getrandbits(1 << width) & rng.getrandbits(1 << width) & rng.getrandbits(1 << width)
                sim.set_register(register, bit_value)
                sources.append(netlist.q_n(register))
                any_bit |= bit_value
            wanted[(entry, label)] = ~any_bit & sim.mask
    zero_nets = {}
    for net in sorted(netlist.forward(sources, 4)):
        result = sim.known(net)
        for key, function in wanted.items():
            if result == function and key not in zero_nets:
                zero_nets[key] = net
    for entry in range(4):
        waiting = zero_nets.get((entry, 'waiting'))
        flight = zero_nets.get((entry, 'flight'))
        grants = [name for name, _ in netlist.loads.get(waiting, []) if flight in netlist.cells[name][1].values()]
        if len(grants) != 1:
            sys.exit('revision_patch: no grant term found for poison queue entry %d' % entry)
        for pin, net in netlist.cells[grants[0]][1].items():
            if net in (waiting, flight) and pin not in OUTPUT_PINS:
                pins.append('%s/%s' % (grants[0], pin))
    return pins


def mask_tree(netlist):
    """Every net of the buffer trees of the credit mask, with True where it
    carries the complement of the mask bit."""
    tree = {}
    for group in range(8):
        frontier = [(netlist.q_n('u_tracker.message_mask[%d]' % group), True)]
        while frontier:
            net, complement = frontier.pop()
            if net in tree:
                continue
            tree[net] = complement
            for name, _ in netlist.loads.get(net, []):
                cell = netlist.cells[name][0]
                if cell.startswith(('BUF', 'HB', 'INV')):
                    frontier.append((netlist.output(name), complement ^ cell.startswith('INV')))
    return tree


def mask_pins(netlist, tree, entry, stops):
    """The pins of the entry's gates that read the credit mask, where some
    of those gates reach a register by a path that passes none of the stop
    nets; None where every path passes a stop net."""
    prefix = 'u_tracker.g_entry[%d].u_entry.' % entry
    cone = netlist.forward([netlist.q_n(prefix + 'group[%d]' % bit) for bit in range(3)], 3)
    pins = []
    outputs = []
    for net in sorted(cone):
        name, _ = netlist.driver[net]
        cell, cell_pins = netlist.cells[name]
        readers = [(pin, source) for pin, source in sorted(cell_pins.items())
                   if pin not in OUTPUT_PINS and source in tree]
        if readers:
            pins += [('%s/%s' % (name, pin), tree[source], source) for pin, source in readers]
            outputs.append(net)
    seen = set(stops)
    frontier = [net for net in outputs if net not in seen]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, _ in netlist.loads.get(net, []):
            if netlist.cells[name][0].startswith(REGISTER_CELLS):
                return pins
            frontier.append(netlist.output(name))
    return None


def search_clones(netlist, sim, entry, net):
    """Nets of the entry's logic that carry the search term, or its
    complement, apart from the given net and its own buffers and inverters:
    copies that the flow's repair made. Each is returned with True where it
    is the complement."""
    def chain(start):
        nets = {start}
        frontier = [start]
        while frontier:
            current = frontier.pop()
            for name, _ in netlist.loads.get(current, []):
                if netlist.cells[name][0].startswith(('BUF', 'HB', 'INV')):
                    output = netlist.output(name)
                    if output not in nets:
                        nets.add(output)
                        frontier.append(output)
        return nets
    mask = sim.mask
    own = sim.net(net)
    below = chain(net)
    prefix = 'u_tracker.g_entry[%d].u_entry.' % entry
    sources = [netlist.q_n(prefix + 'group[%d]' % bit) for bit in range(3)] + [netlist.q_n(prefix + 'busy')]
    clones = []
    for other in sorted(netlist.forward(sources, 8)):
        if other in below:
            continue
        value = sim.known(other)
        if value not in (own, ~own & mask) or net in chain(other):
            continue
        clones.append((other, value != own))
    return clones


def local_copy(netlist, register, net):
    """The branch of a register's buffer tree, with the polarity of its
    output, that the logic before the given net reads, so that a term of
    the patch adds no load to the register's own far-reaching net."""
    source = netlist.q_n(register)
    same = {source}
    frontier = [(source, True)]
    while frontier:
        current, polarity = frontier.pop()
        for name, _ in netlist.loads.get(current, []):
            cell = netlist.cells[name][0]
            if cell.startswith(('BUF', 'HB', 'INV')):
                output = netlist.output(name)
                following = polarity ^ cell.startswith('INV')
                if following:
                    same.add(output)
                frontier.append((output, following))
    frontier = [net]
    for _ in range(8):
        following = []
        for current in frontier:
            if current not in netlist.driver:
                continue
            name, _ = netlist.driver[current]
            cell, pins = netlist.cells[name]
            if cell.startswith(REGISTER_CELLS):
                continue
            for pin, input_net in sorted(pins.items()):
                if pin in OUTPUT_PINS:
                    continue
                if input_net in same and input_net != source:
                    return input_net
                following.append(input_net)
        frontier = following
    return source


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
                following.append(source)
        frontier = following
    sys.exit('revision_patch: no reset beside %s' % register)


# ----------------------------------------------------------------------------
# Gates that take the error flag as an input of their own
# ----------------------------------------------------------------------------
# A gate whose pin would take (pin | error) or (pin & error_n) is replaced by
# a library gate of one more input with that function, found by comparing
# truth tables over every order of its pins. Drive strengths below x1 are
# barred in the flow, so they are left out.
class Absorber:
    def __init__(self, functions):
        self.functions = functions
        self.sim = Simulator(None, functions, 1 << 7)
        self.by_inputs = {}
        for (cell, pin), text in functions.items():
            if pin != 'Y' or 'xp' in cell or not cell.endswith('_L'):
                continue
            inputs = sorted(set(re.findall(r'\b([A-Z][A-Z0-9]*)\b', text)))
            self.by_inputs.setdefault(len(inputs), []).append((cell, inputs))

    def table(self, cell, values):
        mask = (1 << 128) - 1
        return self.sim.compile(cell, 'Y')(values, lambda a: ~a & mask) & mask

    def find(self, cell, pin, joined):
        if (cell, 'Y') not in self.functions:
            return None
        inputs = sorted(set(re.findall(r'\b([A-Z][A-Z0-9]*)\b', self.functions[(cell, 'Y')])))
        names = inputs + ['@']
        columns = {name: column(index, 7) for index, name in enumerate(names)}
        old = dict(columns)
        old[pin] = (columns[pin] | columns['@']) if joined == 'or' else (columns[pin] & columns['@'])
        wanted = self.table(cell, old)
        ones = bin(wanted).count('1')
        drive = int(re.search(r'x(\d+)', cell).group(1))
        best = None
        for candidate, pins in self.by_inputs.get(len(names), []):
            trial = {pin_name: columns[names[0]] for pin_name in pins}
            if bin(self.table(candidate, {p: columns[names[k]] for k, p in enumerate(pins)})).count('1') != ones:
                continue
            for order in itertools.permutations(names):
                values = {p: columns[name] for p, name in zip(pins, order)}
                if self.table(candidate, values) == wanted:
                    strength = int(re.search(r'x(\d+)', candidate).group(1))
                    rank = (abs(strength - drive), -strength, candidate)
                    if best is None or rank < best[0]:
                        best = (rank, candidate, dict(zip(pins, order)))
                    break
        return None if best is None else (best[1], best[2])

    def find_output(self, cell, literals, inverted):
        """A gate for Y | (l1 & l2), or Y & ~(l1 & l2) where inverted, with
        each literal a new input or its complement."""
        if (cell, 'Y') not in self.functions:
            return None
        inputs = sorted(set(re.findall(r'\b([A-Z][A-Z0-9]*)\b', self.functions[(cell, 'Y')])))
        extra = ['@%d' % index for index in range(len(literals))]
        names = inputs + extra
        if len(names) > 7:
            return None
        mask = (1 << 128) - 1
        columns = {name: column(index, 7) for index, name in enumerate(names)}
        term = mask
        for name, negated in zip(extra, literals):
            term &= (~columns[name] & mask) if negated else columns[name]
        own = self.table(cell, columns)
        wanted = (own & ~term & mask) if inverted else (own | term)
        return self.search(names, columns, wanted, int(re.search(r'x(\d+)', cell).group(1)))

    def find_constant(self, cell, tied):
        """A gate for the function with the tied pins held at one."""
        if (cell, 'Y') not in self.functions:
            return None
        inputs = sorted(set(re.findall(r'\b([A-Z][A-Z0-9]*)\b', self.functions[(cell, 'Y')])))
        names = [name for name in inputs if name not in tied]
        mask = (1 << 128) - 1
        columns = {name: column(index, 7) for index, name in enumerate(names)}
        values = dict(columns)
        for name in tied:
            values[name] = mask
        wanted = self.table(cell, values)
        return self.search(names, columns, wanted, int(re.search(r'x(\d+)', cell).group(1)))

    def search(self, names, columns, wanted, drive):
        ones = bin(wanted).count('1')
        best = None
        for candidate, pins in self.by_inputs.get(len(names), []):
            if bin(self.table(candidate, {p: columns[names[k]] for k, p in enumerate(pins)})).count('1') != ones:
                continue
            for order in itertools.permutations(names):
                values = {p: columns[name] for p, name in zip(pins, order)}
                if self.table(candidate, values) == wanted:
                    strength = int(re.search(r'x(\d+)', candidate).group(1))
                    rank = (abs(strength - drive), -strength, candidate)
                    if best is None or rank < best[0]:
                        best = (rank, candidate, dict(zip(pins, order)))
                    break
        return None if best is None else (best[1], best[2])


def build(netlist_path, out_dir):
    netlist = Netlist(netlist_path)
    functions = cell_functions()
    absorber = Absorber(functions)
    masks = mask_tree(netlist)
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
    patch.input_net('buffer_ready', beat['buffer_ready'])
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

    # Credit hold, on the next state of the credit flags
    patch.input_net('poison_busy_d', netlist.d(egress + 'poison_busy'))
    for entry in range(4):
        patch.input_net('poison_entry_valid_d_%d' % entry, netlist.d(egress + 'poison_entry_valid[%d]' % entry))
    for group in range(8):
        register = egress + 'credit_ok[%d]' % group
        patch.input_net('credit_ok_d_%d' % group, netlist.d(register))
        patch.add_output('credit_ok_next_%d' % group, ['%s/D' % netlist.register[register]])

    # Poison order. Each entry's grant term reads its two zero counts in
    # one gate, whose two pins are tied high.
    tied = {}
    for pin in find_order_pins(netlist, functions):
        gate, name = pin.rsplit('/', 1)
        tied.setdefault(gate, []).append(name)
    ordered_pins = []
    for gate, names in sorted(tied.items()):
        absorbed = absorber.find_constant(netlist.cells[gate][0], names)
        if absorbed:
            patch.absorb(gate, absorbed[0], absorbed[1])
        else:
            ordered_pins += ['%s/%s' % (gate, name) for name in names]
    if ordered_pins:
        patch.add_output('poison_ordered', ordered_pins)

    # Poison search, one term for each tracker entry
    patch.input_register('poison_room_n', 'u_tracker.message_poison_room')
    for index in range(10):
        patch.input_register('pick_high_n_%d' % index, 'u_tracker.u_message_search.pick_high[%d]' % index)
    for index in range(16):
        patch.input_register('pick_low_n_%d' % index, 'u_tracker.u_message_search.pick_low[%d]' % index)
    entry_lines = []
    for entry in range(ENTRIES):
        found, sim, revised, value = entry_nets(netlist, functions, entry)
        targets, (term_nets, term) = plan_entry(netlist, found, entry)
        mask = sim.mask
        port = lambda key: 'entry%d_%s' % (entry, key)

        # Where the entry has a net of its own for its group's credit flag,
        # that net takes (credit | error) at every reader: with the error,
        # the request already holds a poisoned frame, so the term becomes
        # room alone, whatever form synthesis gave the rest of the search.
        credit_key = 'credit' if 'credit' in found else ('credit_n' if 'credit_n' in found else None)
        if credit_key:
            net = found[credit_key]
            loads = patch.loads_of(net)
            for clone, complement in search_clones(netlist, sim, entry, net):
                loads += [(pin, flag ^ complement) for pin, flag in patch.loads_of(clone)]
            patch.input_net(port(credit_key), net)
            if 'error' in found:
                patch.input_net(port('error'), found['error'])
                error_term = port('error')
            else:
                patch.input_net(port('error_n'), found['error_n'])
                error_term = '~' + port('error_n')
            patch.add_output_pair(port(credit_key + '_next'), port(credit_key + '_next_n'), loads)
            if credit_key == 'credit':
                entry_lines.append('  assign %s = %s | %s;' % (port('credit_next'), port('credit'), error_term))
            else:
                entry_lines.append('  assign %s = %s & ~%s;' % (port('credit_n_next'), port('credit_n'), error_term))
            if any(flag for _, flag in loads):
                entry_lines.append('  assign %s = ~%s;' % (port(credit_key + '_next_n'), port(credit_key + '_next')))

            # Check: the search term with the new flag is the revised one
            credit_value = sim.net(net) if credit_key == 'credit' else ~sim.net(net) & mask
            error_value = ~sim.net(found['error_n']) & mask
            search_new = value['credit_revised_base'](credit_value | error_value)
            if search_new != revised:
                sys.exit('revision_patch: entry %d, the credit flag with the error does not give the revised term' % entry)
            continue

        # Where synthesis merged the credit flag into other terms of the
        # entry, and a reader of the mask reaches the search registers past
        # the search term, each pin that reads the mask takes (mask | error).
        stops = set(found[key] for key in ('search', 'search_n') if key in found)
        leaky = mask_pins(netlist, masks, entry, stops)
        if leaky:
            if 'error' in found:
                patch.input_net(port('error'), found['error'])
                error_term = port('error')
            else:
                patch.input_net(port('error_n'), found['error_n'])
                error_term = '~' + port('error_n')
            for index, (pin, complement, source) in enumerate(leaky):
                name = port('mask_%d' % index)
                patch.input_net(name, source)
                patch.add_output(name + '_next', [pin])
                if complement:
                    entry_lines.append('  assign %s_next = %s & ~%s;' % (name, name, error_term))
                else:
                    entry_lines.append('  assign %s_next = %s | %s;' % (name, name, error_term))
            continue

        # Copies of the search term that repair made take the new term too,
        # so such an entry is patched at its nets, not at one gate's pin.
        clones = {}
        own_nets = set(found[target] for target, _ in targets if target in found)
        for target, _ in targets:
            clones[target] = [(net, complement) for net, complement in search_clones(netlist, sim, entry, found[target])
                              if net not in own_nets] if target in found else []

        # One input of the gate that forms the search term takes the error
        # flag, where that alone gives the revised term.
        choices = [pin_choice(netlist, sim, found, revised, target, inverted) for target, inverted in targets]
        if any(clones.values()):
            choices = [None]
        if all(choices):
            # A gate whose function takes one more input of its own kind takes
            # the error flag there, in place of a gate of the patch.
            pending = []
            for gate, pin, net, joined in choices:
                source = found.get('error') if joined == 'or' else found['error_n']
                absorbed = absorber.find(netlist.cells[gate][0], pin, joined) if source else None
                if absorbed:
                    pins = {new: ('@' + netlist.pin_of(source)) if old == '@' else old
                            for new, old in absorbed[1].items()}
                    patch.absorb(gate, absorbed[0], pins)
                else:
                    pending.append((gate, pin, net, joined))
            joins = set(joined for _, _, _, joined in pending)
            use_true = 'or' in joins and 'error' in found
            if pending and use_true:
                patch.input_net(port('error'), found['error'])
            if pending and ('and_not' in joins or not use_true):
                patch.input_net(port('error_n'), found['error_n'])
            for index, (gate, pin, net, joined) in enumerate(pending):
                suffix = '' if len(pending) == 1 else '_%d' % index
                source = port('search_input' + suffix)
                patch.input_net(source, net)
                patch.add_output(source + '_next', ['%s/%s' % (gate, pin)])
                if joined == 'or':
                    error_term = port('error') if use_true else '~' + port('error_n')
                    entry_lines.append('  assign %s_next = %s | %s;' % (source, source, error_term))
                else:
                    entry_lines.append('  assign %s_next = %s & %s;' % (source, source, port('error_n')))
            continue
        # The gate that drives the search term takes the poison's two terms
        # as inputs of its own, where the library has such a gate.
        literals = re.findall(r'(~?)entry_(\w+)', term)
        if not any(clones.values()) and len(targets) == 1 and targets[0][0] in ('search', 'search_n') and len(literals) == 2 \
                and re.fullmatch(r'~?entry_\w+ & ~?entry_\w+', term):
            target, inverted = targets[0]
            gate = netlist.driver[found[target]][0]
            absorbed = None
            if not netlist.cells[gate][0].startswith(REGISTER_CELLS + ('ICG',)):
                absorbed = absorber.find_output(netlist.cells[gate][0], [bool(neg) for neg, _ in literals], inverted)
            if absorbed:
                sources = {'@%d' % index: '@' + netlist.pin_of(found[key]) for index, (_, key) in enumerate(literals)}
                patch.absorb(gate, absorbed[0], {new: sources.get(old, old) for new, old in absorbed[1].items()})
                continue
        for key in term_nets:
            patch.input_net(port(key), found[key])
        for target, inverted in targets:
            patch.input_net(port(target), found[target])
            keep = ()
            if target == 'credit':
                # Every reader of the credit term also reads the room term,
                # so the credit term may take the poison in its place.
                readers = netlist.loads[found[target]]
                if not all(found.get('search_room') in netlist.cells[name][1].values() for name, _ in readers):
                    sys.exit('revision_patch: entry %d has no search term to replace' % entry)
            loads = patch.loads_of(found[target], keep)
            for clone, complement in clones.get(target, []):
                loads += [(pin, flag ^ complement) for pin, flag in patch.loads_of(clone, keep)]
            patch.add_output_pair(port(target + '_next'), port(target + '_next_n'), loads)
            expression = term.replace('entry_', 'entry%d_' % entry)

            # Shared flags from the branch of their tree beside the entry
            for shared, register in [('poison_room_n', 'u_tracker.message_poison_room')] + \
                    [('pick_high_n_%d' % index, 'u_tracker.u_message_search.pick_high[%d]' % index) for index in range(10)] + \
                    [('pick_low_n_%d' % index, 'u_tracker.u_message_search.pick_low[%d]' % index) for index in range(16)]:
                if not re.search(r'\b%s\b' % shared, expression):
                    continue
                local = port(shared)
                if local not in patch.port_names:
                    patch.input_net(local, local_copy(netlist, register, found[target]))
                expression = re.sub(r'\b%s\b' % shared, local, expression)
            if inverted:
                entry_lines.append('  assign %s = %s & ~(%s);' % (port(target + '_next'), port(target), expression))
            else:
                entry_lines.append('  assign %s = %s | (%s);' % (port(target + '_next'), port(target), expression))
            if any(flag for _, flag in loads):
                entry_lines.append('  assign %s = ~%s;' % (port(target + '_next_n'), port(target + '_next')))

            # Check the new term against the revised search term
            names = {'poison_room_n': ~value['room'] & mask}
            for index in range(10):
                names['pick_high_n_%d' % index] = ~value['high%d' % index] & mask
            for index in range(16):
                names['pick_low_n_%d' % index] = ~value['low%d' % index] & mask
            for key in list(names):
                names['entry%d_%s' % (entry, key)] = names[key]
            for key in found:
                result = sim.known(found[key])
                if result is not None:
                    names['entry%d_%s' % (entry, key)] = result
            check = eval_expression(expression, names, mask)
            own = sim.net(found[target])
            new = (own & ~check & mask) if inverted else (own | check)
            if target == 'credit':
                new = new & sim.net(found['search_room'])
            expected = (~revised & mask) if inverted else revised
            if new != expected:
                sys.exit('revision_patch: entry %d, the new %s term differs from the revised one' % (entry, target))

    # Inputs that no term reads are left out
    text = '\n'.join(entry_lines)
    used = set(re.findall(r'\w+', text)) | set(KILL_SCALARS) | set(
        '%s_%d' % (name, bit) for name, width in KILL_PORTS.items() for bit in range(width))
    patch.inputs = [(port, pin) for port, pin in patch.inputs if port in used]

    write_top(patch, entry_lines, out_dir)
    write_connections(patch, [('clock', clock_pin), ('scheduler_clock', scheduler_clock_pin)], out_dir)
    print('revision_patch: %d inputs, %d outputs, %d rewired pins, %d gates take an input' %
          (len(patch.inputs), len(patch.outputs), sum(len(p) for _, p in patch.outputs), len(patch.absorbs)))


def pin_choice(netlist, sim, found, revised, target, inverted):
    if target not in ('search', 'search_n'):
        return None
    gate = netlist.driver[found[target]][0]
    cell, pins = netlist.cells[gate]
    if cell.startswith(REGISTER_CELLS + ('ICG',)):
        return None
    out_pin = netlist.driver[found[target]][1]
    inputs = {pin: sim.known(net) for pin, net in pins.items() if pin not in OUTPUT_PINS}
    if any(value is None for value in inputs.values()):
        return None
    mask = sim.mask
    error = sim.net(found['error_n']) ^ mask
    expected = (revised ^ mask) if inverted else revised
    function = sim.compile(cell, out_pin)
    for pin, net in sorted(pins.items()):
        if pin in OUTPUT_PINS:
            continue
        for joined, value in (('or', inputs[pin] | error), ('and_not', inputs[pin] & ~error & mask)):
            trial = dict(inputs)
            trial[pin] = value
            if function(trial, lambda a: ~a & mask) & mask == expected:
                return gate, pin, net, joined
    return None


def eval_expression(expression, names, mask):
    text = re.sub(r'~\s*(\w+)', r'(mask ^ \1)', expression)
    text = re.sub(r'~\s*\(', '(mask ^ ', text)
    return eval(text, {'mask': mask}, names) & mask


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------
KILL_PORTS = {
    'skid_tag_n': 8, 'transit_tag_n': 8, 'skid_generation_n': 4, 'transit_generation_n': 4, 'poison_tag_n': 8,
    'poison_generation_n': 4, 'poison_group_n': 3, 'read_space_n': 3, 'ntf_credit': 8,
    'credit_return_d': 8, 'credit_return_next': 8, 'credit_ok_d': 8, 'credit_ok_next': 8,
    'poison_entry_valid_d': 4,
}
KILL_SCALARS = [
    'output_reset_n', 'credit_reset_n', 'scheduler_reset_n', 'output_data_valid_n', 'take_beat',
    'skid_valid_n', 'transit_valid_n', 'within_notice_n', 'poison_valid_n', 'buffer_ready',
    'message_stage_valid_n', 'message_stage_poison_n', 'commit_stage_valid_n',
    'output_valid_d', 'output_desc_valid_d', 'output_data_valid_d', 'release_landed_d',
    'output_valid_next', 'output_desc_valid_next', 'output_data_valid_next', 'release_landed_next',
    'poison_busy_d',
]


def write_top(patch, entry_lines, out_dir):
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
    connections = []
    for name in KILL_SCALARS:
        connections.append('    .%s (%s)' % (name, name))
    for name, width in KILL_PORTS.items():
        bits = ', '.join('%s_%d' % (name, bit) for bit in reversed(range(width)))
        connections.append('    .%s ({%s})' % (name, bits))
    text += ['  kangra_revision_kill u_kill (', '    .clock (clock),', '    .scheduler_clock (scheduler_clock),', ',\n'.join(connections), '  );', '']
    if 'poison_ordered' in declared:
        text += ['  // Each poison queue entry is ordered at once', '  assign poison_ordered = 1\'b1;', '']
    text += ['  // ' + '-' * 73,
             '  // Message search of the tracker, a poison on room alone',
             '  // ' + '-' * 73]
    text += entry_lines
    text += ['', 'endmodule', '']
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
    for gate, master, pins in patch.absorbs:
        mapping = ','.join('%s:%s' % (new, old) for new, old in sorted(pins.items()))
        lines.append('absorb\t%s\t%s\t%s' % (master, gate, mapping))
    open(os.path.join(out_dir, 'connections.tsv'), 'w').write('\n'.join(lines) + '\n')


# ----------------------------------------------------------------------------
# Names of the synthesized patch
# ----------------------------------------------------------------------------
# Gates and nets take a plain number, so that the cells read well once the
# layout stage adds eco_.
def tidy(synthesized, tidied):
    text = open(synthesized).read()
    banner = ('// ' + '=' * 76 + '\n// revision.v : gate-level revision patch, synthesized\n// ' + '=' * 76 + '\n')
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
