# WIRE WIDTHS
# The width of an M4 to M7 polygon across its routing direction may not be an
# even multiple of the layer's minimum width (M4.W.3 and M6.W.3 of the ASAP7
# design rule manual; M5 and M7 take the same rules turned by 90 degrees).
# Every pair of facing edges along the routing direction is measured, however
# long the polygon, up to the layer's maximum width (M4.W.2, M6.W.2).
#
# Sign-off's drc reads this deck as one of the project's own (decks.own), with
# $input, $top_cell and $report; flow/rules.mk runs it the same way over the
# whole die of the GDS that it names.

source($input, $top_cell)
report("Width across the routing direction, ASAP7 design rule manual", $report)
# Flat, in tiles of 40 um with 1 um borders: a gap is measured within one tile
# and its border, and a marker on a border may count twice.
tiles(40.um)
tile_borders(1.um)
threads(($threads || 4).to_i)

# name, GDS layer, minimum width in nm, maximum width in nm, angle of the
# edges along the routing direction (0: horizontal wires, 90: vertical wires)
[["M4", 40, 24, 480, 0], ["M5", 50, 24, 480, 90],
 ["M6", 60, 32, 640, 0], ["M7", 70, 32, 640, 90]].each do |name, number, min, max, angle|
  metal = input(number, 0)
  pairs = metal.width((max + 1).nm, projection)
  even = nil
  (2..max / min).step(2) do |multiple|
    width = multiple * min / 1000.0
    found = pairs.with_distance(width, width + 0.0005)
    even = even.nil? ? found : even + found
  end
  side = angle == 0 ? "vertical" : "horizontal"
  even.with_angle(angle, both).output("#{name}.W.3",
    "#{name}.W.3: #{name} #{side} width may not be an even integer multiple of its minimum width (#{min} nm)")
end
