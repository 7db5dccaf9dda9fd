# Clock tree stage: scripted trunk, leaf trees, macro clock pins, timing repair and legalisation

source $::env(FLOW_LIB)/common.tcl
source $::env(BLOCK_DIR)/setup.tcl

open_stage $::env(RESULTS_DIR)/3_place.odb
read_constraints $::env(SDC_FILE)
set_repair_limits
set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]
set block [ord::get_db_block]

# Scan chains, when placement left them open
set stitched 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"
      && [llength [[$bterm getNet] getITerms]] > 0} {
    set stitched 1
  }
}
if {!$stitched} {
  source $::env(FLOW_LIB)/scan_stitch.tcl
  detailed_placement
}

# Macro clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own and clock them far from their slice's
# flops, so they are taken off here and hung beside their slice's leaf buffers once the tree stands.
set macro_clocks {}
foreach inst [macro_insts] {
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    lappend macro_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# Trunk and taps
source $::env(BLOCK_DIR)/clock.tcl
detailed_placement
foreach inst $clock_trunk_buffers {
  $inst setPlacementStatus FIRM
}

# Trunk wires at double spacing
# The width stays at the minimum, because the deck allows no even multiple of it on M4 to M7 and wants every via
# exactly as wide as its wire.
create_ndr -name clock_trunk -spacing {*2}
foreach net $clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Leaf trees
# The wrappers use the kit's ICGx1, which is weak for the root of a tree of hundreds of flops, so every clock
# gate is upsized to x4 first. Gates and tree buffers are SLVT, which takes about 70 ps off the insertion
# delay at SS for a thousand cells or so, well inside the SLVT share.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
source $::env(FLOW_LIB)/clock_gates.tcl
split_clock_gates ICGx4_ASAP7_75t_SL $clock_gate_sinks

# Clock gates on the nearest tap
# A clone stands at the centre of its own registers, often a channel away from the gate it was copied from.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clk [$inst findITerm CLK]
    if {[lsearch -exact $clock_tap_nets [$clk getNet]] >= 0} {
      set tap_net [nearest_tap_net $inst]
      $clk disconnect
      $clk connect $tap_net
    }
  }
}

# Gate drivers
# Left to itself, the tree builder puts a tree three buffers deep above the gates of each tap and pads every
# other branch to it with delay buffers. Instead each tap drives hand-placed buffers, one at the centre of
# every six gates and one for the tap's ungated registers, and trees are built only below those and below
# the gates.
set driver_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
proc clock_driver {name loads input_net} {
  global block driver_master
  set inst [odb::dbInst_create $block $driver_master $name]
  $inst setLocation {*}[clock_gate_centre $loads]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block "${name}_out"]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  return $output_net
}
set tree_roots [list fabric_clk]
foreach tap_net $clock_tap_nets {
  set gate_pins {}
  set register_pins {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins $iterm
    } else {
      lappend register_pins $iterm
    }
  }
  set tap [string map {_out ""} [$tap_net getName]]
  set index 0
  foreach group [clock_gate_groups $gate_pins 6] {
    clock_driver ${tap}_gates$index $group $tap_net
    incr index
  }
  if {[llength $register_pins]} {
    lappend tree_roots [[clock_driver ${tap}_registers $register_pins $tap_net] getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gclk [[$inst findITerm GCLK] getNet]
    if {[llength [$gclk getITerms]] > 1} {
      lappend tree_roots [$gclk getName]
    }
  }
}
detailed_placement

# Trees below the gates and register drivers
# -clk_nets takes one plain string of names. A Tcl list would brace the escaped bus names, which then match
# no net (CTS-0056).
set tree_buffers [lsort -unique [concat $clock_tree_buffers $clock_root_buffer $clock_sink_buffer]]
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_roots " "] -buf_list $clock_tree_buffers -root_buf $clock_root_buffer \
  -sink_clustering_buffer $clock_sink_buffer -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 -apply_ndr none \
  -dont_use_dummy_load

