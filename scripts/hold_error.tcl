# Endpoint hold slack of one database at one corner, for scripts/hold_error.py

source $::env(FLOW_LIB)/common.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/routing.tcl

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "hold_error: $name is not set"
    }
  }
}

require {STAGE OUT}
set stage $::env(STAGE)
switch $stage {
  cts { set db $::env(RESULTS_DIR)/4_cts.odb }
  grt { set db $::env(RESULTS_DIR)/5_1_grt.odb }
  route { set db $::env(RESULTS_DIR)/5_route.odb }
  default { fail "hold_error: stage $stage is none of cts, grt and route" }
}
if {![file exists $db]} {
  fail "hold_error: database $db is missing"
}

# Delay cells of the clock tree database
# The global-route repair's own cells are those of the global-route database missing from this list.
if {$stage eq "cts"} {
  read_db $db
  set out [open $::env(OUT).tmp w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
      puts $out "cell [$inst getName]"
      incr count
    }
  }
  puts $out "delay_cells $count"
  close $out
  file rename -force $::env(OUT).tmp $::env(OUT)
  puts "hold_error: $count delay cells written to $::env(OUT)"
  exit 0
}

require {CORNER SDC_FILE}
set corner $::env(CORNER)
if {[lsearch -exact $tech(corners) $corner] < 0} {
  fail "hold_error: corner $corner is not one of $tech(corners)"
}

set extract [expr {[info exists ::env(EXTRACT)] && $::env(EXTRACT) eq "1"}]
if {$stage eq "route"} {
  require SPEF
  if {!$extract && ![file exists $::env(SPEF)]} {
    fail "hold_error: SPEF $::env(SPEF) is missing"
  }
}

# One corner a session, as sign-off reads it
suppress_message STA 1212
foreach lib $tech(lib,$corner) {
  read_liberty $lib
}
read_db $db
set_parasitic_estimates
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]

# Parasitics
# The routed database is extracted once (EXTRACT=1) and every later session reads the SPEF back. The
# database is not written, so the wires that OpenRCX reorders need no copy here.
if {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  set spef $::env(SPEF)
  if {$extract} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
    write_spef $spef.tmp
    file rename -force $spef.tmp $spef
  }
  read_spef $spef
}

# Endpoint slack
set out [open $::env(OUT).tmp w]
puts $out "stage $stage"
puts $out "corner $corner"
puts $out "sdc [file tail $::env(SDC_FILE)]"
puts $out "time_unit [sta::unit_scale time]"
set endpoints {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  dict set endpoints $name 1
  puts $out "slack $name [get_property $pin slack_min]"
}
puts $out "endpoints [dict size $endpoints]"

# Delay cells of the repair and the endpoints they feed
# Only the cells that the clock tree database lacks are the global-route repair's own. Their cones are walked
# together on the netlist, and a walk stops at any cell with a timing check, so it never crosses a flop, a
# macro or a clock gate. The database escapes the brackets of bus bits in its names and the timer does not.
if {$stage eq "grt" && [info exists ::env(CTS_CELLS)]} {
  if {![file exists $::env(CTS_CELLS)]} {
    fail "hold_error: delay-cell list $::env(CTS_CELLS) is missing"
  }
  set tree_cells {}
  foreach line [split [read [open $::env(CTS_CELLS)]] "\n"] {
    if {[lindex $line 0] eq "cell"} {
      dict set tree_cells [lindex $line 1] 1
    }
  }
  set checked_cells {}
  foreach name [dict keys $endpoints] {
    set slash [string last / $name]
    if {$slash > 0} {
      dict set checked_cells [string range $name 0 [expr {$slash - 1}]] 1
    }
  }

  set delay_cells 0
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    incr delay_cells
    if {[dict exists $tree_cells [$inst getName]]} {
      continue
    }
    puts $out "repair_cell [$inst getName]"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }

  set seen {}
  set cone {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      set name [string map {\\ {}} [$bterm getName]]
      if {[dict exists $endpoints $name]} {
        dict set cone $name 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set cell [string map {\\ {}} [$load getName]]
      if {[dict exists $endpoints $cell/[[$iterm getMTerm] getName]]} {
        dict set cone $cell/[[$iterm getMTerm] getName] 1
      } elseif {![dict exists $checked_cells $cell]} {
        foreach pin [$load getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  foreach endpoint [dict keys $cone] {
    puts $out "cone $endpoint"
  }
  puts $out "delay_cells $delay_cells"
  puts "hold_error: [expr {$delay_cells - [dict size $tree_cells]}] delay cells of the repair feed [dict size $cone] endpoints"
}
close $out
file rename -force $::env(OUT).tmp $::env(OUT)
report_worst_slack -min -digits 1
puts "hold_error: [dict size $endpoints] endpoints written to $::env(OUT)"
