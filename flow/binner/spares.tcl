# Spare cell groups for metal-only changes, sourced after global placement
#
# Groups stand on a grid over the south band, up the middle of each bank channel and in a cluster at the
# AHB registers, where the fabric clock's leaves are. Gate inputs go to a tie-low cell of the group and their
# outputs stay open. The gates are dont_touch. The flops are left free, because a dont_touch flop stops the
# tree builder, and their CLK, D, SI and SE pins go to a second tie of the group.

set block [ord::get_db_block]
set db [ord::get_db]

# Supply nets
# The gates are dont_touch, which global_connect then leaves alone, so every spare gets its supply pins here.
set supply_power VDD
set supply_ground VSS
foreach name [list $supply_power $supply_ground] {
  if {[$block findNet $name] eq "NULL"} {
    fail "spares: no supply net $name"
  }
}

# Group contents
set spare_gates {
  NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L 2
  INVx2_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L 1
}
set spare_flop_count 2

# The flop is the design's own scan flop, the master that most scan flops use.
array unset flop_masters
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr flop_masters($master_name)
  }
}
set spare_flop ""
set most 0
foreach {master_name count} [array get flop_masters] {
  if {$count > $most} {
    set spare_flop $master_name
    set most $count
  }
}
if {$spare_flop eq ""} {
  fail "spares: the block has no scan flops"
}

# Outline, macros with their halos and blockages
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
lassign [site_size $tech(site)] site_width row_height

set keepouts {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
    [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# A group takes two rows of about 4 um, and a margin of 1 um keeps it clear of halos and other groups.
set group_width 4.0
set group_height [expr {2 * $row_height}]
set group_margin 1.0
set group_boxes {}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc group_fits {x y} {
  global group_width group_height group_margin keepouts group_boxes core_left core_bottom core_right core_top
  set box [list [expr {$x - $group_margin}] [expr {$y - $group_margin}] \
    [expr {$x + $group_width + $group_margin}] [expr {$y + $group_height + $group_margin}]]
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_left || $y0 < $core_bottom || $x1 > $core_right || $y1 > $core_top} {
    return 0
  }
  foreach keepout [concat $keepouts $group_boxes] {
    if {[boxes_overlap $box $keepout]} {
      return 0
    }
  }
  return 1
}

# Creates one group with its lower left corner at x y (um) and returns its cells.
proc spare_group {name x y} {
  global block db tech spare_gates spare_flop spare_flop_count site_width row_height group_width group_height
  global group_boxes
  set x [snap_down $x $site_width]
  set y [expr {[snap_down [expr {$y - $::core_bottom}] $row_height] + $::core_bottom}]
  set tie_master [$db findMaster [lindex $tech(tie_lo) 0]]
  set tie_pin [lindex $tech(tie_lo) 1]

  set cells {}
  set gate_tie [odb::dbInst_create $block $tie_master ${name}_tie_gates]
  set gate_net [odb::dbNet_create $block ${name}_gate_inputs]
  [$gate_tie findITerm $tie_pin] connect $gate_net
  set flop_tie [odb::dbInst_create $block $tie_master ${name}_tie_flops]
  set flop_net [odb::dbNet_create $block ${name}_flop_inputs]
  [$flop_tie findITerm $tie_pin] connect $flop_net
  lappend cells $gate_tie $flop_tie

  # Gates in the lower row
  set gates {}
  foreach {master_name count} $spare_gates {
    set master [$db findMaster $master_name]
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $gate_net
        }
      }
      lappend gates $inst
    }
  }
  lappend gates $gate_tie

  # Flops and their tie in the upper row
  set flops {}
  set flop_master [$db findMaster $spare_flop]
  for {set index 0} {$index < $spare_flop_count} {incr index} {
    set inst [odb::dbInst_create $block $flop_master ${name}_flop_$index]
    foreach pin {CLK D SI SE} {
      [$inst findITerm $pin] connect $flop_net
    }
    lappend flops $inst
  }
  lappend flops $flop_tie

  foreach row [list $gates $flops] offset [list 0 $row_height] {
    set cursor $x
    foreach inst $row {
      $inst setLocation [dbu $cursor] [dbu [expr {$y + $offset}]]
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [um [[$inst getMaster] getWidth]]}]
    }
  }
  foreach inst [concat $gates $flops] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        $iterm connect [$block findNet [expr {$type eq "POWER" ? $::supply_power : $::supply_ground}]]
      }
    }
  }
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
  $gate_net setDoNotTouch 1

  lappend group_boxes [list [expr {$x - $::group_margin}] [expr {$y - $::group_margin}] \
    [expr {$x + $group_width + $::group_margin}] [expr {$y + $group_height + $::group_margin}]]
  return [concat $gates $flops]
}

