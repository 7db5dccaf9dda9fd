# Global routing stage: global route, repair on its parasitics and the endpoint record

source $::env(FLOW_LIB)/common.tcl
source $::env(BLOCK_DIR)/setup.tcl

open_stage $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_repair_limits
set signal_layers [join $tech(signal_layers) -]
set_routing_layers -signal $signal_layers -clock [join $tech(clock_layers) -]

# Layer adjustments
# M2 carries the rails' via landings and most pin access, so it gives up the most capacity.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# Global route
pin_access
global_route -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
utl::teeFileBegin $::env(REPORTS)/5_1_global_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
utl::teeFileEnd

# Repair on global-route parasitics
# Setup first, then hold with a setup margin of its own. Each delay cell that the hold repair tries is routed and
# timed again here, and against the stage's full setup margin, which the block only just meets, the hold repair
# took 100 minutes in run signoff_1_0b.
source $::env(BLOCK_DIR)/margins.tcl
source $::env(BLOCK_DIR)/hold.tcl
repair_with_scan_enable_free
repair_timing -setup -setup_margin $repair_margin(route) -repair_tns 100
repair_timing -hold -hold_margin $hold_target(route) -setup_margin $hold_setup_margin(route)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_repair.rpt

# Endpoint slack on global-route parasitics, for the margin check against extraction
estimate_parasitics -global_routing
set endpoints [open $::env(REPORTS)/5_1_endpoint_slack.txt w]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  puts $endpoints "[get_full_name $pin] [get_property $pin slack_max]"
}
close $endpoints
write_stage $::env(RESULTS_DIR)/5_1_grt.odb
