# UNLOADED CLOCK BUFFERS
# The gate and bank steps move every sink off some of the builder's buffers, which then drive nothing. Such a
# buffer still draws clock power, and its output net has no load, which the hand-off views cannot describe. Each
# clock buffer or inverter whose output net has no input pin and no port is removed with that net. Its input pin
# goes with it, which can leave the buffer above it without a load: the walk repeats until none is left.
# Only cells of the tree (buffers and inverters on clock nets) are taken, named one by one, never by pattern.
set block [ord::get_db_block]
set removed 0
set pass 0
while {1} {
  incr pass
  set dead {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1} continue
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getBTerms]] > 0} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 0} continue
    lappend dead [list $inst $net]
  }
  if {[llength $dead] == 0} break
  foreach item $dead {
    lassign $item inst net
    utl::info FLW 58 "clock tree: [$inst getName] ([[$inst getMaster] getName]) drives no load, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  if {$pass > 50} {
    utl::error FLW 59 "clock tree: unloaded buffers still found after 50 passes"
  }
}
utl::info FLW 60 "clock tree: $removed unloaded clock buffers removed in [expr {$pass - 1}] passes"
