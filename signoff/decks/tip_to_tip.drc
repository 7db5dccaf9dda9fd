# Tip-to-tip gaps of M4, M5 and M7 wires on adjacent tracks

source($input, $top_cell)
report("Tip-to-tip gaps on adjacent tracks", $report)
threads(($threads || "1").to_i)

# Wires and pins, flat: the line ends are taken shape by shape below
m4 = input(40, 0) + input(40, 251)
m5 = input(50, 0) + input(50, 251)
m7 = input(70, 0) + input(70, 251)

# The gap is measured between line ends, not between whole wires, so that what the tracks beyond the pair
# carry cannot hide it. Every edge of a shape that runs across its track is taken as a line end and widened
# by one wire width at each end, so that it reaches the adjacent track and not the one beyond. Two widened
# line ends that face each other closer than the rule's space, measured by projection, are a gap, unless the
# line ends themselves overlap across the track: then they are on one track (S.2). Ends level with each other
# (no gap between them) are not taken as a gap. A pair within one shape is S.4, between two shapes S.3.
def tip_gaps(layer, vertical, width, space)
  width = (width / dbu).round
  space = (space / dbu).round
  ends = RBA::Edges::new
  owner = {}
  index = 0
  layer.data.merged.each do |polygon|
    index += 1
    polygon.each_edge do |edge|
      next unless vertical ? edge.dy == 0 : edge.dx == 0
      wide = edge.extended(width)
      ends.insert(wide)
      owner[wide.to_s] = [edge, index]
    end
  end
  between = RBA::EdgePairs::new
  within = RBA::EdgePairs::new
  ends.space_check(space, true, RBA::Metrics::Projection).each do |pair|
    first, first_shape = owner[pair.first.to_s]
    second, second_shape = owner[pair.second.to_s]
    raise "tip_gaps: a widened line end without its shape" unless first && second
    a = vertical ? [first.x1, first.x2].minmax : [first.y1, first.y2].minmax
    b = vertical ? [second.x1, second.x2].minmax : [second.y1, second.y2].minmax
    next if [a[1], b[1]].min > [a[0], b[0]].max
    (first_shape == second_shape ? within : between).insert(RBA::EdgePair::new(first, second))
  end
  [DRC::DRCLayer::new(self, between), DRC::DRCLayer::new(self, within)]
end

m4_between, m4_within = tip_gaps(m4, false, 24.nm, 40.nm)
m4_between.output("M4.S.3", "M4.S.3 : Min. horizontal tip-to-tip spacing between two M4 on adjacent tracks : 40nm")
m4_within.output("M4.S.4", "M4.S.4 : Min. horizontal tip-to-tip spacing between two M4 on adjacent tracks : 40nm")

m5_between, m5_within = tip_gaps(m5, true, 24.nm, 40.nm)
m5_between.output("M5.S.3", "M5.S.3 : Min. vertical tip-to-tip spacing between two M5 on adjacent tracks : 40nm")
m5_within.output("M5.S.4", "M5.S.4 : Min. vertical tip-to-tip spacing between two M5 on adjacent tracks : 40nm")

m7_between, m7_within = tip_gaps(m7, true, 32.nm, 40.nm)
m7_between.output("M7.S.3", "M7.S.3 : Min. vertical tip-to-tip spacing between two M7 on adjacent tracks : 40nm")
m7_within.output("M7.S.4", "M7.S.4 : Min. vertical tip-to-tip spacing between two M7 on adjacent tracks : 40nm")
