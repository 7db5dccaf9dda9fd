# Liberty view of the routed block at one corner, in a session of its own

source $::env(FLOW_LIB)/common.tcl
source $::env(BLOCK_DIR)/setup.tcl

# One corner only, because with several loaded the fast view takes the slow clock-to-output.
set corner $::env(CORNER)
suppress_message STA 1212
foreach lib $tech(lib,$corner) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The hand-off's own functional constraints are read without set_driving_cell, which would count the clock
# port's driver into every arc of the model and make hold at the next level look better than flat timing.
set model_sdc $::env(OUT).sdc
set source [open $::env(MODEL_SDC_FILE)]
set handle [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $handle $line
  }
}
close $source
close $handle
read_constraints $model_sdc
file delete $model_sdc

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT)
