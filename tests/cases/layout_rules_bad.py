#!/usr/bin/env python3
"""Writes a small GDS that breaks each rule of the project's own layout decks once.

    layout_rules_bad.py OUT.gds

Dimensions in nm. Each case sits in its own column 5 um apart; the last
columns hold shapes that keep every rule, which must give no marker.
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rules_bad")
M = {name: layout.layer(number, 0) for name, number in
     {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}.items()}


def box(layer, x1, y1, x2, y2):
    top.shapes(M[layer]).insert(db.Box(x1, y1, x2, y2))


def column(index):
    return index * 5000


x = column(0)   # M1.S.2: an 18 nm tip 20 nm from a long side
box("M1", x, 0, x + 1000, 18)
box("M1", x + 500, 38, x + 518, 1000)
x = column(1)   # M2.S.3: two 30 nm tips 25 nm apart
box("M2", x, 0, x + 500, 30)
box("M2", x + 525, 0, x + 1000, 30)
x = column(2)   # M3.S.4: two 18 nm tips 28 nm apart
box("M3", x, 0, x + 18, 500)
box("M3", x, 528, x + 18, 1000)
x = column(3)   # M1.S.5: a 30 nm tip 29 nm from an 18 nm tip
box("M1", x, 0, x + 500, 30)
box("M1", x + 529, 6, x + 1000, 24)
x = column(4)   # M8.S.2: a 40 nm tip 42 nm from a long side
box("M8", x, 0, x + 2000, 120)
box("M8", x + 1000, 162, x + 1040, 1200)
x = column(5)   # M9.S.3: two 40 nm tips 44 nm apart
box("M9", x, 0, x + 40, 1000)
box("M9", x, 1044, x + 40, 2000)
x = column(6)   # M4.W.3 to M7.W.3: long wires of twice the minimum width
box("M4", x, 0, x + 3000, 48)
box("M5", x + 4000, 0, x + 4048, 3000)
box("M6", x, 1000, x + 3000, 1064)
box("M7", x + 3500, 0, x + 3564, 3000)
x = column(8)   # legal: 25 nm tip to side, 31 nm tip to tip, odd widths
box("M1", x, 0, x + 1000, 18)
box("M1", x + 500, 43, x + 518, 1000)
box("M2", x, 2000, x + 500, 2018)
box("M2", x + 531, 2000, x + 1000, 2018)
box("M6", x, 3000, x + 3000, 3096)
box("M7", x + 3500, 0, x + 3660, 3000)
layout.write(sys.argv[1])
