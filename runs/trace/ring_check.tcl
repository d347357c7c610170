# Diagnostic: the TopMetal2 ring bands of VDD and VSS and the space between neighbouring bands
read_db $::env(FP_DB)
set block [ord::get_db_block]
set bands {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[[$sbox getTechLayer] getName] ne "TopMetal2"} continue
      set w [expr {([$sbox yMax] - [$sbox yMin]) / 1000.0}]
      set l [expr {([$sbox xMax] - [$sbox xMin]) / 1000.0}]
      if {$w >= 16.0 && $l > 1000} { lappend bands [list [expr {[$sbox yMin]/1000.0}] [expr {[$sbox yMax]/1000.0}] $net $l] }
    }
  }
}
set bands [lsort -real -index 0 $bands]
puts "RING bands: $bands"
for {set i 1} {$i < [llength $bands]} {incr i} {
  set gap [expr {[lindex $bands $i 0] - [lindex $bands [expr {$i-1}] 1]}]
  if {$gap < 100} { puts [format "RING space %.2f um between %s and %s" $gap [lindex $bands [expr {$i-1}] 2] [lindex $bands $i 2]] }
}
