# Tie pairs of constant words that a metal change can set, sourced after global placement
# Each bit of such a word keeps its tie-high and tie-low cell from synthesis, so that a metal change can move
# the bit's load from one to the other. The unused cell has no net to pull it there, so it goes beside the other.
set block [ord::get_db_block]
foreach pattern $held_ties {
  array unset tie_pair
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend tie_pair([regsub {\.u_(high|low)$} [$inst getName] ""]) $inst
    }
  }
  foreach bit [array names tie_pair] {
    set used ""
    set unused ""
    foreach inst $tie_pair($bit) {
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
      }
      if {$loads > 0} {
        set used $inst
      } else {
        set unused $inst
      }
    }
    if {$used eq "" || $unused eq ""} {
      fail "tie pair $bit has no used and unused cell"
    }
    $unused setLocation {*}[$used getLocation]
  }
}
