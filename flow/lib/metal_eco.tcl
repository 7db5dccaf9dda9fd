# Metal-only ECO: a mapped patch put onto the base's free spare cells, and its nets routed for the router
#
# The base's final database is read with its fill. No cell is added, removed, moved or resized: each patch
# cell takes the nearest free spare of its own type, the spare's pins leave the group's tie, and the patch's
# flops take a clock leaf and a place in their domain's scan chain. Nets whose pins changed lose their wires,
# get guides from an incremental global route, and are listed for the detailed route.

source $::env(FLOW_LIB)/common.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/routing.tcl

open_stage $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]
set block [ord::get_db_block]

proc find_iterm {name} {
  global block
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    fail "eco: no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    fail "eco: no pin $name"
  }
  return $iterm
}

proc iterm_net {name} {
  set net [[find_iterm $name] getNet]
  if {$net eq "NULL"} {
    fail "eco: $name has no net"
  }
  return $net
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pin of the buffer on a port's net: pin Y of an input's buffer, pin A of an output's
proc port_buffer_pin {port pin} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "eco: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    return "[[$iterm getInst] getName]/$pin"
  }
  fail "eco: port $port has no buffer"
}

proc net_driver_pin {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "eco: no net $name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  fail "eco: net $name has no driver"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Pins of every net before the change, to find the nets whose pins change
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

# The block's patch: its inputs, outputs, flops, chain and tie moves
source $::env(ECO_SETTINGS)

# Free spares by master
# A spare is free while its output has no net.
array unset free
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]] && [[$inst getMaster] getType] ne "CORE_TIELOW"} {
    set output [output_iterm $inst]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
      lappend free([[$inst getMaster] getName]) $inst
    }
  }
}

# Nets of the patch
# Inputs are nets of the base, found from a pin on them. An output is a new net, onto which the listed base
# pins move from their old net. Inner nets are new.
set patch_net [dict create]
set anchors [dict create]
dict for {port source} $eco_inputs {
  set net [iterm_net $source]
  dict set patch_net $port $net
  dict lappend anchors $port [iterm_centre [find_iterm $source]]
}
dict for {port loads} $eco_outputs {
  set net [odb::dbNet_create $block eco_$port]
  dict set patch_net $port $net
  foreach load $loads {
    dict lappend anchors $port [iterm_centre [find_iterm $load]]
  }
}

# Patch cells
set cells {}
foreach line [split [read [open $::env(ECO_PATCH_CELLS)]] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  lappend cells $line
}
foreach line $cells {
  lassign $line master pins
  foreach {pin name} $pins {
    if {![dict exists $patch_net $name]} {
      dict set patch_net $name [odb::dbNet_create $block eco_$name]
    }
  }
}
foreach flop $eco_flops {
  lassign $flop name d qn clock_source
  foreach port [list $d $qn] {
    if {![dict exists $patch_net $port]} {
      dict set patch_net $port [odb::dbNet_create $block eco_$port]
    }
  }
  dict lappend anchors $d [iterm_centre [find_iterm $clock_source]]
}

