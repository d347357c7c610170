read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(KEEPOUT_OUT) w]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# BLOCKAGES
set keepout {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set keepout [$blockage getBBox]
  puts $out "placement_blockage\t[box_um $keepout]"
}
if {$keepout eq ""} {
  utl::error FLW 73 "no hard placement blockage"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out "obstruction\t[[$box getTechLayer] getName]\t[box_um $box]"
}
puts $out "core\t[box_um [$block getCoreArea]]"
puts $out "die\t[box_um [$block getDieArea]]"

# CELLS INSIDE
set inside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
      [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
    incr inside
  }
}
puts $out "instances_inside\t$inside"

# SUPPLY WIRES ACROSS
set supply [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[$sbox xMax] > [$keepout xMin] && [$sbox xMin] < [$keepout xMax] &&
          [$sbox yMax] > [$keepout yMin] && [$sbox yMin] < [$keepout yMax]} {
        set key "[$net getName] [[$sbox getTechLayer] getName] [expr {[$sbox getDX] > [$sbox getDY] ? "horizontal" : "vertical"}]"
        dict incr supply $key
      }
    }
  }
}
dict for {key count} $supply {
  puts $out "supply_wires\t$key\t$count"
}

close $out
