#!/usr/bin/env python3
# ============================================================================
# check_group_terms.py : message search group terms in a netlist
# ============================================================================

import re
import sys

GROUPS = 8
REGISTER = re.compile(r'u_tracker\.message_poison_mask\[(\d+)\](?![\w\[])')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')
OUTPUT_PINS = ('Q', 'QN')
SCAN_PINS = ('SI', 'SE')


def instances(text):
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip('\\')
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        yield match.group(1), name, pins


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: check_group_terms.py NETLIST')
    path = sys.argv[1]
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        sys.exit(f'group terms: FAIL, cannot read {path}: {error.strerror}')

    # Registers of the eight terms, and the nets that cells read. A scan
    # input is no load, since the chain passes every register.
    drivers = {}
    reads = {}
    for cell, name, pins in instances(text):
        found = REGISTER.search(name)
        if found:
            outputs = [(pin, net) for pin, net in pins.items() if pin in OUTPUT_PINS and net]
            drivers.setdefault(int(found.group(1)), []).append((name, cell, outputs))
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS + SCAN_PINS and net:
                reads[net] = reads.get(net, 0) + 1

    failed = []
    for group in range(GROUPS):
        if group not in drivers:
            failed.append(f'group {group}: no register u_tracker.message_poison_mask[{group}]')
            continue
        for name, cell, outputs in drivers[group]:
            loads = sum(reads.get(net, 0) for _, net in outputs)
            nets = ', '.join(f'{pin} {net}' for pin, net in outputs) or 'no output'
            print(f'group {group}: {name} ({cell}), {nets}, {loads} loads')
            if loads == 0:
                failed.append(f'group {group}: {name} drives nothing')

    if failed:
        for line in failed:
            print(f'FAIL {line}')
        print(f'group terms: FAIL, {len(failed)} of {GROUPS} group terms missing in {path}; '
              'the poison condition is not formed once per group')
        sys.exit(1)
    print(f'group terms: all {GROUPS} found in {path}')


if __name__ == '__main__':
    main()
