# Hold targets of the binner's stages before extraction, in ps

# The global route stage repairs hold to the worst estimate error among the endpoints that it leaves near
# its target, plus a guard. In run signoff_1_0b the 7,492 endpoints that this repair left within 10 ps of
# its target lost at most 10.2 ps at FF once routed and extracted (0.1 % point 8.1 ps), so an endpoint left
# at 15 ps keeps about 5 ps. The endpoints with larger errors, up to 19.7 ps, all had estimates over 30 ps.
# The clock tree stage repairs to the same target on placement estimates, where a delay cell costs no
# reroute, and global route only mends what moved between the two estimates.
set hold_target(cts) 15
set hold_target(route) 15

# A delay cell of the global-route repair must leave this much setup slack on the stage's estimates. The
# extracted slack lies within 19.3 ps of that estimate at 95 % of the worst endpoints (run signoff_1_0b), so
# 40 ps keeps about 20 ps after extraction, the post-route ECO's own setup margin for its delay cells.
set hold_setup_margin(route) 40
