# Block settings of the binner, by stage

set design binner

# Floorplan
set utilization 0.53
set aspect_ratio 1.6
set die_margin 2.16
# Core fixed at RTL freeze of release 1.0 (53 % of that netlist), and how far under 53 % a later netlist may fill it
set frozen_core {297.054 186.030}
set utilization_below 0.5
set hold_cell HB1xp67_ASAP7_75t_L
set hold_cells_per_macro_input 5
set hold_cells_per_flop 0.28
set macro_halo 2.0
set bank_channel 22.0
set queue_lift 10.8
set queue_keepout 12.0
set tap_distance 25

# Scan
set scan_enable scan_en
set scan_exclude {u_core_reset.* u_fabric_reset.*}

# Power grid
set rail_width 0.018
set strap_width 1.6
set strap_spacing 1.6
# Gap from the rows' west end beside the queue to the VDD strap that feeds them
set queue_strap_inset 2.0
set macro_m8_pitch 10.8
set stack_columns 2
set macro_stack_columns 4
set stack_cut_pitch 0.114

# Routing layers
# The global router keeps non-leaf clock nets (the trunk and the trees above the leaf buffers) on M6 and M7,
# whose resistance is about 60 % of M4's and M5's. Leaf nets route with the signals.
set tech(clock_layers) {M6 M7}

# Placement
set buffer_gain 4.0
set max_fanout 40
set slvt_limit_pct 32
set place_density 0.62
set place_pad_left 0
set place_pad_right 0

# Spare cells
# Groups stand about a pitch apart in the south band and the bank channels, and four at the fabric clock's sinks.
set spare_pitch 25.0
set spare_cluster_clock fabric_clk
set spare_pattern spare_*
# Tie pairs of constant words that a metal change can set
set held_ties {u_regs.u_id_revision.gen_bit*}
