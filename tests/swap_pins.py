#!/usr/bin/env python3
# ============================================================================
# swap_pins.py : swap the nets of two pins in a netlist
# ============================================================================
# Usage: swap_pins.py IN OUT INST/PIN INST/PIN
#
# Writes a wrong copy of a flat netlist for a proof that must fail. Exits
# with an error unless each pin is found exactly once.

import re
import sys


def pin_span(text, spec):
    inst, pin = spec.rsplit('/', 1)
    escaped = re.escape('\\' + inst) + r'\s' if not re.fullmatch(r'\w+', inst) else re.escape(inst) + r'\s'
    cells = [m for m in re.finditer(r'^\s*\w+\s+' + escaped + r'*\((.*?)\);', text, re.S | re.M)]
    if len(cells) != 1:
        sys.exit('swap_pins: %d cells named %s' % (len(cells), inst))
    body = cells[0]
    pins = list(re.finditer(r'\.' + re.escape(pin) + r'\(([^()]*)\)', body.group(1)))
    if len(pins) != 1:
        sys.exit('swap_pins: %d pins %s' % (len(pins), spec))
    start = body.start(1) + pins[0].start(1)
    return start, body.start(1) + pins[0].end(1)


def main():
    source, target, first, second = sys.argv[1:5]
    text = open(source).read()
    spans = sorted([pin_span(text, first), pin_span(text, second)])
    (a_start, a_end), (b_start, b_end) = spans
    a_net, b_net = text[a_start:a_end], text[b_start:b_end]
    if a_net == b_net:
        sys.exit('swap_pins: both pins are on %s' % a_net)
    text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    open(target, 'w').write(text)
    print('swap_pins: %s and %s swapped (%s, %s)' % (first, second, a_net.strip(), b_net.strip()))


if __name__ == '__main__':
    main()
