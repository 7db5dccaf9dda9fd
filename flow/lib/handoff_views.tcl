# Hand-off netlists and abstract of the routed block

source $::env(FLOW_LIB)/common.tcl
source $::env(BLOCK_DIR)/setup.tcl

read_corners
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set out $::env(HANDOFF_DIR)/$design

# Netlists
# Fill, taps and end caps have no function and no Liberty view, so the logical netlist leaves every such
# master out, the SLVT fill twins that the router adds included. The physical netlist keeps them, with supplies.
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical_only [$master getName]
  }
}
set physical_only [lsort -unique $physical_only]
puts "physical-only masters: $physical_only"
write_verilog -remove_cells $physical_only $out.v.tmp
write_verilog -include_pwr_gnd $out.physical.v.tmp
file rename -force $out.v.tmp $out.v
file rename -force $out.physical.v.tmp ${out}_physical.v

# Abstract
# The bloated abstract covers each used layer only up to its highest shape and blocks M9, where the supply
# pins are. We keep its pins and replace the obstructions: M1 to M7 for signals and M8 for the supply
# straps, each over the whole outline, and nothing on M9.
write_abstract_lef -bloat_occupied_layers $out.lef.tmp
set handle [open $out.lef.tmp]
set text [read $handle]
close $handle
set die [$block getDieArea]
set box [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  append obstructions "    LAYER $layer ;\n      RECT $box ;\n"
}
append obstructions "  END\n"
if {![regsub {  OBS\n.*?\n  END\n} $text $obstructions text]} {
  fail "write_abstract_lef gave no OBS section in $out.lef.tmp"
}
set handle [open $out.lef.tmp w]
puts -nonewline $handle $text
close $handle
file rename -force $out.lef.tmp $out.lef
