"""Probe of runs/23_clock_tree_fourth_attempt.rst: doubled-rule (64 nm) wire
pieces on M6 and M7 shorter than 641 nm with their extensions, read from a
DEF, which M6.W.3 and M7.W.3 forbid.   python3 short_ndr_pieces.py DEF..."""
import re
import sys

SEGMENT = re.compile(r'(?:\+ ROUTED|NEW) (M[67]) \( (\S+) (\S+) 32 \) \( (\S+) (\S+) 32 \)')
for path in sys.argv[1:]:
    in_nets = False
    net = None
    doubled = False
    pieces = []
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith('NETS '):
                in_nets = True
                continue
            if in_nets and text.startswith('END NETS'):
                break
            if not in_nets:
                continue
            start = re.match(r'- (\S+)', text)
            if start:
                net = start.group(1)
                doubled = 'NONDEFAULTRULE' in text
                continue
            doubled = doubled or 'NONDEFAULTRULE' in text
            found = SEGMENT.match(text) if net and doubled else None
            if found:
                layer, x0, y0, x1, y1 = found.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == '*' else int(x1)
                y1 = y0 if y1 == '*' else int(y1)
                length = abs(x1 - x0) + abs(y1 - y0) + 64
                if length < 641:
                    pieces.append((layer, net, x0, y0, x1, y1, length))
            if text.endswith(';'):
                net = None
                doubled = False
    print(f'{path}: {len(pieces)} short doubled-rule pieces')
    for piece in pieces:
        print('  %s %s (%d %d) to (%d %d), %d nm' % piece)
