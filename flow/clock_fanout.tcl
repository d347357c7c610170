# CLOCK FANOUT
# The Liberty fanout limit of 8 binds the clock tree too. The tree builder leaves a few nets above it (one root of
# a gated subtree drove 16 loads at the tree stage of the power trial). Such a net keeps its driver and gets a
# size-8 buffer for each group of up to eight of its loads, grouped by x then y, placed at the group's centre.
# detailed_placement afterwards legalizes them. A bank, or a bank's own clock buffer, stays on the net itself,
# since the bank clock step chose that stage for its advance.
set ::fanout_limit 8

proc clocks_bank {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return 1
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "BLOCK"} {
        return 1
      }
    }
  }
  return 0
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set split 0
set added 0
# Names stay unique when the bank clock step has run the split before.
if {![info exists ::fanout_buffers]} {
  set ::fanout_buffers 0
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $::fanout_limit} continue
  set banks [lmap iterm $loads {expr {[clocks_bank $iterm] ? $iterm : [continue]}}]
  set loads [lmap iterm $loads {expr {$iterm in $banks ? [continue] : $iterm}}]
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $iterm $x $y]
  }
  set points [lsort -integer -index 1 [lsort -integer -index 2 $points]]
  set groups [expr {([llength $points] + $::fanout_limit - 1) / $::fanout_limit}]
  if {$groups + [llength $banks] > $::fanout_limit} {
    error "clock fanout: [$net getName] has [llength $loads] loads, more than one level of buffers can take"
  }
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $points [expr {$group * $::fanout_limit}] [expr {($group + 1) * $::fanout_limit - 1}]]
    set name "clkfanout_$::fanout_buffers"
    incr ::fanout_buffers
    set inst [odb::dbInst_create $block $buffer_master $name]
    set new_net [odb::dbNet_create $block "${name}_net"]
    $new_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $new_net
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
    incr added
  }
  utl::info FLW 53 "clock fanout: [$net getName] had [expr {[llength $loads] + [llength $banks]}] loads, now $groups\
    buffers of up to $::fanout_limit and [llength $banks] banks"
  incr split
}
utl::info FLW 54 "clock fanout: $split nets split with $added buffers"
