# Placement stage: global placement, repair, detailed placement and timing at the slow corner

source $::env(FLOW_LIB)/common.tcl
source $::env(BLOCK_DIR)/setup.tcl

open_stage $::env(RESULTS_DIR)/2_floorplan.odb place
read_constraints $::env(SDC_FILE)
set_repair_limits

# Routing layers, kept in the database for the estimates and every later stage
set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]

# Port buffers and fanout trees
# The synchronous resets, scan_en and the set-up registers each drive thousands of pins. Gain-based buffering
# splits them before placement, because the timing-driven placer's repair builds a Steiner tree on every one.
buffer_ports -inputs -outputs
repair_with_scan_enable_free -pre_placement -buffer_gain $buffer_gain

# Global placement
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right
write_stage $::env(RESULTS_DIR)/3_1_global.odb

# Constant words from tie cells
source $::env(FLOW_LIB)/held_ties.tcl

# Scan chains by location
source $::env(FLOW_LIB)/scan_stitch.tcl

# Tie cells
# Synthesis maps each constant value to a single tie cell, which then drives every constant pin of the block
# over long wires. Each load gets a tie of its own beside it.
repair_tie_fanout -separation 1 [join $tech(tie_lo) /]
repair_tie_fanout -separation 1 [join $tech(tie_hi) /]

# Spare cells
source $::env(BLOCK_DIR)/spares.tcl

# Electrical repair
estimate_parasitics -placement
repair_with_scan_enable_free

# Detailed placement
detailed_placement
optimize_mirroring

# Setup repair
# Repair swaps the few cells on the walker's loop to SLVT, far under the 32 % share, and legalises them again.
source $::env(BLOCK_DIR)/margins.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_margin(place) -max_utilization 60
detailed_placement
write_stage $::env(RESULTS_DIR)/3_2_detail.odb
utl::teeFileBegin $::env(REPORTS)/3_check_placement.rpt
set placement_failed [catch {check_placement -verbose} result]
utl::teeFileEnd
if {$placement_failed} {
  fail "check_placement: $result"
}
check_macros

# Timing
estimate_parasitics -placement
check_constrained $::env(REPORTS)/3_check_setup.rpt
utl::teeFileBegin $::env(REPORTS)/3_timing.rpt
foreach corner $tech(corners) {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1
report_design_area
utl::teeFileEnd
write_metrics $::env(REPORTS)/3_place.metrics
if {[slvt_percent] > $slvt_limit_pct} {
  fail [format "SLVT cells are %.1f %% of instances, over %s %%" [slvt_percent] $slvt_limit_pct]
}

write_stage $::env(RESULTS_DIR)/3_place.odb
