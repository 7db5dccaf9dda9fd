# Shared procedures of the OpenROAD stages

source $::env(TECH_TCL)

proc read_views {} {
  global tech
  read_lef $tech(lef)
  foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
  }
}

# The kit's Liberty repeats known faults (STA-1212), and the macros' single view is read once a corner (STA-1140).
proc read_corners {} {
  global tech
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners {*}$tech(corners)
  foreach corner $tech(corners) {
    foreach lib $tech(lib,$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc apply_dont_use {{stage all}} {
  global tech
  set_dont_use $tech(dont_use,$stage)
}

# Wire estimates
# The block's values fitted to its extracted nets replace the kit's when the block has them. Vias keep the
# kit's resistance, which the fit takes as given.
proc set_parasitic_estimates {} {
  global tech
  foreach {via resistance} $tech(via_rc) {
    set_layer_rc -via $via -resistance $resistance
  }
  if {[info exists ::env(BLOCK_DIR)] && [file exists $::env(BLOCK_DIR)/parasitics.tcl]} {
    source $::env(BLOCK_DIR)/parasitics.tcl
    return
  }
  foreach {layer resistance capacitance} $tech(layer_rc) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance [lindex $tech(signal_wire_rc) 0] -capacitance [lindex $tech(signal_wire_rc) 1]
  set_wire_rc -clock -layer $tech(clock_wire_layer)
}

proc open_stage {db {stage all}} {
  set ::dont_use_stage $stage
  read_corners
  read_db $db
  apply_dont_use $stage
  set_parasitic_estimates
}

proc write_stage {db} {
  write_db $db.tmp
  file rename -force $db.tmp $db
}

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# The SDC is read with its messages captured, because OpenSTA only warns about a name that matches nothing.
proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    fail "constraints file $sdc is missing"
  }
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|matches nothing|no .* matched} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    fail "[llength $unmatched] constraints in $sdc match nothing:\n[join $unmatched \n]"
  }
}

# Fanout limit of the repairs
# The sign-off constraints set none, so a repair left alone can hang 90 pins on one buffer over a long wire.
# The limit is the flow's only and stays out of the written constraints.
proc set_repair_limits {} {
  set_max_fanout $::max_fanout [current_design]
}

# Scan enable
# The functional SDC holds scan_en at 0, and repair skips a constant net, so its 16,000 sinks would stay on one
# net. Every repair frees it and holds it again for timing, where shift paths have no budget. The clock tree
# stage adds gate clones after placement, and their scan enable pins would otherwise hang on one buffer.
#
# Delay cells are barred from the repair in every stage. Freed after placement for hold repair, they were taken
# by repair_design as its smallest buffer: run signoff_release ended with 22 HB1xp67 repair buffers, four of
# them over their 23 fF capacitance limit at sign-off.
proc repair_with_scan_enable_free {args} {
  global scan_enable tech
  set delay_cells [get_lib_cells */HB*_ASAP7_75t_*]
  set_dont_use $delay_cells
  unset_case_analysis [get_ports $scan_enable]
  repair_design {*}$args
  set_case_analysis 0 [get_ports $scan_enable]
  unset_dont_use $delay_cells
  apply_dont_use $::dont_use_stage
}

# Unconstrained endpoints, unclocked registers, clocks on one register, loops and generated clocks
# Spare flops have their clock pins tied until a change uses them, so they are left out.
proc check_constrained {report} {
  global spare_pattern
  set errors {}
  foreach error [sta::check_timing_cmd 0 0 1 1 1 1 1] {
    set objects [lrange $error 1 end]
    if {[info exists spare_pattern]} {
      set objects [lsearch -all -inline -not $objects $spare_pattern/*]
    }
    if {[llength $objects] > 0 || [llength $error] == 1} {
      lappend errors [concat [list [lindex $error 0]] $objects]
    }
  }
  set out [open $report w]
  foreach error $errors {
    puts $out [lindex $error 0]
    foreach object [lrange $error 1 end] {
      puts $out "  $object"
    }
  }
  close $out
  if {[llength $errors] > 0} {
    fail "timing set-up problems:\n[join [lmap error $errors {lindex $error 0}] \n], see $report"
  }
}

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Macros must be placed, fixed, inside the core, on the manufacturing grid and apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [macro_insts]
  set errors {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend errors "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid != 0} {
        lappend errors "$name is off the manufacturing grid"
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set first [[lindex $macros $i] getBBox]
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
          && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend errors "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $errors] > 0} {
    fail "illegal macro placement:\n[join $errors \n]"
  }
  puts "macros: [llength $macros] placed legally"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Figures of a stage, one "name value" line each
proc write_metrics {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set out [open $file w]
  puts $out "cells $cells"
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  puts $out [format "macro_area_um2 %.1f" $macro_area]
  puts $out [format "core_area_um2 %.1f" $core_area]
  puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
  if {[sta::network_is_linked]} {
    puts $out [format "wns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9 < 0 ? [sta::worst_slack_cmd max] * 1e9 : 0.0}]]
    puts $out [format "tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    puts $out [format "setup_slack_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
    puts $out [format "hold_slack_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
  }
  close $out
  puts [read [open $file]]
}

proc site_size {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return [list [um [$site getWidth]] [um [$site getHeight]]]
    }
  }
  fail "site $name not found"
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc make_all_tracks {} {
  global tech
  foreach track $tech(tracks) {
    make_tracks {*}$track
  }
}

proc bterm_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc macros_matching {pattern} {
  set found {}
  foreach inst [macro_insts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc slvt_percent {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / max($cells, 1)}]
}

# Removes the row sites under a box, splitting each row that crosses it, so that taps and endcaps
# stop at the box edge.
proc cut_rows_under {x_min y_min x_max y_max} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_min || [$box yMin] >= $y_max || [$box xMax] <= $x_min || [$box xMin] >= $x_max} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set left_sites [expr {($x_min - $origin_x) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $step
    }
    set right_start [expr {$origin_x + (($x_max - $origin_x + $step - 1) / $step) * $step}]
    set right_sites [expr {$sites - ($right_start - $origin_x) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $origin_y $orient HORIZONTAL $right_sites $step
    }
  }
}
