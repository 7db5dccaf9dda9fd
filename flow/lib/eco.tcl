# Post-route ECO stage: slew, clock-pin slew and hold repair on extracted parasitics

source $::env(FLOW_LIB)/common.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/routing.tcl
source $::env(BLOCK_DIR)/eco.tcl

# The stage runs in three sessions: repair (this script), detailed route (eco_route.tcl) and, with
# ECO_STEP=report, extraction and timing of the rerouted block (this script again). Beside the timing data the
# router peaked at 47,145 MB in run signoff_1_0b, over the route stage's 42,083 MB. In a session of its own it
# peaked at 41,173 MB on the same routed database.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
set eco $::env(RESULTS_DIR)/5_3_eco
if {$step eq "report"} {
  open_stage ${eco}_routed.odb
} else {
  open_stage $::env(RESULTS_DIR)/5_route.odb
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_repair_limits
set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# OpenRCX reorders every wire it extracts and drops the router's patches on the way, so each routed net's
# wire is copied before extraction and put back after it.
proc extract_routed {spef} {
  global tech block
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend copies $net $copy
    }
  }
  extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
  write_spef $spef
  foreach {net copy} $copies {
    $net destroyParasitics
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
  foreach corner $tech(corners) {
    read_spef -corner $corner $spef
  }
}

proc clock_pin_slew {pin corner} {
  set scenes [sta::find_scenes_matching $corner]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $worst
}

proc register_clock_pins {} {
  return [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"]
}

proc slow_clock_pins {corner limit} {
  set found {}
  foreach pin [register_clock_pins] {
    if {[clock_pin_slew $pin $corner] >= $limit} {
      lappend found $pin
    }
  }
  return $found
}

proc router_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  return [regexp -all -line {^\s*violation type:} [read [open $report]]]
}

# Worst slack per corner, limit violations and clock pins over the sign-off limit
proc report_eco {tag} {
  global tech eco_clock_pin_limit
  set out [open $::env(REPORTS)/5_3_eco.rpt a]
  puts $out "$tag"
  set figures {}
  foreach corner $tech(corners) {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    puts $out [format "  %-3s worst setup slack %8.1f ps, worst hold slack %8.1f ps" $corner $setup $hold]
    lappend figures ${tag}_${corner}_setup_slack_ps [format %.1f $setup] ${tag}_${corner}_hold_slack_ps [format %.1f $hold]
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set slow_pins [slow_clock_pins tt $eco_clock_pin_limit]
  set clock_pins [llength $slow_pins]
  puts $out "  max slew violations $slew, max capacitance violations $capacitance"
  puts $out "  register clock pins over $eco_clock_pin_limit ps at tt: $clock_pins"
  foreach pin $slow_pins {
    puts $out [format "    %-60s %6.1f ps" [get_full_name $pin] [clock_pin_slew $pin tt]]
  }
  close $out
  lappend figures ${tag}_slew_violations $slew ${tag}_capacitance_violations $capacitance \
    ${tag}_clock_pins_over_limit $clock_pins
  return $figures
}

# Timing on the rerouted wires
if {$step eq "report"} {
  extract_routed $eco.spef
  set figures [read [open $::env(REPORTS)/5_3_eco_before.txt]]
  lappend figures {*}[report_eco after] after_router_markers [router_markers $::env(REPORTS)/5_3_eco_drc.rpt]
  utl::teeFileBegin $::env(REPORTS)/5_3_eco_timing.rpt
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1
  utl::teeFileEnd
  write_metrics $::env(REPORTS)/5_3_eco.metrics
  set metrics [open $::env(REPORTS)/5_3_eco.metrics a]
  foreach {name value} $figures {
    puts $metrics "$name $value"
  }
  close $metrics
  puts [read [open $::env(REPORTS)/5_3_eco.rpt]]

  # Misses that remain are left to sign-off, which lists each one.
  write_stage $eco.odb
  exit
}

# Parasitics of the routed database
file delete $::env(REPORTS)/5_3_eco.rpt
extract_routed $eco.spef
set figures [report_eco before]
set routed_markers [router_markers $::env(REPORTS)/5_route_drc.rpt]
lappend figures before_router_markers $routed_markers
set before [open $::env(REPORTS)/5_3_eco_before.txt w]
puts $before $figures
close $before
set setup_before [sta::worst_slack_cmd max]

# Snapshot of placement and connectivity
# Cells and nets that the repairs leave alone keep their placement and wires.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set connected {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connected [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# Wire estimates of the repair's own nets
# A repair that moves loads off a net keeps the net's extracted parasitics, wire to the moved loads included,
# and a net it makes has none, so that the delay calculator falls back on wire-load models (EST-0027). In run
# signoff_1_1b the slew repair buffered the output net of u_alloc.low_beat_q[123] and left its scan-input load
# on a 0.2 ps stub; the hold repair still timed the flop driving the old wire (CLK to QN 66.9 ps at FF, 34.7 ps
# on the rerouted block), passed the endpoint, and it missed hold by 2.2 ps at sign-off. Every net whose pins
# changed therefore gets a placement estimate of its wire, with the block's fitted layer values, after each
# repair and before the hold repair; the nets that the repairs left alone keep their extracted parasitics.
proc estimate_own_nets {tag} {
  global block connected
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
      set sta_net [sta::find_net $name]
      if {$sta_net eq "NULL"} {
        fail "net $name of the repair is missing from the timing graph"
      }
      est::estimate_parasitic_net $sta_net
      incr count
    }
  }
  puts "eco: $count new or changed nets given a placement wire estimate $tag"
  return $count
}

