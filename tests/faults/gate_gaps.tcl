# Gate-gap repair of the ECO stage on a one-row block: two BUFx2 one site apart, nothing above or below.
# With GATE_GAPS_FIXED=1 both cells are FIRM, so the gap can't be closed and the stage must fail.

source $::env(FLOW_LIB)/common.tcl
read_views

set fixed [expr {[info exists ::env(GATE_GAPS_FIXED)] && $::env(GATE_GAPS_FIXED)}]
set status [expr {$fixed ? "FIXED" : "PLACED"}]
set def [file join [pwd] build ci gate_gaps.def]
set out [open $def w]
puts $out "VERSION 5.8 ;
DESIGN gaps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1620 ) ;
ROW row0 asap7sc7p5t 540 540 N DO 60 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- left BUFx2_ASAP7_75t_L + $status ( 1080 540 ) N ;
- right BUFx2_ASAP7_75t_L + $status ( 1404 540 ) N ;
END COMPONENTS
END DESIGN"
close $out
read_def $def

source $::env(FLOW_LIB)/gate_gaps.tcl
repair_gate_gaps [file join [pwd] build ci gate_gaps.rpt]
set location [[[ord::get_db_block] findInst right] getLocation]
if {$location ne {1350 540}} {
  fail "gate gaps: right cell at $location, not closed up to the left one"
}
puts "PASS  gate_gaps"
