"""Takes the wiring of the edited nets into a round's DEF.

Usage: def_splice.py ROUND.def ROUTED.def EDITED.txt OUT.def
ROUND.def is the round's DEF after placement, with the edited nets unrouted;
ROUTED.def is the held-net session's result (flow/hold_held_route.tcl), in
which only the edited nets are regular nets. Each edited net's entry in the
NETS section of ROUND.def is replaced by its entry from ROUTED.def, and every
other line is kept as it is, so nets that the round did not edit keep their
wiring byte for byte. Exits 1 if an edited net is missing from either file.
Used by flow/hold_eco.tcl.
"""
import sys


def entries(lines):
    """Yields (name or None, list of lines) over the NETS section and the rest."""
    section = False
    name = None
    block = []
    for line in lines:
        head = line.strip()
        if not section:
            yield None, [line]
            if head.startswith("NETS "):
                section = True
            continue
        if head.startswith("END NETS"):
            section = False
            yield None, [line]
            continue
        if name is None and head.startswith("- "):
            name = head.split()[1]
            block = []
        if name is None:
            yield None, [line]
            continue
        block.append(line)
        if head.endswith(";"):
            yield name, block
            name = None


def main():
    round_def, routed_def, edited_path, out_path = sys.argv[1:5]
    edited = {line.strip() for line in open(edited_path) if line.strip()}
    routed = {}
    with open(routed_def) as handle:
        for name, block in entries(handle):
            if name in edited:
                routed[name] = block
    missing = sorted(edited - set(routed))
    if missing:
        sys.exit(f"def_splice.py: {len(missing)} edited nets not in {routed_def}: {missing[:10]}")
    replaced = 0
    with open(round_def) as handle, open(out_path, "w") as out:
        for name, block in entries(handle):
            if name in edited:
                out.writelines(routed[name])
                replaced += 1
            else:
                out.writelines(block)
    if replaced != len(edited):
        sys.exit(f"def_splice.py: {replaced} of {len(edited)} edited nets found in {round_def}")
    print(f"def_splice.py: wiring of {replaced} edited nets taken into {out_path}")


main()