# Data slew and capacitance
repair_with_scan_enable_free -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
estimate_own_nets "after the slew repair"

# The nets that the repair made have no wire estimate (EST-0027), so it judged them on wire-load models and
# could leave a long one behind a buffer placed next to its driver: in the first release 1.1 run, a new BUFx12
# drove 148 um of routed wire to seven loads, whose slew was 331 ps at FF on the extracted block (limit 320).
# The new and changed nets are therefore repaired again with a length limit, with every net that the first
# round left alone held untouched, so that the limit reaches only the repair's own nets.
#
# A net that the first round left alone can also stay over the limit: its Steiner estimate, on which the repair
# sizes its buffering, can lie well under its routed wire. In run signoff_1_1b the net
# gen_bank[0].u_bank.macro_wdata[124], driven by an INVx13 at x = 178 um with loads out to x = 47 um, gave two
# buffer inputs 352 ps at every corner, before the ECO and after it. Nets with a pin still over the sign-off
# limit on the extracted block join the length-limit round, which splits their long wire.
proc slew_violator_nets {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 1
  set report [utl::teeStringEnd]
  set nets {}
  foreach line [split $report \n] {
    if {[string match {*(VIOLATED)*} $line]} {
      regexp {^\s*(\S+)} $line -> name
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        fail "slew violation on a pin that was not found: $line"
      }
      dict set nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] 1
    }
  }
  return [dict keys $nets]
}
set over [slew_violator_nets]
puts "eco: [llength $over] nets still over the slew limit join the length-limit round: [join $over {, }]"
set held {}
set own 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  if {[dict exists $connected $name] && [dict get $connected $name] eq [net_pins $net]
      && [lsearch -exact $over $name] < 0} {
    $net setDoNotTouch 1
    lappend held $net
  } else {
    incr own
  }
}
set count [llength [$block getInsts]]
repair_with_scan_enable_free -max_wire_length $eco_max_wire_length -slew_margin $eco_slew_margin \
  -cap_margin $eco_cap_margin
foreach net $held {
  $net setDoNotTouch 0
}
puts "eco: length limit of $eco_max_wire_length um on $own new, changed or slow nets,\
  [expr {[llength [$block getInsts]] - $count}] buffers added"
estimate_own_nets "after the length limit"

# Clock pin slew
# A leaf driver that gives a register clock pin more than the target at TT is first sized up along the tree's
# buffer list, in its own threshold flavour. Where the wire rather than the driver sets the slew (an SRAM's clock
# pin far from its leaf buffer), or the driver is already the largest, it is split in two instead, with a twin
# beside the half of the sinks on its far side, so that the leaf gains no stage and its latency stays close to
# its neighbours'.
proc slow_clock_drivers {pins} {
  set drivers {}
  foreach pin $pins {
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return $drivers
}

proc split_clock_driver {inst} {
  global block
  set output [$inst findITerm Y]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] < 2} {
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  lassign [$inst getLocation] driver_x driver_y
  set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
  set sinks [lsort -real -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  if {abs([lindex $sinks 0 $axis] - $driver_position) > abs([lindex $sinks end $axis] - $driver_position)} {
    set far [lrange $sinks 0 [expr {[llength $sinks] - $half - 1}]]
  } else {
    set far [lrange $sinks end-[expr {$half - 1}] end]
  }
  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  set twin_net [odb::dbNet_create $block [$net getName]_split]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  set x 0
  set y 0
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $twin_net
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  $twin setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $twin setPlacementStatus PLACED
  return 1
}

set clock_pins [slow_clock_pins tt $eco_clock_pin_target]
set resized {}
dict for {name inst} [slow_clock_drivers $clock_pins] {
  set master [[$inst getMaster] getName]
  set flavor [lindex [split $master _] end]
  set rung [lsearch -exact $eco_clock_buffers [regsub {_[A-Z]+$} $master _SL]]
  if {$rung >= 0 && $rung < [llength $eco_clock_buffers] - 1} {
    set larger [regsub {_SL$} [lindex $eco_clock_buffers [expr {$rung + 1}]] _$flavor]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    lappend resized $name
  }
}
set split 0
set left {}
dict for {name inst} [slow_clock_drivers [slow_clock_pins tt $eco_clock_pin_target]] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $eco_clock_buffers [regsub {_[A-Z]+$} $master _SL]] >= 0 && [split_clock_driver $inst]} {
    incr split
  } else {
    lappend left "$name ($master)"
  }
}
puts "eco: [llength $clock_pins] clock pins at or over $eco_clock_pin_target ps at tt,\
  [llength $resized] drivers sized up, $split split"
