"""Makes a bad copy of a timing ECO round's spliced DEF for `make selftest-hold`.

Usage: hold_def_edit.py open IN.def ROUTED.txt OUT.def
       hold_def_edit.py short IN.def ROUTED.txt OUT.def

ROUTED.txt lists the round's routed nets (flow/hold_eco.sh's
routed_nets.txt). The first routed net with wiring is the victim.
open:  its wiring is dropped, so that the finish step finds an open net.
short: a copy of a plain M2 or M3 wire segment of the nearest held net
       (one not in ROUTED.txt) is added to its wiring, so that the two nets
       short and the rule check must count a marker between them.
Prints what it changed. Exits 1 if no victim or no segment is found.
"""
import re
import sys

WIRING = re.compile(r"^\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
SEGMENT = re.compile(r"^(?:\+ ROUTED|NEW) (M[23]) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)\s*;?$")
POINT = re.compile(r"\( (\d+) (\d+)")


def main():
    kind, source, routed_path, target = sys.argv[1:5]
    routed = [line.strip() for line in open(routed_path) if line.strip()]
    lines = open(source).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    # Each net's entry: name -> (first line, last line) in the file.
    entries = {}
    i = start + 1
    while i < end:
        head = lines[i].strip()
        if head.startswith("- "):
            name = head.split()[1]
            j = i
            while not lines[j].strip().endswith(";"):
                j += 1
            entries[name] = (i, j)
            i = j + 1
        else:
            i += 1
    victim = None
    for name in routed:
        if name in entries:
            first, last = entries[name]
            if any(WIRING.match(lines[k].strip()) for k in range(first, last + 1)):
                victim = name
                break
    if victim is None:
        sys.exit("hold_def_edit.py: no routed net with wiring")
    first, last = entries[victim]
    wire_from = next(k for k in range(first, last + 1) if WIRING.match(lines[k].strip()))
    if kind == "open":
        kept = lines[first:wire_from]
        kept[-1] = kept[-1].rstrip().rstrip(";").rstrip()
        kept.append(" ;")
        lines[first:last + 1] = kept
        print(f"hold_def_edit.py: wiring of {victim} dropped ({last - wire_from + 1} lines)")
    elif kind == "short":
        x, y = map(int, POINT.search(lines[wire_from]).groups())
        chosen = None
        held = set(entries) - set(routed)
        for name in held:
            a, b = entries[name]
            for k in range(a, b + 1):
                match = SEGMENT.match(lines[k].strip())
                if match:
                    layer, x0, y0, x1, y1 = match.groups()
                    distance = abs(int(x0) - x) + abs(int(y0) - y)
                    if chosen is None or distance < chosen[0]:
                        chosen = (distance, name, layer, x0, y0, x1, y1)
        if chosen is None:
            sys.exit("hold_def_edit.py: no held net with a plain M2 or M3 segment")
        distance, name, layer, x0, y0, x1, y1 = chosen
        closing = lines[last].rstrip()
        lines[last] = closing[:-1].rstrip() if closing.endswith(";") else closing
        lines.insert(last + 1, f"      NEW {layer} ( {x0} {y0} ) ( {x1} {y1} ) ;")
        print(f"hold_def_edit.py: {victim} given a copy of the {layer} segment ( {x0} {y0} ) ( {x1} {y1} ) "
              f"of held net {name}, {distance} DEF units from its first point")
    else:
        sys.exit(f"hold_def_edit.py: unknown edit {kind}")
    open(target, "w").write("\n".join(lines))


main()
