# SHORT EDGES
# Spacing rules of the ASAP7 design rule manual that depend on the lengths of
# the two facing edges (M1-M3 design rules, M1.S.2 to M1.S.5, which hold on M2
# and M3 too; M8-M9 design rules, M8.S.2 and M8.S.3, which hold on M9 too).
# Each rule takes the merged polygons' edges by length and measures, with the
# projection metric, every gap between facing edges of the two classes that
# the rule names. Gaps where both edges are long (M1.S.1, M8.S.1) and
# corner-to-corner gaps (M1.S.6) are not measured here.
#
# Sign-off's drc reads this deck as one of the project's own (decks.own), with
# $input, $top_cell and $report; flow/rules.mk runs it the same way over the
# whole die of the GDS that it names.

source($input, $top_cell)
report("Spacing at short edges, ASAP7 design rule manual", $report)
# Flat, in tiles of 40 um with 1 um borders: a gap is measured within one tile
# and its border, and a marker on a border may count twice.
tiles(40.um)
tile_borders(1.um)
threads(($threads || 4).to_i)

# Lengths in nm: a rule's bounds are inclusive where the manual says <= or >=.
def edges_between(layer, low, high)
  low_um = low.nil? ? 0.0 : low / 1000.0
  high_um = high.nil? ? nil : high / 1000.0
  layer.edges.with_length(low_um, high_um)
end

# M1 to M3: short edges are at most 36 nm, tiny ones under 24 nm.
[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, number|
  metal = input(number, 0)
  long = edges_between(metal, 36.5, nil)     # > 36 nm
  short = edges_between(metal, nil, 36.5)    # <= 36 nm
  mid = edges_between(metal, 24.0, 36.5)     # >= 24 nm and <= 36 nm
  tiny = edges_between(metal, nil, 24.0)     # < 24 nm
  short.separation(long, 25.nm, projection).output("#{name}.S.2",
    "#{name}.S.2: tip-to-side spacing, one edge <= 36 nm and the other > 36 nm: 25 nm")
  mid.space(27.nm, projection).output("#{name}.S.3",
    "#{name}.S.3: tip-to-tip spacing, both edges >= 24 nm and <= 36 nm: 27 nm")
  tiny.space(31.nm, projection).output("#{name}.S.4",
    "#{name}.S.4: tip-to-tip spacing, both edges < 24 nm: 31 nm")
  mid.separation(tiny, 31.nm, projection).output("#{name}.S.5",
    "#{name}.S.5: tip-to-tip spacing, one edge >= 24 nm and <= 36 nm and the other < 24 nm: 31 nm")
end

# M8 and M9: short edges are under 80 nm.
[["M8", 80], ["M9", 90]].each do |name, number|
  metal = input(number, 0)
  long = edges_between(metal, 80.0, nil)     # >= 80 nm
  short = edges_between(metal, nil, 80.0)    # < 80 nm
  short.separation(long, 43.nm, projection).output("#{name}.S.2",
    "#{name}.S.2: tip-to-side spacing, one edge < 80 nm and the other >= 80 nm: 43 nm")
  short.space(46.nm, projection).output("#{name}.S.3",
    "#{name}.S.3: tip-to-tip spacing, both edges < 80 nm: 46 nm")
end
