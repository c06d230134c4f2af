#!/usr/bin/env python3
"""Places to avoid in the timing ECO's next held route.

Usage: hold_avoid.py MARKERS AVOID EDITED TAKE

MARKERS holds one marker a line, as the held route (flow/hold_held_route.tcl)
and the finish step's rule check (flow/hold_eco.tcl) write them: layer, box
in um (x0 y0 x1 y1) and the nets that it names. AVOID holds the round's places
to avoid, in the same form; the held route makes each an obstruction on its
layer, so that the edited nets are routed clear of the held wire there.

A marker that lies apart from every place to avoid on its layer is added to
AVOID. A marker at a place already avoided shows that the edited nets could
not be routed clear of it; its nets that EDITED does not list are written to
TAKE, and flow/hold_eco.sh keeps them routed in the next try (or routes them
afresh where they were kept already). Exits 1 when the markers give neither a
new place nor a net to take, since the next try would repeat this one.
"""
import sys

# Two places count as one where they come within this many um of each other:
# the obstruction of a place is grown by its layer's pitch (36 to 80 nm).
NEAR = 0.1


def read(path):
    places = []
    try:
        with open(path) as channel:
            for number, line in enumerate(channel, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) < 5:
                    sys.exit(f"hold_avoid: {path} line {number} has no layer and box: {line.rstrip()}")
                try:
                    box = [float(word) for word in words[1:5]]
                except ValueError:
                    sys.exit(f"hold_avoid: {path} line {number} has no box: {line.rstrip()}")
                places.append((words[0], box, words[5:]))
    except FileNotFoundError:
        pass
    return places


def near(a, b):
    return (a[0] == b[0] and a[1][0] - NEAR <= b[1][2] and b[1][0] - NEAR <= a[1][2]
            and a[1][1] - NEAR <= b[1][3] and b[1][1] - NEAR <= a[1][3])


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    markers_path, avoid_path, edited_path, take_path = sys.argv[1:]
    markers = read(markers_path)
    if not markers:
        sys.exit(f"hold_avoid: no marker in {markers_path}")
    avoided = read(avoid_path)
    with open(edited_path) as channel:
        edited = {line.strip() for line in channel if line.strip()}
    new = []
    take = []
    for marker in markers:
        if any(near(marker, place) for place in avoided):
            take += [name for name in marker[2] if name not in edited and name not in take]
        elif not any(near(marker, place) for place in new):
            new.append(marker)
    with open(avoid_path, "a") as channel:
        for layer, box, names in new:
            channel.write(" ".join([layer] + [f"{value:.4f}" for value in box] + names) + "\n")
    with open(take_path, "w") as channel:
        channel.write("".join(name + "\n" for name in take))
    print(f"HOLD ECO places to avoid: {len(new)} new, {len(avoided) + len(new)} in all; "
          f"{len(markers) - len(new)} markers at or beside places already avoided or new; nets taken: {' '.join(take)}")
    if not new and not take:
        sys.exit("HOLD ECO places to avoid: the markers give no new place and no net to take")


if __name__ == "__main__":
    main()
