# Port-to-register timing of the routed block at one corner, for comparison with its Liberty model

source $::env(FLOW_LIB)/common.tcl
source $::env(BLOCK_DIR)/setup.tcl

set corner $::env(CORNER)
suppress_message STA 1212
foreach lib $tech(lib,$corner) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Statements of the hand-off SDC, with continuation lines joined
set handle [open $::env(MODE_SDC_FILE)]
set statements {}
set current ""
foreach line [split [read $handle] "\n"] {
  append current [string trimright $line "\\"]
  if {[string index $line end] ne "\\"} {
    lappend statements $current
    set current ""
  }
}
close $handle

# The model is written with port delays, loads, derates and uncertainty set aside, and without drivers,
# so the first pass reads only clocks, case analysis and exceptions.
set model_sdc $::env(OUT).model.sdc
set signoff_sdc $::env(OUT).signoff.sdc
set model [open $model_sdc w]
set signoff [open $signoff_sdc w]
foreach statement $statements {
  set command [lindex [split [string trim $statement]] 0]
  if {$command in {set_input_delay set_output_delay set_load set_clock_uncertainty}} {
    continue
  }
  if {$command in {set_driving_cell set_timing_derate}} {
    puts $signoff $statement
  } else {
    puts $model $statement
  }
}
close $model
close $signoff

read_constraints $model_sdc
set ports {}
foreach {port clock} $::env(PORTS) {
  set_input_delay 0 -clock $clock [get_ports $port]
  lappend ports $port $clock
}

proc worst {port side} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return nan
  }
  return [get_property [lindex $ends 0] slack]
}

proc slacks {ports} {
  set found {}
  foreach {port clock} $ports {
    dict set found $port [list $clock [worst $port max] [worst $port min]]
  }
  return $found
}

set bare [slacks $ports]

# Second pass with the drivers and the on-chip variation that sign-off applies
read_constraints $signoff_sdc
set derated [slacks $ports]

set out [open $::env(OUT) w]
puts $out "# port clock period setup_slack hold_slack setup_slack_signoff hold_slack_signoff (ps)"
foreach {port clock} $ports {
  set period [get_property [get_clocks $clock] period]
  puts $out [join [list $corner $port $clock $period {*}[lrange [dict get $bare $port] 1 2] {*}[lrange [dict get $derated $port] 1 2]] " "]
}
close $out
file delete $model_sdc $signoff_sdc
