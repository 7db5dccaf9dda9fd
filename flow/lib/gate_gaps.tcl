# One-site gaps under bare gate ends
# Many kit cells draw their gates 0.5 nm longer at one end than the one-site filler does (275.5 nm against
# 275 nm, or -5.5 nm against -5 nm). Where a one-site gap lies between two such gates and the next row has no
# cell over the gap, the two longer gates face each other 88 nm apart along a 0.5 nm sliver, and the kit's
# deck flags GATE.S.1 (exact gate pitch). Each such gap is closed by moving one of its two cells by one site.
# Gaps are judged with the fill in place, since a filler over the gap in the next row covers the sliver.

source [file join $::env(FLOW_LIB) .. tech asap7_gate_ends.tcl]

proc gap_fill_masters {} {
  global tech
  set masters {}
  foreach cell $tech(fill_cells) {
    if {[string match DECAP* $cell]} {
      continue
    }
    lappend masters $cell
    set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $cell]
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      lappend masters $twin
    }
  }
  return $masters
}

proc facing_gate {inst side} {
  global gate_ends
  set master [[$inst getMaster] getName]
  if {![info exists gate_ends($master)]} {
    fail "gate gaps: no gate ends for $master"
  }
  if {[$inst getOrient] in {MY R180}} {
    set side [expr {$side eq "left" ? "right" : "left"}]
  }
  return [lrange $gate_ends($master) {*}[expr {$side eq "left" ? {0 1} : {2 3}}]]
}

# Ends of the gap between left and right at which both facing gates pass the filler's gate, in the row frame
proc bare_gate_ends {left right x y} {
  global gate_ends gap_height gap_occupied
  lassign $gate_ends(FILLERxp5_ASAP7_75t_L) fill_bottom fill_top
  lassign [facing_gate $left right] left_bottom left_top
  lassign [facing_gate $right left] right_bottom right_top
  set mirrored [expr {[$left getOrient] in {MX R180}}]
  set bare {}
  foreach end {top bottom} longer [list [expr {$left_top > $fill_top && $right_top > $fill_top}] \
                                        [expr {$left_bottom < $fill_bottom && $right_bottom < $fill_bottom}]] {
    if {!$longer} {
      continue
    }
    set next_row [expr {($end eq "top") != $mirrored ? $y + $gap_height : $y - $gap_height}]
    if {![info exists gap_occupied($x,$next_row)]} {
      lappend bare $end
    }
  }
  return $bare
}

# Every one-site gap under bare gate ends, judged with the fill in place
proc bare_gate_gaps {} {
  global gap_site gap_height gap_rows gap_occupied
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set gap_site [$site getWidth]
  set gap_height [$site getHeight]
  filler_placement [gap_fill_masters]
  array unset gap_occupied
  array unset gap_rows
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $gap_height} {
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $gap_site} {
        set gap_occupied($x,$y) 1
      }
      if {![$master isFiller]} {
        lappend gap_rows($y) [list [$box xMin] [$box xMax] $inst]
      }
    }
  }
  remove_fillers
  set gaps {}
  foreach y [array names gap_rows] {
    set gap_rows($y) [lsort -integer -index 0 $gap_rows($y)]
    set cells $gap_rows($y)
    for {set index 1} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells [expr {$index - 1}]] - left_end left
      lassign [lindex $cells $index] right_start - right
      if {$right_start - $left_end == $gap_site
          && [llength [bare_gate_ends $left $right $left_end $y]] > 0} {
        lappend gaps [list $left $right $y $index]
      }
    }
  }
  return $gaps
}

proc movable {inst} {
  return [expr {[$inst getPlacementStatus] eq "PLACED"}]
}

# Moves one cell of each gap by a site towards the other, unless that opens a bare gap on its far side
proc close_gate_gaps {gaps} {
  global gap_site gap_rows
  set moved {}
  foreach gap $gaps {
    lassign $gap left right y index
    if {[lsearch -exact $moved $left] >= 0 || [lsearch -exact $moved $right] >= 0} {
      continue
    }
    set cells $gap_rows($y)
    set after [lindex $cells [expr {$index + 1}] 2]
    set before [expr {$index >= 2 ? [lindex $cells [expr {$index - 2}] 2] : ""}]
    set right_box [$right getBBox]
    set left_box [$left getBBox]
    if {[movable $right] && ($after eq ""
        || [[$after getBBox] xMin] - [$right_box xMax] != 0
        || [llength [bare_gate_ends $right $after [expr {[$right_box xMax] - $gap_site}] $y]] == 0)} {
      lassign [$right getLocation] x location_y
      $right setLocation [expr {$x - $gap_site}] $location_y
      lappend moved $right
    } elseif {[movable $left] && ($before eq ""
        || [$left_box xMin] - [[$before getBBox] xMax] != 0
        || [llength [bare_gate_ends $before $left [$left_box xMin] $y]] == 0)} {
      lassign [$left getLocation] x location_y
      $left setLocation [expr {$x + $gap_site}] $location_y
      lappend moved $left
    }
  }
  return $moved
}

proc repair_gate_gaps {report} {
  set out [open $report w]
  set moved_all {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set gaps [bare_gate_gaps]
    foreach gap $gaps {
      lassign $gap left right y
      puts $out [format "pass %d: gap at (%.3f, %.3f) um between %s and %s" $pass \
        [ord::dbu_to_microns [[$left getBBox] xMax]] [ord::dbu_to_microns $y] [$left getName] [$right getName]]
    }
    if {[llength $gaps] == 0} {
      break
    }
    set moved [close_gate_gaps $gaps]
    foreach inst $moved {
      puts $out "pass $pass: moved [$inst getName] by one site"
    }
    lappend moved_all {*}$moved
    if {[llength $moved] == 0} {
      break
    }
  }
  puts $out "gaps left: [llength $gaps], cells moved: [llength $moved_all]"
  close $out
  puts "gate gaps: [llength $moved_all] cells moved, [llength $gaps] gaps left"
  if {[llength $gaps] > 0} {
    fail "gate gaps: [llength $gaps] one-site gaps under bare gate ends left, see $report"
  }
  return $moved_all
}
