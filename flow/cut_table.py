#!/usr/bin/env python3
# ============================================================================
# cut_table.py : routed wires across vertical cuts of the macro rows
# ============================================================================
# Usage: cut_table.py ROUTED.def X1,X2,... [PROFILE_X]
# Each wire is counted by layer and by the units at the ends of its net,
# traced through buffers. PROFILE_X adds the M6 count by height there.
import re, sys, collections
path = sys.argv[1]
cuts_x = [float(v) for v in sys.argv[2].split(',')]
profile_x = float(sys.argv[3]) if len(sys.argv) > 3 else None
profile = collections.Counter()

masters = {}
row_heights = set()
nets = {}
section = None
name = None
conns = []
segs = []
with open(path) as f:
    for line in f:
        if line.startswith('COMPONENTS'):
            section = 'c'; continue
        if line.startswith('END COMPONENTS'):
            section = None; continue
        if line.startswith('NETS'):
            section = 'n'; continue
        if line.startswith('END NETS'):
            break
        if section == 'c':
            m = re.match(r'\s*- (\S+) (\S+)', line)
            if m: masters[m.group(1)] = m.group(2)
            m = re.search(r"fakeram_256x128 .*(?:PLACED|FIXED) \( (\d+) (\d+) \)", line)
            if m: row_heights.add(int(m.group(2)) / 1000)
        elif section == 'n':
            s = line.strip()
            if s.startswith('- '):
                if name: nets[name] = (conns, segs)
                parts = s.split(' + ')[0]
                name = parts.split()[1]
                conns = re.findall(r'\( (\S+) (\S+) \)', parts)
                segs = []
            m = re.search(r'(?:ROUTED|NEW) (M\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)', s)
            if m:
                layer, x1, y1, x2, y2 = m.groups()
                x1 = int(x1); y1 = int(y1)
                x2 = x1 if x2 == '*' else int(x2)
                y2 = y1 if y2 == '*' else int(y2)
                segs.append((layer, x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))
if name: nets[name] = (conns, segs)

# Bands from the two rows of large macros, 84 um high
south_y, north_y = min(row_heights), max(row_heights)
bands = [("strip", 2.16, south_y), ("south", south_y, south_y + 84.0),
         ("between", south_y + 84.0, north_y), ("north", north_y, north_y + 84.0)]

def unit(inst):
    u = inst.split('.')[0]
    u = re.sub(r'\\?\[.*', '', u)
    return u if u.startswith('u_') or inst == 'PIN' else None

def is_buffer(inst):
    m = masters.get(inst, '')
    return m.startswith(('BUF', 'HB', 'INV'))

# driver-to-sink graph through buffers
driver_of = {}
loads_of = collections.defaultdict(list)
for n, (conns, _) in nets.items():
    for inst, pin in conns:
        loads_of[inst].append(n)
def endpoints(net, seen=None):
    seen = seen or set()
    if net in seen: return set()
    seen.add(net)
    out = set()
    for inst, pin in nets[net][0]:
        if inst == 'PIN':
            out.add('port:' + pin.split('[')[0].rsplit('_', 1)[0]); continue
        if is_buffer(inst) and unit(inst) is None:
            for other in loads_of[inst]:
                if other != net: out |= endpoints(other, seen)
            continue
        u = unit(inst)
        out.add(u if u else 'top')
    return out

table = collections.defaultdict(lambda: collections.Counter())
classes = collections.defaultdict(lambda: collections.Counter())
for n, (conns, segs) in nets.items():
    if not segs: continue
    cls = None
    for layer, x1, y1, x2, y2 in segs:
        if y1 != y2 or x1 == x2: continue
        lo, hi = min(x1, x2), max(x1, x2)
        if profile_x is not None and lo < profile_x < hi and south_y <= y1 < south_y + 84.0:
            profile[(int((y1 - south_y) // 6), layer)] += 1
        for X in cuts_x:
            if lo < X < hi:
                for b, b0, b1 in bands:
                    if b0 <= y1 < b1:
                        table[(X, b)][layer] += 1
                        if cls is None:
                            cls = '+'.join(sorted(endpoints(n)))
                        classes[(X, b)][cls] += 1
for X in cuts_x:
    for b, b0, b1 in bands:
        c = table[(X, b)]
        if not c: continue
        top = ', '.join('%s %d' % kv for kv in classes[(X, b)].most_common(5))
        print('x=%7.2f %-8s total %5d  %s | %s' % (X, b, sum(c.values()), ' '.join('%s:%d' % kv for kv in sorted(c.items())), top))

if profile_x is not None:
    print('wires crossing x = %.2f in the south row, by 6 um of height' % profile_x)
    for band in range(14):
        y0 = south_y + 6 * band
        print('  y %6.2f to %6.2f  M6 %4d  (capacity about %d after straps and reserve)' % (y0, y0 + 6, profile[(band, 'M6')], int(6 / 0.064 * 0.93 * 0.85)))
