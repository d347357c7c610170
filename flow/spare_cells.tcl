source [file join [file dirname [info script]] setup.tcl]
set block $::fp(block)
set dbu $::fp(dbu)

# DESIGN SIZE
set design_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
  incr design_cells
}

# CLUSTER CELLS
# The eleven inputs of a cluster share two tie cells, because every net is held to a fanout of 8. The flop stays
# in reset with its clock held low.
set tie_master sg13g2_tielo
set tie_pin L_LO
# Role, master, tied inputs and tie cell
set members {
  dff  sg13g2_dfrbpq_1 {D CLK RESET_B} 0
  mux  sg13g2_mux2_1   {A0 A1 S}       0
  nand sg13g2_nand2_1  {A B}           1
  nor  sg13g2_nor2_1   {A B}           1
  inv  sg13g2_inv_1    {A}             1
}
set masters [dict create tie [[ord::get_db] findMaster $tie_master]]
foreach {role name pins tie} $members {
  dict set masters $role [[ord::get_db] findMaster $name]
}
dict for {role master} $masters {
  if {$master eq "NULL"} {
    utl::error FLW 70 "spare cell master for $role is missing from the libraries"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$master getName]]} {
      utl::error FLW 71 "spare cell master [$master getName] is in DONT_USE_CELLS"
    }
  }
}
set cells_per_cluster [expr {[dict size $masters] + 1}]
set cluster_width [expr {[[dict get $masters tie] getWidth] / double($dbu)}]
dict for {role master} $masters {
  set cluster_width [expr {$cluster_width + [$master getWidth] / double($dbu)}]
}
set target [expr {max(1, round(0.01 * $design_cells / $cells_per_cluster))}]

# BLOCKED AREAS
# Banks, placement blockages and the corner keep-out. The rows are already cut around each bank by its halo, so a
# cluster must also find a row under it, and under the rows above and below, with its own width to spare on each
# side. Legalization then moves it only a little.
set ::spare_blocked [list $::fp(keepout)]
dict for {label inst} $::fp(banks) {
  set box [$inst getBBox]
  lappend ::spare_blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [$row getOrient]]
}

proc spare_row {x0 x1 y} {
  foreach row $::spare_rows {
    lassign $row row_x0 row_y row_x1 orient
    if {abs($row_y - $y) < 0.01 && $row_x0 <= $x0 && $x1 <= $row_x1} {
      return $orient
    }
  }
  return ""
}

proc spare_site_free {x0 y0 x1 y1} {
  foreach box $::spare_blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  foreach y [list [expr {$y0 - $::fp(row_height)}] $y0 [expr {$y0 + $::fp(row_height)}]] {
    if {[spare_row $x0 $x1 $y] eq ""} {
      return 0
    }
  }
  return 1
}

# GRID
# The grid is made finer until enough of its points fall outside the blocked areas.
set core_x0 $::fp(core_x)
set core_y0 $::fp(core_y)
set row_height $::fp(row_height)
set site_width $::fp(site_width)
set columns [expr {max(1, int(sqrt($target)))}]
while {1} {
  set pitch_x [expr {$::fp(width) / $columns}]
  set pitch_y [expr {$::fp(height) / $columns}]
  set points {}
  for {set row 0} {$row < $columns} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_x0 + ($column + 0.5) * $pitch_x - $cluster_width / 2.0}]
      set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
      set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
      set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
      if {[spare_site_free [expr {$x - $cluster_width}] $y [expr {$x + 2 * $cluster_width}] [expr {$y + $row_height}]]} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $target} break
  incr columns
}

# PLACE AND TIE
set spare_cells 0
set cluster 0
foreach point $points {
  lassign $point x y
  set prefix spare_$cluster
  set orient [spare_row $x $x $y]
  set cursor [expr {round($x * $dbu)}]
  set instances {}
  foreach suffix {0 1} {
    set tie [odb::dbInst_create $block [dict get $masters tie] ${prefix}_tie$suffix]
    set net [odb::dbNet_create $block ${prefix}_low$suffix]
    [$tie findITerm $tie_pin] connect $net
    lappend instances $tie
    set low($suffix) $net
  }
  foreach {role name pins tie} $members {
    set inst [odb::dbInst_create $block [dict get $masters $role] ${prefix}_$role]
    foreach pin $pins {
      [$inst findITerm $pin] connect $low($tie)
    }
    lappend instances $inst
  }
  foreach inst $instances {
    $inst setOrient $orient
    $inst setLocation $cursor [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    incr spare_cells
  }
  incr cluster
}

# LEGALIZE
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect

# DONT TOUCH
# The supplies must be connected first, because global_connect passes over dont_touch cells. The flops are left
# free. With dont_touch on them as well, the tree stage gave the banks 60 to 80 ps less clock advance, while with
# them free it matched the build without spares. They lie on no timing path, since clock, reset and data are held
# low and the output is open, so no repair picks them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_dff [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

puts [format "SPARE %d clusters, %d cells, %.2f%% of %d design cells" $cluster $spare_cells \
  [expr {100.0 * $spare_cells / $design_cells}] $design_cells]
