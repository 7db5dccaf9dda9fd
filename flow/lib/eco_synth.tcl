# Synthesis of a metal-only ECO's patch logic onto the spare groups' cell types alone, run as:
# yosys -c flow/lib/eco_synth.tcl
yosys -import

source $::env(TECH_TCL)
set top $::env(TOP)
set allowed $::env(ECO_CELLS)

# The spare types in one Liberty file
# ABC's merge of several Liberty files with most cells barred kept only one file's cells, so the spare types are
# copied out of the LVT views into a file of their own in the build folder, and only that file is mapped to.
set header ""
set groups {}
foreach lib $tech(lib,ss) {
  if {![string match *_LVT_* $lib] || [string match *_SEQ_* $lib]} {
    continue
  }
  set text [read [open $lib]]
  set first [regexp -indices -inline {\n\s*cell\s*\(} $text]
  if {$header eq "" && $first ne ""} {
    set header [string range $text 0 [lindex $first 0 0]]
  }
  foreach cell $allowed {
    if {![regexp -indices "\n\\s*cell\\s*\\(\\s*\"?$cell\"?\\s*\\)\\s*\\\{" $text range]} {
      continue
    }
    set depth 0
    for {set index [expr {[lindex $range 1]}]} {$index < [string length $text]} {incr index} {
      set char [string index $text $index]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    dict set groups $cell [string range $text [lindex $range 0] $index]
  }
}
foreach cell $allowed {
  if {![dict exists $groups $cell]} {
    error "eco_synth: no Liberty view holds $cell"
  }
}
set spare_lib $::env(ECO_LIBERTY)
set out [open $spare_lib w]
puts $out $header
puts $out [join [dict values $groups] \n]
puts $out "\n\}"
close $out
read_liberty -lib -ignore_miss_dir -setattr blackbox $spare_lib

read_verilog $::env(ECO_LOGIC)
hierarchy -check -top $top
synth -top $top -flatten
opt -purge
abc -liberty $spare_lib
opt_clean -purge

tee -o $::env(ECO_STAT) stat -liberty $spare_lib
write_json $::env(ECO_JSON)
write_verilog -noattr $::env(ECO_NETLIST)
