# Setup margins of the binner's stages before extraction, in ps

# A stage's slack minus its margin must not exceed the extracted slack at 95 % of the 1,000 worst endpoints
# (flow/lib/correlate.py). Each margin is the 95th percentile of the gap between the stage's slack and the
# extracted slack in run signoff_second, with the stage databases timed again on the fitted estimates of
# parasitics.tcl (142.2, 104.0 and 66.5 ps), rounded up to 5 ps. The fitted wires are about 10 % lighter
# than the kit's, so each gap grew by 19 to 26 ps at the median over the kit's values.
set stage_margin(place) 145
set stage_margin(cts) 105
set stage_margin(route) 70

# Repair targets
# The tree and the global route repair to their margins. Placement repairs only to 45 ps, the median gap
# between its slack and the global route's. The rest of its margin is the clock skew that ideal clocks
# don't see, and a 145 ps target would spend area on paths that the tree doesn't slow.
set repair_margin(place) 45
set repair_margin(cts) 105
set repair_margin(route) 70
