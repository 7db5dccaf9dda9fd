# Gaps at short edges that the flow's deck codes so that they never flag

source($input, $top_cell)
report("Gaps at short edges", $report)
deep
threads(($threads || "1").to_i)

# Wires and pins
m2 = input(20, 0) + input(20, 251)
m3 = input(30, 0) + input(30, 251)
m6 = input(60, 0) + input(60, 251)
m7 = input(70, 0) + input(70, 251)
m8 = input(80, 0) + input(80, 251)
m9 = input(90, 0) + input(90, 251)

# M2 and M3 edge-length rules
# The deck drops every marker that touches an edge of the excluded length, and a marker between two wires
# always touches their long sides, so nothing is flagged. The short edges are taken here as line ends
# (convex edges) and measured by projection, with corner gaps left to S.6. M1 is left out, because this
# reading flags the kit's own cells (BUFx2 among them) on M1.S.2 and M1.S.4-5.

m2.edges(convex).with_length(0..37.nm).separation(m2.edges.with_length(37.nm..100.mm), 25.nm, projection).output("M2.S.2", "M2.S.2 : Min. spacing between two M2' edges, when one edge is > 36 nm : 25nm")
m2.edges(convex).with_length(24.nm..37.nm).space(27.nm, projection).output("M2.S.3", "M2.S.3 : Min. spacing between two M2' edges, when both edges are >=24nm and =< 36 nm : 27nm")
m2.edges(convex).with_length(0..25.nm).space(31.nm, projection).output("M2.S.4-5", "M2.S.4-5 : Min. spacing between two M2' edges, when both edge are =< 24 nm : 31nm")

m3.edges(convex).with_length(0..37.nm).separation(m3.edges.with_length(37.nm..100.mm), 25.nm, projection).output("M3.S.2", "M3.S.2 : Min. spacing between two M3' edges, when one edge is > 36 nm : 25nm")
m3.edges(convex).with_length(24.nm..37.nm).space(27.nm, projection).output("M3.S.3", "M3.S.3 : Min. spacing between two M3' edges, when both edges are >=24nm and =< 36 nm : 27nm")
m3.edges(convex).with_length(0..25.nm).space(31.nm, projection).output("M3.S.4-5", "M3.S.4-5 : Min. spacing between two M3' edges, when both edge are =< 24 nm : 31nm")

# M6 and M7 parallel run on adjacent tracks
# The deck looks for it within 25 nm, under the 32 nm space between adjacent tracks of these layers.
m6.space(33.nm, projection).edges.with_angle(0).with_length(0..44.nm).output("M6.S.5", "M6.S.5 : Min. parallel run length of two M6 on adjacent tracks : 44nm")
m7.space(33.nm, projection).edges.with_angle(90).with_length(0..44.nm).output("M7.S.5", "M7.S.5 : Min. parallel run length of two M7 on adjacent tracks : 44nm")

# M8 and M9 short edge facing a long one
# The deck drops every marker that touches a long edge, which each such marker does.
m8.edges.with_length(0..80.nm).separation(m8.edges.with_length(80.nm..100.mm), 43.nm, projection).output("M8.S.2", "M8.S.2 : Min. spacing between two M8' edges, when one of the edges is < 80 nm and the other is >= 80 nm : 43nm")
m9.edges.with_length(0..80.nm).separation(m9.edges.with_length(80.nm..100.mm), 43.nm, projection).output("M9.S.2", "M9.S.2 : Min. spacing between two M9' edges, when one of the edges is < 80 nm and the other is >= 80 nm : 43nm")