# Spare for each patch cell and flop
# Cells are taken in turn, each at the nearest free spare of its master to the mean place of the pins
# already known on its nets. A second pass places cells that had no known pin near the first pass's cells.
proc nearest_spare {master x y} {
  global free
  if {![info exists free($master)] || [llength $free($master)] == 0} {
    fail "eco: no free spare $master is left"
  }
  set best -1
  set best_distance Inf
  set index 0
  foreach inst $free($master) {
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $free($master) $best]
  set free($master) [lreplace $free($master) $best $best]
  return $inst
}
proc anchor {names} {
  global anchors
  set xs {}
  set ys {}
  foreach name $names {
    if {[dict exists $anchors $name]} {
      foreach point [dict get $anchors $name] {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set flop_master $spare_flop_master
set items {}
foreach line $cells {
  lassign $line master pins
  lappend items [list cell $master $pins]
}
foreach flop $eco_flops {
  lassign $flop name d qn clock_source
  lappend items [list flop $flop_master [list D $d QN $qn] $name]
}
set taken [dict create]
for {set pass 1} {$pass <= 2} {incr pass} {
  set index 0
  foreach item $items {
    lassign $item kind master pins
    if {![dict exists $taken $index]} {
      set point [anchor [dict values $pins]]
      if {$point ne {} || $pass == 2} {
        if {$point eq {}} {
          set point [anchor [dict keys $anchors]]
        }
        set inst [nearest_spare $master {*}$point]
        dict set taken $index $inst
        foreach name [dict values $pins] {
          dict lappend anchors $name [iterm_centre [output_iterm $inst]]
        }
      }
    }
    incr index
  }
}

global_route -start_incremental

# Connections
# Every pin of a taken spare leaves the group's tie and joins its patch net.
set used {}
set flop_insts {}
set index 0
foreach item $items {
  lassign $item kind master pins name
  set inst [dict get $taken $index]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      set held_net [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $held_net
    }
  }
  foreach {pin port} $pins {
    [$inst findITerm $pin] connect [dict get $patch_net $port]
  }
  if {$kind eq "flop"} {
    set flop [lsearch -inline -index 0 $eco_flops $name]
    [$inst findITerm CLK] connect [iterm_net [lindex $flop 3]]
    [$inst findITerm SE] connect [iterm_net $eco_scan_enable]
    lappend flop_insts $inst
  }
  $inst setDoNotTouch $held
  lassign [$inst getLocation] x y
  lappend used [list $kind $master [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $name]
  incr index
}

# Loads of each output move from their old net to the patch's net
dict for {port loads} $eco_outputs {
  foreach load $loads {
    set iterm [find_iterm $load]
    $iterm disconnect
    $iterm connect [dict get $patch_net $port]
  }
}

# Scan chain
# The patch's flops go into their domain's chain just before a given scan input: the net that fed it feeds
# the first new flop, and the last new flop feeds it, so the chain grows and its polarity turns. A spare
# buffer can stand before each new scan input, to give the shift path the delay that the flow's shift hold
# repair gives every other flop.
set chain_end [find_iterm $eco_chain_before]
set previous [$chain_end getNet]
foreach inst $flop_insts {
  if {$eco_scan_buffer ne ""} {
    lassign [$inst getLocation] x y
    set buffer [nearest_spare $eco_scan_buffer $x $y]
    $buffer setDoNotTouch 0
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL"} {
        set held_net [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held_net
      }
    }
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block eco_[$inst getName]_scan_in]
    [$buffer findITerm Y] connect $previous
    $buffer setDoNotTouch 1
    lassign [$buffer getLocation] bx by
    lappend used [list buffer $eco_scan_buffer [$buffer getName] [expr {$bx / 1000.0}] [expr {$by / 1000.0}] \
      "scan input of [$inst getName]"]
  }
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
$chain_end disconnect
$chain_end connect $previous

# The chain record follows: the chain grows by the patch's flops, and each of them inverts.
set base_chains [file join [file dirname $::env(ECO_BASE_DB)] scan_chains.txt]
set chains_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line [split [string trimright [read [open $base_chains]] \n] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq $eco_chain} {
    set length [expr {[lindex $fields 2] + [llength $flop_insts]}]
    set inverting [expr {[lindex $fields 3] ^ ([llength $flop_insts] % 2)}]
    set line [join [lreplace $fields 2 3 $length $inverting] \t]
  } elseif {[string match #* $line]} {
    set line "$line (chain $eco_chain lengthened by flow/lib/metal_eco.tcl)"
  }
  puts $chains_out $line
}
close $chains_out

# Constant words
# A load moves from one tie of its pair to the other.
foreach {load tie} $eco_tie_moves {
  set iterm [find_iterm $load]
  $iterm disconnect
  $iterm connect [iterm_net $tie]
}

# Nets whose pins changed lose their wires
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
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/7_1_eco_congestion.rpt

# Trunk nets routed afresh, as in the post-route ECO: the incremental pass can cut core_clk's wire at its pin.
set rerouted_trunk {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted_trunk [$net getName]
  }
}

# Reports
set out [open $::env(REPORTS)/7_1_eco_spares.txt w]
puts $out "# Generated by flow/lib/metal_eco.tcl: kind, master, spare, x and y (um), patch flop"
foreach row $used {
  puts $out [join $row " "]
}
close $out
set reroute [open $::env(REPORTS)/5_3_eco_nets.txt w]
puts $reroute [join [lsort [concat [dict keys $changed] $rerouted_trunk]] \n]
close $reroute
puts "eco: [llength $used] spares taken, [dict size $changed] nets changed, [llength $rerouted_trunk] trunk nets to reroute"
write_stage $::env(RESULTS_DIR)/5_3_eco_repaired.odb
