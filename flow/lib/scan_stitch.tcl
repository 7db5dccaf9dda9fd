# Scan chains stitched by placement, sourced on a placed block with the scan flops swapped in

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Synchronizer first stages, which must not end a chain
if {![info exists scan_first_stage_patterns]} {
  set scan_first_stage_patterns {*.meta_q*}
}

# Follows a clock pin back through buffers, inverters and clock gates to the port that drives it.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        lappend inputs $candidate
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Position on a Hilbert curve of 2^order cells a side, so that neighbours on the curve are neighbours on the die.
proc scan_hilbert_index {x y order} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Scan flops by clock port
set die [$block getDieArea]
set die_width [expr {max([$die dx], [$die dy])}]
set order 10
array unset domain_flops
# Any flop with scan pins counts, since repair may have resized a swapped flop to a size outside the swap map.
# Spare flops join a chain only in the change that uses them.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL" || [$master findMTerm CLK] eq "NULL"} {
    continue
  }
  if {[info exists spare_pattern] && [string match $spare_pattern [$inst getName]]} {
    continue
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    fail "scan_stitch: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set grid_x [expr {int(double($x - [$die xMin]) / $die_width * ((1 << $order) - 1))}]
  set grid_y [expr {int(double($y - [$die yMin]) / $die_width * ((1 << $order) - 1))}]
  lappend domain_flops($port) [list [scan_hilbert_index $grid_x $grid_y $order] $inst]
}
if {![array size domain_flops]} {
  fail "scan_stitch: the block has no scan flops"
}

# Leaf order
# Once the clock tree stands, the curve is cut into windows of scan_leaf_window flops, and within a window the
# flops of one leaf net follow each other, leaves in the order in which the curve meets them. Most shift paths
# then start and end on one leaf buffer, with no skew for hold repair to pad, and no hop leaves its window.
# Walking whole leaves one after the other instead, in the order of their mean place on the curve, doubled the
# chains' wire and left 234 hops over 50 um, which the post-route ECO had to buffer.
if {[info exists scan_leaf_order] && $scan_leaf_order} {
  if {![info exists scan_leaf_window]} {
    set scan_leaf_window 64
  }
  foreach port [array names domain_flops] {
    set ordered [lsort -integer -index 0 $domain_flops($port)]
    set walk {}
    for {set first 0} {$first < [llength $ordered]} {incr first $scan_leaf_window} {
      array unset leaf_members
      set leaves {}
      foreach entry [lrange $ordered $first [expr {$first + $scan_leaf_window - 1}]] {
        set leaf [[[lindex $entry 1] findITerm CLK] getNet]
        if {![info exists leaf_members($leaf)]} {
          lappend leaves $leaf
        }
        lappend leaf_members($leaf) $entry
      }
      foreach leaf $leaves {
        lappend walk {*}$leaf_members($leaf)
      }
    }
    set position 0
    set domain_flops($port) [lmap entry $walk {list [incr position] [lindex $entry 1]}]
  }
}

# Chains per domain
# Every smaller domain gets one chain and the largest gets the rest, so the chain ports stay in the order
# that the constraints name them (largest domain first).
set scan_inputs {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  lappend scan_inputs $index
}
set chain_total [llength $scan_inputs]
set sizes {}
foreach port [array names domain_flops] {
  lappend sizes [list $port [llength $domain_flops($port)]]
}
set domains [lmap entry [lsort -integer -decreasing -index 1 $sizes] {lindex $entry 0}]
if {$chain_total < [llength $domains]} {
  fail "scan_stitch: $chain_total scan ports for [llength $domains] clock domains"
}
set chains_of([lindex $domains 0]) [expr {$chain_total - [llength $domains] + 1}]
foreach port [lrange $domains 1 end] {
  set chains_of($port) 1
}

