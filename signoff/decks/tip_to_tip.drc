# Tip-to-tip gaps of M5 and M7 wires on adjacent tracks

source($input, $top_cell)
report("Tip-to-tip gaps on adjacent tracks", $report)
deep
threads(($threads || "1").to_i)

# Wires and pins
m5 = input(50, 0) + input(50, 251)
m7 = input(70, 0) + input(70, 251)

# Both layers run vertically. Each wire is grown across its track by a pitch, so that wires on adjacent
# tracks merge and a short gap between their tips shows as a space or a notch. Gaps on one track are M?.S.2.
m5_same_track = m5.space(40.nm, projection).edges.with_angle(0)
m5_merged = m5.sized(48.nm, 0)
m5_merged.space(40.nm, projection).edges.with_angle(0).not(m5_same_track).and(m5).output("M5.S.3", "M5.S.3 : Min. vertical tip-to-tip spacing between two M5 on adjacent tracks : 40nm")
m5_merged.notch(40.nm, projection).edges.with_angle(0).not(m5_same_track).and(m5).output("M5.S.4", "M5.S.4 : Min. vertical tip-to-tip spacing between two M5 on adjacent tracks : 40nm")

m7_same_track = m7.space(40.nm, projection).edges.with_angle(0)
m7_merged = m7.sized(48.nm, 0)
m7_merged.space(40.nm, projection).edges.with_angle(0).not(m7_same_track).and(m7).output("M7.S.3", "M7.S.3 : Min. vertical tip-to-tip spacing between two M7 on adjacent tracks : 40nm")
m7_merged.notch(40.nm, projection).edges.with_angle(0).not(m7_same_track).and(m7).output("M7.S.4", "M7.S.4 : Min. vertical tip-to-tip spacing between two M7 on adjacent tracks : 40nm")
