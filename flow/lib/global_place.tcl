# Global placement alone, for the landing checks: the placement stage's steps up to its global placement

source $::env(FLOW_LIB)/common.tcl
source $::env(BLOCK_DIR)/setup.tcl

open_stage $::env(FLOORPLAN_DB) place
read_constraints $::env(SDC_FILE)
set_repair_limits
set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]

# Port buffers and fanout trees
buffer_ports -inputs -outputs
repair_with_scan_enable_free -pre_placement -buffer_gain $buffer_gain

# Global placement
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right

# Constant words from tie cells
source $::env(FLOW_LIB)/held_ties.tcl

# Scan chains by location
source $::env(FLOW_LIB)/scan_stitch.tcl

# Spare cells
source $::env(BLOCK_DIR)/spares.tcl

# Supply pins
# The buffers added here have no supply net until the connection rules run again, as the routing stage does.
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr unconnected] <= 20} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins are unconnected"
}

# Checks
check_macros
check_constrained $::env(REPORTS)/3_1_global_check_setup.rpt
write_metrics $::env(REPORTS)/3_1_global_place.metrics

write_stage $::env(RESULTS_DIR)/3_1_global_place.odb