# Macro clock pins on the nearest leaf net of their own gate
# The gate may have been cloned, so the leaves under every copy are candidates.
proc clock_leaf_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::tree_buffers} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set below [clock_leaf_buffers $output]
      if {[llength $below]} {
        lappend found {*}$below
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}
foreach entry $macro_clocks {
  lassign $entry pin net
  set pin_box [$pin getBBox]
  set best $net
  set best_distance Inf
  set leaves [clock_leaf_buffers $net]
  foreach clone_net [$block getNets] {
    if {[string first "[$net getName]_clone" [$clone_net getName]] == 0} {
      lappend leaves {*}[clock_leaf_buffers $clone_net]
    }
  }
  foreach buffer $leaves {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [[$buffer findITerm Y] getNet]
    }
  }
  $pin connect $best
  if {$best eq $net} {
    puts "clock: [[$pin getInst] getName] alone on [$net getName]"
  } else {
    puts [format "clock: %s on %s, %.1f um from the nearest leaf buffer" \
      [[$pin getInst] getName] [$best getName] [um $best_distance]]
  }
}

# Scan chains again, in leaf order
set scan_leaf_order 1
source $::env(FLOW_LIB)/scan_stitch.tcl
detailed_placement

# Constraints again, now that the tree stands
# Clocks become propagated and the port delays count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_repair_limits
estimate_parasitics -placement

# Branch balancing
# Nothing balances the trees below the gates and register drivers against each other. Every branch that ends
# early gets delay buffers in front of its gate or register driver, one for each clock_pad_delay, leaving up to
# 8 ps. With all corners loaded, the arrivals read are the slow corner's.
proc clock_branch_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[[$inst getMaster] getName] in $::tree_buffers} {
      # The tree builder's dummy loads are buffers with nothing on their output.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[clock_branch_sinks $output]
      }
    } else {
      lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}

# A gate whose clock reaches only SRAM macros
proc macro_gate {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

set branches {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set input [$inst findITerm CLK]
    set output [[$inst findITerm GCLK] getNet]
  } elseif {[string match clock_tap*_registers [$inst getName]]} {
    set input [$inst findITerm A]
    set output [[$inst findITerm Y] getNet]
  } else {
    continue
  }
  set latest -Inf
  foreach pin [clock_branch_sinks $output] {
    set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set latest [expr {max($latest, $arrival)}]
  }
  if {$latest > -Inf} {
    lappend branches [list $inst $input $latest]
  }
}
set target [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 2}]]

# The macro gates aim macro_clock_early ahead of the registers' target, to the nearest pad, because the
# macros' inputs need 50 ps of hold and their read data reaches no register in under 146 ps.
set delay_master [[ord::get_db] findMaster $clock_pad_master]
set pads 0
set macro_report {}
foreach branch $branches {
  lassign $branch inst input latest
  if {[macro_gate $inst]} {
    set count [expr {max(0, int(round(($target - $macro_clock_early - $latest) / $clock_pad_delay)))}]
    lappend macro_report [format "%s %.1f ps with %d pads" [$inst getName] $latest $count]
  } else {
    set count [expr {int(($target - $latest - 8) / $clock_pad_delay)}]
  }
  set net [$input getNet]
  for {set step 0} {$step < $count} {incr step} {
    set pad [odb::dbInst_create $block $delay_master clock_pad[incr pads]]
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block clock_pad${pads}_out]
    $net setSigType CLOCK
    [$pad findITerm Y] connect $net
  }
  $input disconnect
  $input connect $net
}
foreach line $macro_report {
  puts "clock: macro gate $line"
}
puts [format "clock: %d branches balanced to %.1f ps with %d delay buffers" [llength $branches] $target $pads]
detailed_placement
estimate_parasitics -placement
utl::teeFileBegin $::env(REPORTS)/4_clock_tree.rpt
report_clock_skew -setup
report_clock_skew -hold
foreach corner $tech(corners) {
  report_clock_latency -scenes $corner
}
utl::teeFileEnd

# Timing repair
source $::env(BLOCK_DIR)/margins.tcl
source $::env(BLOCK_DIR)/hold.tcl
repair_with_scan_enable_free
repair_timing -setup -hold -setup_margin $repair_margin(cts) -hold_margin $hold_target(cts) -repair_tns 100
detailed_placement
utl::teeFileBegin $::env(REPORTS)/4_check_placement.rpt
set placement_failed [catch {check_placement -verbose} result]
utl::teeFileEnd
if {$placement_failed} {
  fail "check_placement: $result"
}
check_macros

# Timing
estimate_parasitics -placement
utl::teeFileBegin $::env(REPORTS)/4_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1
utl::teeFileEnd
write_metrics $::env(REPORTS)/4_cts.metrics

write_stage $::env(RESULTS_DIR)/4_1_cts.odb
