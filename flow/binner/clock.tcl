# Binner core clock trunk: root at the south-west corner, taps at the foot of each bank channel

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set trunk_pitch 130.0
set clock_gate_sinks 160

# Tree buffers
# The tree builder uses its root buffer on every level but the sink clusters. With BUFx24 there, as in release
# 1.0, the tree's 1,700 buffers drew 13.9 mW of the block's 46.6 mW of cell and macro power at TT. A trial on
# that release's placement with BUFx12f everywhere balanced the branches to 324.9 ps at SS on estimates,
# against 338.8 ps with BUFx24, for half the internal energy per buffer.
set clock_tree_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_sink_buffer BUFx12f_ASAP7_75t_SL

# Branch pads
# A pad is a BUFx8, which is slow for its size because of its weak first stage, so it gives about 21 ps at SS
# into the next pad or a gate for a third of a BUFx24's switching energy.
set clock_pad_master BUFx8_ASAP7_75t_SL
set clock_pad_delay 21.0

# Macro clocks
# Each macro hangs alone on its own gate, whose clock comes from the tap's gate drivers, so without pads it
# would arrive about a tree's depth ahead of the registers. We pad it to 45 ps ahead of the registers' target
# at SS, which is about 33 ps at FF, where hold at its inputs binds. With the pads' 21 ps steps the macro lands
# 34 to 56 ps under the target, so skew at SS stays under about 60 ps (80 ps limit) even when the macro is the
# earliest sink. The writes into the bank macros had at least 96.8 ps of setup at SS in run signoff_1_0b, which
# the offset comes out of.
set macro_clock_early 45.0

lassign [site_size $tech(site)] site_width row_height

# Channels from the bank pairs
# A channel lies between an R180 bank and the MX bank east of it, and its foot is just below the bank row.
set banks {}
foreach inst [macro_insts] {
  if {[string match *u_bank* [$inst getName]]} {
    set box [$inst getBBox]
    lappend banks [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [$inst getOrient]]
  }
}
set banks [lsort -real -index 0 $banks]
set bank_row_bottom [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 2}]]
set trunk_y [snap_down [expr {$bank_row_bottom - $macro_halo - 2 * $row_height}] $row_height]
set taps {}
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  if {[lindex $west 3] eq "R180" && [lindex $east 3] eq "MX"} {
    lappend taps [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
  }
}
if {![llength $taps]} {
  fail "clock: no bank channel found"
}

proc clock_buffer {name x y input_net} {
  global block trunk_master site_width row_height
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [dbu [snap_down $x $site_width]] [dbu [snap_down $y $row_height]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block "${name}_out"]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  lappend ::clock_trunk_buffers $inst
  return $output_net
}

# Sinks on the port net, before the trunk takes it over
set root_net [[$block findBTerm core_clk] getNet]
set sinks [$root_net getITerms]
set root_pin [[$block findBTerm core_clk] getBBox]
set root_x [um [$root_pin xMin]]
set core [$block getCoreArea]
set band_y [expr {[um [$core yMin]] + $row_height}]
set clock_trunk_buffers {}

# Root and repeaters
# The trunk runs east along the bottom row, under the queue macro, and then north to the foot of the
# channels. Repeaters stand at equal steps of at most trunk_pitch along that path, the last one at its end,
# because a repeater short of the end would also drive the whole row of taps, 110 um either way.
set centre_x [expr {([lindex $taps 0] + [lindex $taps end]) / 2}]
set path_length [expr {abs($centre_x - $root_x) + ($trunk_y - $band_y)}]
set steps [expr {int(ceil($path_length / $trunk_pitch))}]
set net [clock_buffer clock_root $root_x $band_y $root_net]
for {set step 1} {$step <= $steps} {incr step} {
  set distance [expr {$step * $path_length / $steps}]
  if {$distance <= abs($centre_x - $root_x)} {
    set x [expr {$root_x + $distance}]
    set y $band_y
  } else {
    set x $centre_x
    set y [expr {$band_y + $distance - abs($centre_x - $root_x)}]
  }
  set net [clock_buffer clock_repeater$step $x $y $net]
}

# Taps
# The last repeater drives the four taps straight along the band. A level of branch buffers between them
# cost 21 ps of insertion at SS on estimates, and the taps are balanced below them anyway.
set clock_tap_nets {}
foreach tap $taps {
  lappend clock_tap_nets [clock_buffer clock_tap[llength $clock_tap_nets] $tap $trunk_y $net]
}

# Sinks to the nearest tap
proc nearest_tap_net {inst} {
  global taps trunk_y clock_tap_nets
  lassign [$inst getLocation] x y
  set best 0
  set best_distance Inf
  for {set index 0} {$index < [llength $taps]} {incr index} {
    set distance [expr {abs([um $x] - [lindex $taps $index]) + abs([um $y] - $trunk_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
  }
  return [lindex $clock_tap_nets $best]
}
foreach iterm $sinks {
  set tap_net [nearest_tap_net [$iterm getInst]]
  $iterm disconnect
  $iterm connect $tap_net
}
set clock_trunk_nets [list $root_net]
foreach inst $clock_trunk_buffers {
  set net [[$inst findITerm Y] getNet]
  if {[lsearch -exact $clock_tap_nets $net] < 0} {
    lappend clock_trunk_nets $net
  }
}
puts [format "clock: trunk of %d buffers at y %.2f um, %d taps, %d sinks moved" \
  [llength $clock_trunk_buffers] $trunk_y [llength $clock_tap_nets] [llength $sinks]]
