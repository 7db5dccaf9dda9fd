# Post-route ECO: detailed route of the repaired nets, and fill

source $::env(FLOW_LIB)/common.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/routing.tcl
source $::env(BLOCK_DIR)/eco.tcl

# The database alone is read, with no Liberty, constraints or parasitics, so that the router's peak stays at
# the route stage's. Guides and routing layers come with the database from the repair session, and the guard
# rule for tip-to-tip gaps on M4 from flow/lib/eco_tip_rule.py, which removes it again after this session.
set eco $::env(RESULTS_DIR)/5_3_eco
read_db ${eco}_ruled.odb
set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]
set block [ord::get_db_block]

# Nets to route
set reroute [split [string trim [read [open $::env(REPORTS)/5_3_eco_nets.txt]]] \n]
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    fail "net $name of the reroute list is missing or still routed in ${eco}_repaired.odb"
  }
}
puts "eco: [llength $reroute] nets to route"

proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Detailed route
# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not touch. The
# named nets lose their wires too and the route is run once more. A connectivity stop (DRT-0206) names its net
# only on standard output, so the trunk nets are taken again then.
# The error itself says only its number, so the router's messages are kept in a file and read back. A stop on
# a pin names the pin, not its net. A new stop on another pin is handled the same way, up to three runs.
# Markers can also stand still through the last iterations, with the iterations taking no time (22 shorts and
# cut spacings in the release 1.1 trial, most on the ECO's new nets). The nets they name then lose their wires
# and are routed again from their guides, in the same count of runs.
set_thread_count $route_threads
set drc_report $::env(REPORTS)/5_3_eco_drc.rpt
set route_messages $::env(REPORTS)/5_3_eco_route_messages.txt
set attempts 3
for {set attempt 1} {1} {incr attempt} {
  file delete $drc_report
  utl::teeFileBegin $route_messages
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $eco_route_end_iteration -verbose 1} message]
  utl::teeFileEnd
  set stuck {}
  if {!$failed} {
    set markers 0
    if {[file exists $drc_report]} {
      set markers [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
    }
    if {$markers == 0 || $attempt == $attempts} {
      break
    }
    # Markers that the router's last iterations left standing: the nets that they name lose their wires
    foreach {match name} [regexp -all -inline {net:(\S+)} [read [open $drc_report]]] {
      if {[$block findNet $name] eq "NULL"} {
        set name [string map {\\ {}} $name]
      }
      lappend stuck $name
    }
    set stuck [lsort -unique $stuck]
    if {[llength $stuck] == 0} {
      break
    }
    set message "$markers router markers"
  } elseif {$attempt == $attempts} {
    fail "detailed route, run $attempt of $attempts: $message"
  }
  set text [expr {$failed ? [read [open $route_messages]] : ""}]
  foreach {match name} [regexp -all -inline {DRT-1231[^\n]*?net (\S+)} $text] {
    lappend stuck $name
  }
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend stuck [[$iterm getNet] getName]
      }
    }
  }
  if {$failed && [llength $stuck] == 0 && [string match *DRT-0206* "$message $text"]} {
    foreach net [trunk_nets] {
      lappend stuck [$net getName]
    }
  }
  if {[llength $stuck] == 0} {
    fail "detailed route: $message"
  }
  foreach name $stuck {
    puts "eco: $name loses its wire after $message (run $attempt of $attempts)"
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
}
puts "eco: $markers router markers after run $attempt"

# Fill
# The same filler cells as the route stage, with their SLVT twins.
set fill_cells {}
foreach cell $tech(fill_cells) {
  if {[string match DECAP* $cell]} {
    continue
  }
  lappend fill_cells $cell
  set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $cell]
  if {[[ord::get_db] findMaster $twin] ne "NULL"} {
    lappend fill_cells $twin
  }
}
filler_placement $fill_cells
global_connect
utl::teeFileBegin $::env(REPORTS)/5_3_eco_check_placement.rpt
set placement_failed [catch {check_placement -verbose} result]
utl::teeFileEnd
if {$placement_failed} {
  fail "check_placement: $result"
}

write_stage ${eco}_routed_ruled.odb
