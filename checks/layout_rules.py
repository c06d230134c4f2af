#!/usr/bin/env python3
"""Summary of the project's own layout rule decks (signoff/decks/*.drc) over a whole GDS.

    layout_rules.py GDS REPORT.lyrdb... > summary

Prints one line per rule with its marker count, the kinds of shape that each
marker's two edges lie on, and the first place, then a verdict line:
'RULES PASS' with no marker, 'RULES FAIL' otherwise (exit 1). A report that
cannot be read fails. Shape kinds: 'cell' is a library cell's own layout,
'via' a via that the router or the grid generator placed, 'wire' a shape of
the top cell (routed wire, grid strap or patch).
"""
import collections
import csv
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def kinds(layout, top, layer, edge):
    """The kinds of shape that make up the merged polygon on which the edge lies, within 0.5 um."""
    window = db.DBox(edge.p1, edge.p2).enlarged(0.5, 0.5)
    pieces = []
    shapes = top.begin_shapes_rec_touching(layer, window)
    while not shapes.at_end():
        name = layout.cell(shapes.cell_index()).name
        if shapes.cell_index() == top.cell_index():
            kind = "wire"
        elif name.lower().startswith("via"):
            kind = "via"
        else:
            kind = "cell"
        pieces.append((kind, shapes.shape().polygon.transformed(shapes.trans())))
        shapes.next()
    merged = db.Region([piece for _, piece in pieces])
    merged.merge()
    probe = db.Region(db.DBox(edge.p1, edge.p2).enlarged(0.0005, 0.0005).to_itype(layout.dbu))
    own = merged.interacting(probe)
    found = {kind for kind, piece in pieces if not own.interacting(db.Region(piece)).is_empty()}
    return "+".join(sorted(found)) or "none"


def main():
    gds, reports = sys.argv[1], sys.argv[2:]
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"RULES FAIL: {gds} has {len(tops)} top cells")
        return 1
    top = tops[0]
    out_dir = os.path.dirname(os.path.abspath(reports[0])) if reports else "."
    total = 0
    rows = []
    for path in reports:
        report = rdb.ReportDatabase("rules")
        try:
            report.load(path)
        except RuntimeError as error:
            print(f"RULES FAIL: cannot read {path}: {error}")
            return 1
        categories = list(report.each_category())
        if not categories:
            print(f"RULES FAIL: {path} holds no rule")
            return 1
        for category in categories:
            rule = category.name()
            layer = layout.find_layer(LAYERS[rule.split(".")[0]], 0)
            count = 0
            by_kind = collections.Counter()
            first = None
            seen = set()
            for item in report.each_item_per_category(category.rdb_id()):
                cell = report.cell_by_id(item.cell_id()).name()
                for value in item.each_value():
                    if value.is_edge_pair():
                        pair = value.edge_pair()
                        edges = [pair.first, pair.second]
                        gap = pair.distance()
                    elif value.is_edge():
                        edges = [value.edge()]
                        gap = None
                    else:
                        print(f"RULES FAIL: {rule} in {path} has a marker that is no edge or edge pair")
                        return 1
                    # A deck that runs in tiles can report a marker on a tile's border twice.
                    key = (cell, str(pair) if value.is_edge_pair() else str(edges[0]))
                    if key in seen:
                        continue
                    seen.add(key)
                    count += 1
                    if cell != top.name:
                        kind = f"in the context of {cell}"
                    else:
                        kind = " | ".join(sorted(kinds(layout, top, layer, e) for e in edges))
                    by_kind[kind] += 1
                    x = min(min(e.x1, e.x2) for e in edges)
                    y = min(min(e.y1, e.y2) for e in edges)
                    rows.append([rule, f"{x:.3f}", f"{y:.3f}", "" if gap is None else f"{gap * 1000:.0f}", kind])
                    if first is None:
                        first = f"({x:.3f}, {y:.3f})"
            total += count
            where = f", first at {first}" if first else ""
            sources = "; ".join(f"{n} {k}" for k, n in by_kind.most_common())
            print(f"RULE {rule:8s} {count:6d} markers{where}" + (f"  [{sources}]" if sources else ""))
    with open(os.path.join(out_dir, "markers.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["rule", "x_um", "y_um", "gap_nm", "shapes"])
        writer.writerows(rows)
    if total:
        print(f"RULES FAIL: {total} markers on the whole of {gds}")
        return 1
    print(f"RULES PASS: no marker on the whole of {gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
