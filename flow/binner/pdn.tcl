# Binner power grid: M1 and M2 rails, straps on M8 and M9 placed by query

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains Core -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# VDD and VSS pair centred on a coordinate
# The grid starts each pair with VSS on its west side unless told otherwise.
proc add_strap_pair {layer centre origin args} {
  global strap_width strap_spacing
  set offset [expr {$centre - $origin - $strap_width - $strap_spacing / 2}]
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $strap_spacing \
    -offset $offset -pitch [expr {4 * $strap_width}] -number_of_straps 1 -snap_to_grid {*}$args
}

# M9 over each macro and each bank channel
# A channel is the gap between an R180 bank and the MX bank east of it, whose pin edges face each other.
set banks {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  add_strap_pair M9 [um [expr {([$box xMin] + [$box xMax]) / 2}]] $core_left
  if {[string match *u_bank* [$inst getName]]} {
    lappend banks [list [$box xMin] [$box xMax] [$inst getOrient]]
  }
}
set banks [lsort -integer -index 0 $banks]
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  if {[lindex $west 2] eq "R180" && [lindex $east 2] eq "MX"} {
    add_strap_pair M9 [um [expr {([lindex $west 1] + [lindex $east 0]) / 2}]] $core_left
  }
}

# M9 over the rows behind the pairs and at both ends of the bank row
set gaps [list [list [$core xMin] [lindex $banks 0 0]] [list [lindex $banks end 1] [$core xMax]]]
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  if {[lindex $west 2] eq "MX" && [lindex $east 2] eq "R180"} {
    lappend gaps [list [lindex $west 1] [lindex $east 0]]
  }
}
foreach gap $gaps {
  lassign $gap left right
  if {[um [expr {$right - $left}]] > 3 * $strap_width + $strap_spacing} {
    add_strap_pair M9 [um [expr {($left + $right) / 2}]] $core_left
  }
}

# M9 at the rows' west end beside the queue
# The channel strap above the queue stands over the queue's pin keep-out, where the rows are cut, so the rails
# east of the keep-out were fed from the east only, over 11 um of rail. The block's worst VDD drop lay at their
# west end in run signoff_1_0b (2.08 %) and in the first release 1.1 run (2.59 %, over the 2.5 % limit, with
# three tree buffers on one such rail). A pair with VDD on its west side, starting just inside the rows, feeds
# them there. Above the south band it stands over the next bank and the bank's halo, clear of the channel's rows
# (which end 2 um before the bank), so it adds no via stack in front of that bank's pins. The strap snaps west by
# up to one M9 pitch, which the inset allows for.
set queue_box [[lindex [macros_matching *u_queue*u_macro*] 0] getBBox]
set rows_west [expr {[um [$queue_box xMax]] + $queue_keepout}]
add_strap_pair M9 [expr {$rows_west + $queue_strap_inset + $strap_width + $strap_spacing / 2}] $core_left \
  -starts_with POWER

# Vias
# A stack as wide as its M9 strap puts a 1.6 um bar on M3 to M8 at every rail, which walls off the M3 tracks
# under the strap and left the router's M3 shorts, and its M7 bar breaks the 640 nm width limit. Two cuts a
# layer carry the rail's current with little drop. The cut pitch keeps V6 and V8 cuts apart by the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -cut_pitch $stack_cut_pitch

# Macros
# M8 runs parallel to the rails, so it stays over the macros, where no rows lie. Over rows it would block the
# M2 to M9 via stacks of every rail of the other net beneath it. The macro supply pins on M4 reach M9 by via stacks.
define_pdn_grid -macro -name macros -voltage_domains Core -cells $tech(macros) -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing $strap_spacing -pitch $macro_m8_pitch \
  -offset [expr {$macro_m8_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M9} -max_columns $macro_stack_columns -cut_pitch $stack_cut_pitch
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen
