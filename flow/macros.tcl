source [file join [file dirname $::env(MACRO_PLACEMENT_TCL)] setup.tcl]

proc to_dbu {microns} {
  return [expr {round($microns * $::fp(dbu))}]
}

# BANKS
dict for {label spot} $::fp(plan) {
  lassign $spot x y orient
  set inst [dict get $::fp(banks) $label]
  $inst setOrient $orient
  $inst setLocation [to_dbu [expr {$::fp(core_x) + $x}]] [to_dbu [expr {$::fp(core_y) + $y}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 20 [format "%-4s %-40s %s at %.2f %.2f" $label [$inst getName] $orient \
    [expr {[$box xMin] / double($::fp(dbu))}] [expr {[$box yMin] / double($::fp(dbu))}]]
}

# KEEP-OUT
# The south-east corner is reserved for the temperature monitor. Cells are barred by a hard blockage and signal
# routing by obstructions on Metal1 to Metal5. The power grid on the top metals still crosses it.
lassign [lmap value $::fp(keepout) {to_dbu $value}] x0 y0 x1 y1
odb::dbBlockage_create $::fp(block) $x0 $y0 $x1 $y1
set tech [ord::get_db_tech]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $::fp(block) [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
}


# CHANNELS
# Two banks side by side leave a channel between them: 20 um in the state rows and the 100 um epoch street. Its
# wires and those that reach the banks' pins past its mouths crowded global routing when the placer filled both
# with cells (at CS2 and CS3 above the keep-out, and in the street between EB2 and EB3, whose bank wires cross it
# to reach the epoch channel). A soft blockage over each channel and over 50 um on either side of it for 25 um
# beyond its ends keeps global placement out; repair buffers may still go there.
set keepout_top [lindex $::fp(keepout) 3]
set banks [lmap inst [$::fp(block) getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]
foreach left $banks {
  set a [$left getBBox]
  foreach right $banks {
    set b [$right getBBox]
    set gap [expr {([$b xMin] - [$a xMax]) / double($::fp(dbu))}]
    if {$gap <= 0 || $gap > 1.1 * $::env(EPOCH_STREET) || [$a yMin] != [$b yMin] || [$a yMax] != [$b yMax]} continue
    set boxes [list [list [$a xMax] [$a yMin] [$b xMin] [$a yMax]]]
    set x0 [expr {[$a xMax] - [to_dbu 50]}]
    set x1 [expr {[$b xMin] + [to_dbu 50]}]
    lappend boxes [list $x0 [expr {[$a yMin] - [to_dbu 25]}] $x1 [$a yMin]]
    lappend boxes [list $x0 [$a yMax] $x1 [expr {[$a yMax] + [to_dbu 25]}]]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      set by0 [expr {max($by0, [to_dbu $::fp(core_y)])}]
      set by1 [expr {min($by1, [to_dbu [expr {$::fp(core_y) + $::fp(height)}]])}]
      # Not over the keep-out, which has its own hard blockage
      if {$bx1 > [to_dbu [lindex $::fp(keepout) 0]] && $by0 < [to_dbu $keepout_top]} {
        set by0 [expr {max($by0, [to_dbu $keepout_top])}]
      }
      if {$by1 <= $by0} continue
      set blockage [odb::dbBlockage_create $::fp(block) $bx0 $by0 $bx1 $by1]
      $blockage setSoft
      utl::info FLW 21 [format "channel %s to %s: soft blockage %.2f %.2f %.2f %.2f" [$left getName] [$right getName] \
        [expr {$bx0 / double($::fp(dbu))}] [expr {$by0 / double($::fp(dbu))}] [expr {$bx1 / double($::fp(dbu))}] \
        [expr {$by1 / double($::fp(dbu))}]]
    }
  }
}

# SOUTH POCKET
# The pocket between the south row and the second row opens only to the south street, and AT closes it on the
# north over 784 um with nothing but east-west Metal5 above it. The loop engine does not fit in the pocket, so
# the placer spread it, or the attitude engine in its place, over both sides of AT, and every net across AT
# was routed round its east end, the clock nets of their gated branches too. A soft blockage keeps global
# placement out of the pocket above a band of POCKET_PORT_BAND over the south row, where the ports of CM and
# CS1 stand in front of their pins. Repair and tree buffers may still go there.
set cm_box [[dict get $::fp(banks) CM] getBBox]
set at_box [[dict get $::fp(banks) AT] getBBox]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set pocket [odb::dbBlockage_create $::fp(block) [$cm_box xMin] \
  [expr {[$cm_box yMax] + [to_dbu $::env(POCKET_PORT_BAND)]}] [to_dbu [lindex $::fp(keepout) 0]] \
  [expr {[$at_box yMin] - [to_dbu $halo_y]}]]
$pocket setSoft
set box [$pocket getBBox]
utl::info FLW 97 [format "south pocket: soft blockage %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($::fp(dbu))}] \
  [expr {[$box yMin] / double($::fp(dbu))}] [expr {[$box xMax] / double($::fp(dbu))}] \
  [expr {[$box yMax] / double($::fp(dbu))}]]