# Cut each domain's curve into chains of equal length
set chains {}
foreach port $domains {
  set ordered [lmap entry [lsort -integer -index 0 $domain_flops($port)] {lindex $entry 1}]
  set count [llength $ordered]
  set parts $chains_of($port)
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set members [lrange $ordered $first $last]

    # A first stage at the end would put its metastable output on a port, so we move the last other flop there.
    for {set end [expr {[llength $members] - 1}]} {$end >= 0} {incr end -1} {
      set name [[lindex $members $end] getName]
      set first_stage 0
      foreach pattern $scan_first_stage_patterns {
        if {[string match $pattern $name]} {
          set first_stage 1
        }
      }
      if {!$first_stage} {
        break
      }
    }
    if {$end < 0} {
      fail "scan_stitch: chain on $port holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
    lappend chains [list $port $members]
  }
}

# Stitch
# The buffer that the first stitch put at a scan-in port, if any, perhaps resized by repair since
proc scan_in_buffer {index} {
  global block
  foreach iterm [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster [lindex $tech(min_buffer) 0]]
set chain_report {}
foreach index $scan_inputs chain $chains {
  lassign $chain port members
  set source_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set in_buffer [scan_in_buffer $index]
  if {$in_buffer ne "NULL"} {
    set source_net [[$in_buffer findITerm Y] getNet]
  } elseif {[info exists scan_leaf_order] && $scan_leaf_order} {
    fail "scan_stitch: scan_in\[$index\] has no input buffer from the first stitch"
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $source_net
    set se [$inst findITerm SE]
    if {[$se getNet] eq "NULL"} {
      $se connect $scan_en_net
    }
    set source_net [[$inst findITerm QN] getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "scan_chain${index}_[$inst getId]"]
      [$inst findITerm QN] connect $source_net
    }
  }

  # The port keeps its buffer, so only the buffer's input moves from the tie to the last flop.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_driver [$iterm getInst]
    }
  }
  if {$out_driver ne "" && [$out_driver getMaster] eq $buffer_master} {
    set buffer_input [$out_driver findITerm [lindex $tech(min_buffer) 1]]
    $buffer_input disconnect
    $buffer_input connect $source_net
  } else {
    if {$out_driver ne ""} {
      [$out_driver findITerm [lindex $tech(min_buffer) 2]] disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$index"]
    [$buffer findITerm [lindex $tech(min_buffer) 1]] connect $source_net
    [$buffer findITerm [lindex $tech(min_buffer) 2]] connect $out_net
    set pin [[$block findBTerm "scan_out\[$index\]"] getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
  }

  set length [llength $members]
  lappend chain_report [list $index $port $length [expr {$length % 2}] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# Drivers left without loads by the move, buffers before ties
# A second stitch can also leave repair's data buffers on an old shift path without loads.
proc scan_unloaded_buffer {inst} {
  global tech
  set master [[$inst getMaster] getName]
  if {$master eq [lindex $tech(min_buffer) 0]} {
    return 1
  }
  if {![string match BUF* $master] || [string match clock* [$inst getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  return [expr {$output eq "NULL" || [$output getSigType] ne "CLOCK"}]
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![scan_unloaded_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
foreach master [list [lindex $tech(tie_lo) 0]] {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set loaded 1
        }
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
    }
  }
}
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# Input buffers at the scan-in ports
# A second stitch keeps the buffers of the first, because insert_buffer stops on the parasitics that the clock
# tree builder leaves (EST-0104).
foreach index $scan_inputs {
  if {[scan_in_buffer $index] ne "NULL"} {
    continue
  }
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set pin [$bterm getBBox]
  insert_buffer -buffer_cell [lindex $tech(min_buffer) 0] -net [get_nets [[$bterm getNet] getName]] \
    -location [list [expr {double([$pin xMin]) / $dbu}] [expr {double([$pin yMin]) / $dbu}]] \
    -buffer_name "scan_in_buffer$index"
}

# Chain record
# The scan shift simulation reads this file, and an odd length means that the chain inverts, because SDFH has QN only.
file mkdir $::env(RESULTS_DIR)
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# Generated by flow/lib/scan_stitch.tcl: chain, clock port, length, inverting, first flop, last flop"
foreach row $chain_report {
  puts $record [join $row "\t"]
  puts "scan_stitch: chain [lindex $row 0] on [lindex $row 1], [lindex $row 2] flops"
}
close $record