set spare_cells {}
set group_count 0
array unset groups_in

# South band
# Its top is the bank row's halo. Points fall on a grid of spare_pitch, offset by half a pitch from the core's
# corner, and a point whose group would touch a halo or the queue's keep-out is left out.
set bank_bottom $core_top
foreach inst [macros_matching *u_bank*u_macro*] {
  set bank_bottom [expr {min($bank_bottom, [um [[$inst getBBox] yMin]])}]
}
set band_top [expr {$bank_bottom - $macro_halo}]
for {set y [expr {$core_bottom + $spare_pitch / 2}]} {$y + $group_height < $band_top} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$core_left + $spare_pitch / 2}]} {$x + $group_width < $core_right} {set x [expr {$x + $spare_pitch}]} {
    if {[group_fits $x $y]} {
      set spare_cells [concat $spare_cells [spare_group [format spare_g%02d $group_count] $x $y]]
      incr group_count
      incr groups_in(south_band)
    }
  }
}

# Bank channels
# A channel is the gap between the two banks of a pair. Its groups stand in the middle of the gap.
set banks [lsort -real -index 0 [lmap inst [macros_matching *u_bank*u_macro*] {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]]
for {set index 0} {$index + 1 < [llength $banks]} {incr index 2} {
  lassign [lindex $banks $index] -> bottom left_edge top
  set right_edge [lindex [lindex $banks [expr {$index + 1}]] 0]
  set x [expr {($left_edge + $right_edge - $group_width) / 2}]
  for {set y [expr {$bottom + $spare_pitch / 2}]} {$y + $group_height < $top} {set y [expr {$y + $spare_pitch}]} {
    if {[group_fits $x $y]} {
      set spare_cells [concat $spare_cells [spare_group [format spare_g%02d $group_count] $x $y]]
      incr group_count
      incr groups_in(bank_channels)
    }
  }
}

# AHB registers
# The cluster stands at the median place of the fabric clock's sinks after global placement. The clock
# is followed from its port through clock gates and buffers to the flops.
set sinks_x {}
set sinks_y {}
set nets [list [[$block findBTerm $spare_cluster_clock] getNet]]
set seen [dict create]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend sinks_x [um $x]
      lappend sinks_y [um $y]
    } elseif {![$master isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {[llength $sinks_x] == 0} {
  fail "spares: no flops found on $spare_cluster_clock"
}
set centre_x [lindex [lsort -real $sinks_x] [expr {[llength $sinks_x] / 2}]]
set centre_y [lindex [lsort -real $sinks_y] [expr {[llength $sinks_y] / 2}]]
set cluster_line [format "  cluster at the median place of %d flops on %s, %.1f %.1f um" [llength $sinks_x] \
  $spare_cluster_clock $centre_x $centre_y]

# Four groups two by two around that place. Where one would overlap a halo or another group, it moves outward
# in steps of a group's size until it fits.
set placed_in_cluster 0
foreach {dx dy} {-1 -1 1 -1 -1 1 1 1} {
  for {set step 0} {$step < 20} {incr step} {
    set x [expr {$centre_x + $dx * ($step + 0.5) * ($group_width + 2 * $group_margin) - ($dx < 0 ? $group_width : 0)}]
    set y [expr {$centre_y + $dy * ($step + 0.5) * ($group_height + 2 * $group_margin) - ($dy < 0 ? $group_height : 0)}]
    if {[group_fits $x $y]} {
      set spare_cells [concat $spare_cells [spare_group [format spare_g%02d $group_count] $x $y]]
      incr group_count
      incr groups_in(ahb_registers)
      incr placed_in_cluster
      break
    }
  }
}
if {$placed_in_cluster != 4} {
  fail "spares: only $placed_in_cluster of 4 groups found room at the AHB registers"
}

# Report by region and kind
array unset kinds
foreach inst $spare_cells {
  incr kinds([[$inst getMaster] getName])
}
set spare_area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
utl::teeFileBegin $::env(REPORTS)/3_spares.rpt
puts "spares: $group_count groups, [llength $spare_cells] cells, [format %.1f $spare_area] um2"
foreach region {south_band bank_channels ahb_registers} {
  puts [format "  %-14s %3d groups" $region $groups_in($region)]
}
puts $cluster_line
foreach master_name [lsort [array names kinds]] {
  puts [format "  %-22s %4d" $master_name $kinds($master_name)]
}
utl::teeFileEnd