if {[llength $left] > 0} {
  puts "eco: clock drivers left as they are: [join $left {, }]"
}

# Hold
estimate_own_nets "before the hold repair"
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin

# Hold leftovers
# repair_timing can leave a few endpoints unrepaired (RSZ-0064), so each of them gets a delay cell of its own.
# The cells are put in by odb, because insert_buffer -load_pins stopped on a signal in this session.
set loads {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set load [sta::sta_to_db_pin [$path_end pin]]
  if {$load ne "NULL"} {
    lappend loads $load
  }
}
set leftovers 0
foreach load $loads {
  incr leftovers
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $hold_cell] eco_hold_$leftovers]
  set delay_net [odb::dbNet_create $block eco_hold_net_$leftovers]
  [$delay findITerm A] connect [$load getNet]
  $load disconnect
  $load connect $delay_net
  [$delay findITerm Y] connect $delay_net
  $delay setLocation {*}[[$load getInst] getLocation]
  $delay setPlacementStatus PLACED
}
puts "eco: $leftovers hold endpoints given a delay cell"

# Setup
if {[sta::worst_slack_cmd max] < min($setup_before, 0)} {
  repair_timing -setup
}

# Placement of new and changed cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# One-site gaps under bare gate ends
source $::env(FLOW_LIB)/gate_gaps.tcl
repair_gate_gaps $::env(REPORTS)/5_3_eco_gate_gaps.rpt

# Wires of changed nets
# A net is rerouted when its pins changed or one of its cells moved or changed size.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
# Tip-to-tip gaps
# The own deck measures tip-to-tip gaps on adjacent M4, M5 and M7 tracks between line ends; the router's own
# end-of-line and corner rules pass some of them. The deck is run on the routed wires, and the nets at each
# marker lose their wires here and are routed again, with the markers' places in the report.
set tip_report $::env(REPORTS)/5_3_eco_tip_gaps.rpt
set tip_def $::env(RESULTS_DIR)/5_3_eco_tips.def
write_def $tip_def
set repository [file dirname [file dirname $::env(FLOW_LIB)]]
if {[catch {exec klayout -zz -r $::env(FLOW_LIB)/tip_gap_nets.py -rd in_def=$tip_def -rd top=[$block getName] \
      -rd lyt=$tech(platform)/KLayout/asap7.lyt -rd lefs=[concat $tech(lef) $tech(cell_lefs) $tech(macro_lefs)] \
      -rd deck=$repository/signoff/decks/tip_to_tip.drc -rd work=$::env(RESULTS_DIR)/5_3_eco_tips \
      -rd out=$tip_report 2>@1} message]} {
  fail "tip-to-tip gaps: $message"
}
file delete $tip_def
puts [lindex [split [string trim $message] \n] end]
set tip_nets 0
foreach line [split [read [open $tip_report]] \n] {
  if {[lindex $line 0] ne "net"} {
    continue
  }
  # The layout names a net as written, the database with its brackets escaped
  set net [$block findNet [lindex $line 1]]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} [lindex $line 1]]]
  }
  if {$net eq "NULL"} {
    fail "tip-to-tip gaps: net [lindex $line 1] of $tip_report is not in the block"
  }
  if {[$net isSpecial]} {
    puts "eco: [$net getName] keeps its wires at a tip-to-tip gap (a supply net)"
    continue
  }
  dict set changed [$net getName] $net
  incr tip_nets
}
puts "eco: $tip_nets nets at tip-to-tip gaps"

dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets to reroute"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_3_eco_congestion.rpt

# Trunk nets routed afresh
# The incremental pass cut the wire of core_clk next to its port pin and then stopped on its connectivity check
# (DRT-0206), so the nets with the trunk's rule lose their wires here and are routed again on their guides, as
# in the route stage.
set rerouted_trunk {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted_trunk [$net getName]
  }
}
puts "eco: [llength $rerouted_trunk] trunk nets to reroute"

# Nets for the router
# The global route above saved the guides of every net in the database, so the router's session finds the
# changed nets without wires and with fresh guides.
set reroute [open $::env(REPORTS)/5_3_eco_nets.txt w]
puts $reroute [join [lsort [concat [dict keys $changed] $rerouted_trunk]] \n]
close $reroute
write_stage ${eco}_repaired.odb
