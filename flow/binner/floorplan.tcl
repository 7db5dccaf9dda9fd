# Binner floorplan: outline, macros, keep-outs and pins

set block [ord::get_db_block]
set db [ord::get_db]

# Outline
# The core holds the scan-swapped cells, a hold allowance and the nine macros at 53 % utilization:
#   core area = (cell area after the swap + hold allowance + macro area) / 0.53
# The hold allowance is five HB1 cells on each macro input (50 ps of hold at every corner) plus 0.28 cells a
# flop for shift-mode hold. The core is 1.6 times as wide as it is tall, rounded up to whole rows and sites.
set flops 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set macro_area 0.0
set macro_inputs 0
foreach inst [macro_insts] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
      incr macro_inputs
    }
  }
}
set hold_master [$db findMaster $hold_cell]
set hold_area [expr {($hold_cells_per_macro_input * $macro_inputs + $hold_cells_per_flop * $flops)
                     * [um [$hold_master getWidth]] * [um [$hold_master getHeight]]}]
set cell_area [scan_swapped_area]
set core_area [expr {($cell_area + $hold_area + $macro_area) / $utilization}]

lassign [site_size $tech(site)] site_width row_height
set core_height [snap_up [expr {sqrt($core_area / $aspect_ratio)}] $row_height]
set core_width [snap_up [expr {$core_area / $core_height}] $site_width]
puts [format "outline: cells %.1f um2 after the swap, hold allowance %.1f um2 (%d macro inputs, %d flops), macros %.1f um2" \
  $cell_area $hold_area $macro_inputs $flops $macro_area]
puts [format "outline: this netlist at %.0f %% would need a core of %.3f x %.3f um" [expr {100 * $utilization}] \
  $core_width $core_height]

# The outline was fixed at RTL freeze (specification, section Floorplan), so a netlist changed since then keeps
# the frozen core. Its utilization there may lie a little under the target, never over it.
lassign $frozen_core core_width core_height
set planned [expr {100.0 * ($cell_area + $hold_area + $macro_area) / ($core_width * $core_height)}]
if {$planned > 100 * $utilization + 1e-6 || $planned < 100 * $utilization - $utilization_below} {
  fail [format "utilization %.2f %% of the frozen core is outside %.2f to %.2f %%" $planned \
    [expr {100 * $utilization - $utilization_below}] [expr {100 * $utilization}]]
}
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "outline: frozen core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f %%" $core_width $core_height \
  $die_width $die_height $planned]

initialize_floorplan -site $tech(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
make_all_tracks

# Scan swap
swap_scan_flops $scan_enable $scan_exclude

# Bank macros
# Each pair stands in its own quarter of the north edge. The even bank is turned R180 and the odd bank
# mirrored MX, so both pin edges face the channel between them and both clock pins sit at its south end.
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set banks [macros_matching *u_bank*u_macro*]
if {[llength $banks] != 8} {
  fail "expected 8 bank macros, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set pair_width [expr {2 * $bank_width + $bank_channel}]
if {4 * ($pair_width + 2 * $macro_halo) > $core_width} {
  fail "the bank row needs [expr {4 * ($pair_width + 2 * $macro_halo)}] um and the core is $core_width um wide"
}
# Flipped in y, a bank's M4 pins land on the 0.048 um track grid only when its origin is 0.024 um off it.
set bank_y [expr {[snap_down [expr {$core_top - $bank_height - 0.024}] 0.048] + 0.024}]
foreach inst $banks {
  regexp {gen_bank\D*(\d+)} [$inst getName] -> bank
  set pair [expr {$bank / 2}]
  set channel_middle [expr {$core_left + ($pair + 0.5) * $core_width / 4}]
  if {$bank % 2 == 0} {
    set x [expr {$channel_middle - $bank_channel / 2 - $bank_width}]
    set orientation R180
  } else {
    set x [expr {$channel_middle + $bank_channel / 2}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list [snap_down $x $site_width] $bank_y] -orientation $orientation \
    -exact
  set channel_left($pair) [expr {$channel_middle - $bank_channel / 2}]
}

# Queue macro
# It stands on the west edge, mirrored MY so its pins face east. The rows under it hold the core reset
# synchronizer and the clock root next to the corner pins.
set queue [macros_matching *u_queue*u_macro*]
if {[llength $queue] != 1} {
  fail "expected one queue macro, found [llength $queue]"
}
set queue [lindex $queue 0]
set queue_width [um [[$queue getMaster] getWidth]]
set queue_y [snap_up [expr {$core_bottom + $queue_lift}] 0.048]
place_macro -macro_name [$queue getName] -location [list $core_left $queue_y] -orientation MY -exact

foreach inst [macro_insts] {
  $inst setPlacementStatus FIRM
}

# Queue pin keep-out
# The 512 data pins use every M4 track of the pin edge, so no cell may stand in front of them.
# The rows under it are cut as well, so that the taps and endcaps stand at its far edge.
set queue_box [$queue getBBox]
set keepout [list [$queue_box xMax] [$queue_box yMin] [expr {[$queue_box xMax] + [dbu $queue_keepout]}] [$queue_box yMax]]
odb::dbBlockage_create $block {*}$keepout
cut_rows_under {*}$keepout

# Pins
# core_clk and core_rst_n stand at the south-west corner, where the clock spine arrives. Each is an M5 wire of
# the layer's minimum width, centred on the M5 track nearest its place: the kit's rule deck allows no M5 width
# that is an even multiple of the minimum (rule M5.W.3).
set m5 [[$db getTech] findLayer M5]
set pin_width [um [$m5 getWidth]]
set pin_depth 0.24
set m5_tracks [[$block findTrackGrid $m5] getGridX]
proc m5_track_near {x} {
  global m5_tracks
  set best [lindex $m5_tracks 0]
  foreach track $m5_tracks {
    if {abs($track - [dbu $x]) < abs($best - [dbu $x])} {
      set best $track
    }
  }
  return [um $best]
}
foreach {name offset} {core_clk 1.0 core_rst_n 2.0} {
  place_pin -pin_name $name -layer M5 -location [list [m5_track_near [expr {$die_margin + $offset}]] [expr {$pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth]
}

set west_pins [bterm_names prim_*]
set east_pins [bterm_names axi_*]
set south_pins [concat [bterm_names ahb_*] [bterm_names irq] [bterm_names fabric_*] [bterm_names scan_*] \
  [bterm_names test_mode]]
set_io_pin_constraint -pin_names $west_pins \
  -region left:[expr {[um [$queue_box yMax]] + $macro_halo}]-[expr {$die_height - $die_margin}]
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $south_pins \
  -region bottom:[expr {$core_left + $queue_width + $queue_keepout}]-[expr {$core_left + $core_width / 2}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

