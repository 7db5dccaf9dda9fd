# Congestion estimate of the placed block by global routing

source $::env(FLOW_LIB)/common.tcl
source $::env(BLOCK_DIR)/setup.tcl

open_stage $::env(RESULTS_DIR)/3_place.odb
set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]

utl::teeFileBegin $::env(REPORTS)/3_congestion.txt
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS)/3_congestion.rpt -verbose
utl::teeFileEnd
