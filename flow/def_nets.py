"""Compares the NETS and SPECIALNETS sections of two DEF files net by net.

Usage: def_nets.py BEFORE.def AFTER.def EDITED.txt
EDITED.txt lists the nets that the ECO edited, one a line. Each net's entry
is split into its connections and its wiring (from the first '+ ROUTED',
'+ FIXED' or '+ COVER' on). Prints the count of signal nets, the nets whose
wiring differs (new and removed nets included) and the nets whose
connections alone differ, each split into edited and not edited, and names
the nets not edited whose wiring differs. Exits 1 if a file has no NETS
section. Used by flow/hold_eco.sh and by the trial of record 28.
"""
import re
import sys

WIRING = re.compile(r"^\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")


def nets(path):
    """Maps each net of both sections to (connections, wiring)."""
    found = {}
    section = None
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            head = line.strip()
            if head.startswith("NETS ") or head.startswith("SPECIALNETS "):
                section = head.split()[0]
                continue
            if head.startswith("END NETS") or head.startswith("END SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            if name is None and head.startswith("- "):
                name = (section, head.split()[1])
                lines = []
            if name is None:
                continue
            lines.append(head)
            if head.endswith(";"):
                split = next((i for i, text in enumerate(lines) if WIRING.match(text)), len(lines))
                found[name] = ("\n".join(lines[:split]), "\n".join(lines[split:]))
                name = None
    return found


def main():
    before = nets(sys.argv[1])
    after = nets(sys.argv[2])
    for path, found in ((sys.argv[1], before), (sys.argv[2], after)):
        if not any(key[0] == "NETS" for key in found):
            sys.exit(f"def_nets.py: no NETS section in {path}")
    edited = {line.strip() for line in open(sys.argv[3]) if line.strip()}
    keys = set(before) | set(after)
    empty = ("", None)
    wiring = sorted(k for k in keys if before.get(k, empty)[1] != after.get(k, empty)[1])
    connections = sorted(k for k in keys if k not in wiring and before.get(k, empty)[0] != after.get(k, empty)[0])
    signal = sum(1 for k in before if k[0] == "NETS")
    print(f"signal nets before {signal}, after {sum(1 for k in after if k[0] == 'NETS')}")
    for title, group in (("wiring", wiring), ("connections alone", connections)):
        mine = [k for k in group if k[1] in edited]
        others = [k for k in group if k[1] not in edited]
        print(f"nets whose {title} differ: {len(group)}, edited {len(mine)}, not edited {len(others)}")
        if title == "wiring":
            for section, name in others[:100]:
                state = "new" if (section, name) not in before else (
                    "gone" if (section, name) not in after else "changed")
                print(f"  {section} {name} {state}")
            if len(others) > 100:
                print(f"  ... and {len(others) - 100} more")
        elif others:
            print("  " + " ".join(f"{section} {name}" for section, name in others[:20]))


main()
