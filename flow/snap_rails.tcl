# RAIL ENDS
# pdngen stops the Metal1 rails short of the keep-out's obstruction at an end off the 5 nm manufacturing grid, which
# the kit's deck flags. Every such end is moved inward onto the grid.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set snapped 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set x0 [expr {-((-[$box xMin]) / $grid) * $grid}]
      set y0 [expr {-((-[$box yMin]) / $grid) * $grid}]
      set x1 [expr {([$box xMax] / $grid) * $grid}]
      set y1 [expr {([$box yMax] / $grid) * $grid}]
      if {[list $x0 $y0 $x1 $y1] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape $direction
      incr snapped
    }
  }
}
puts "Rail ends moved onto the manufacturing grid: $snapped"
