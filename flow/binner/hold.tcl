# Hold targets of the binner's stages before extraction, in ps

# The global route stage repairs hold to the worst estimate error among the hold-repaired endpoints at FF,
# plus a guard of 5 ps. In run signoff_1_1c that error reached 12.7 ps, on the queue's input registers fed
# from prim_data in scan shift, so the target is 18 ps (it was 15 ps from the 10.2 ps of run signoff_1_0b).
# The clock tree stage repairs to the same target on placement estimates, where
# a delay cell costs no reroute, and global route only mends what moved between the two estimates.
set hold_target(cts) 18
set hold_target(route) 18

# A delay cell of the global-route repair must leave this much setup slack on the stage's estimates. The
# extracted slack lies within 19.3 ps of that estimate at 95 % of the worst endpoints (run signoff_1_0b), so
# 40 ps keeps about 20 ps after extraction, the post-route ECO's own setup margin for its delay cells.
set hold_setup_margin(route) 40
