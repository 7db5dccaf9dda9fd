# Binner post-route ECO settings

# Hold is repaired on extracted wires, so the margin only covers the rerouting of the repaired nets and of the
# trunk. Global route leaves every endpoint about 5 ps above this on extracted wires (flow/binner/hold.tcl), so
# the repair takes only the few with larger estimate errors. The reroute of 3,480 nets took 11.1 ps off the
# worst hold slack at FF in run signoff_release, while the reroute of 98 nets in run signoff_1_0b took none.
set eco_hold_margin 5

# Hold buffers must leave setup this much slack on the repair's own figures. In run signoff_1_0 the repair
# left none, and two of its delay cells (hold30794, hold30367) sat on setup paths that missed by up to 4.3 ps
# at SS once their nets were routed. The margin is about twice the 8.5 to 11.1 ps that the ECO's route has
# moved hold in the last two runs, since the same reroute moves setup.
set eco_hold_setup_margin 20

# Slew and capacitance are repaired to 10 % under the limits. The repair judges them on its own wire estimates,
# and without a margin it left 33 pins between 320 and 342 ps at SS on the extracted block.
set eco_slew_margin 10
set eco_cap_margin 10

# Length limit on the nets that the ECO's repair makes (the repair's default is 194 um here). The net that
# missed in the first release 1.1 run had 148 um of routed wire (36 ohm and 0.18 fF a micron) and seven buffer
# loads, and 312 to 331 ps of slew; at 75 um its Elmore delay would be under 40 % of that, so 80 um keeps a new
# net well inside the 320 ps limit.
set eco_max_wire_length 80

# Clock-pin slew is mended from 5 ps under the sign-off limit at TT, with the clock tree's own buffers.
set eco_clock_pin_limit 60
set eco_clock_pin_target 55
set eco_clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

set eco_route_end_iteration 10
