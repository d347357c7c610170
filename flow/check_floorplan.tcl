read_db $::env(PLACED_DB)

set ::failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts [format "PASS %-24s %s" $name $detail]
  } else {
    puts [format "FAIL %-24s %s" $name $detail]
    incr ::failures
  }
}

proc um {dbu_value} {
  return [expr {$dbu_value / double($::fp(dbu))}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  set slack 0.01
  return [expr {$ox0 <= $ix0 + $slack && $oy0 <= $iy0 + $slack && $ox1 >= $ix1 - $slack && $oy1 >= $iy1 - $slack}]
}

source [file join [file dirname [info script]] setup.tcl]
set block $::fp(block)
set core [list $::fp(core_x) $::fp(core_y) [expr {$::fp(core_x) + $::fp(width)}] [expr {$::fp(core_y) + $::fp(height)}]]
lassign $core core_x0 core_y0 core_x1 core_y1

# UTILIZATION
# The core side was derived from 52% utilization at RTL freeze and has stayed fixed since, while the change requests
# after the freeze added cells. The core must keep that side, and the utilization of the netlist as floorplanned is
# reported beside it.
set floorplan_db [file join [file dirname $::env(PLACED_DB)] 2_floorplan.odb]
if {[info exists ::env(FLOORPLAN_DB)]} {
  set floorplan_db $::env(FLOORPLAN_DB)
}
set cell_area 0.0
set bank_area 0.0
set db [odb::dbDatabase_create]
odb::read_db $db $floorplan_db
foreach inst [[[$db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch [$master getType] {
    BLOCK { set bank_area [expr {$bank_area + $area}] }
    CORE { set cell_area [expr {$cell_area + $area}] }
  }
}
set utilization [expr {100.0 * ($cell_area + $bank_area) / ($::fp(width) * $::fp(height))}]
verdict core_side [expr {abs($::fp(width) - $::env(CORE_SIDE)) < 1.0}] \
  [format "%.2f um wide, %s um fixed at RTL freeze for %s%% utilization; now %.1f%% (cells %.0f um2, banks %.0f um2,\
 core %.0f um2)" $::fp(width) $::env(CORE_SIDE) $::env(TARGET_UTILIZATION) $utilization $cell_area $bank_area \
    [expr {$::fp(width) * $::fp(height)}]]
verdict square_core [expr {abs($::fp(width) - $::fp(height)) < 2 * $::fp(row_height)}] \
  [format "%.2f x %.2f um" $::fp(width) $::fp(height)]

# KEEP-OUT
set keepout $::fp(keepout)
# Before legalization a cell may straddle the keep-out edge by a few microns, so there only cell centres count.
set legalized [expr {![info exists ::env(CHECK_CELLS)] || $::env(CHECK_CELLS)}]
set intruders {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set type [[$inst getMaster] getType]
  if {$type ne "CORE" && $type ne "BLOCK"} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$legalized || $type eq "BLOCK"} {
    set inside [overlaps [list $x0 $y0 $x1 $y1] $keepout]
  } else {
    set centre_x [expr {($x0 + $x1) / 2.0}]
    set centre_y [expr {($y0 + $y1) / 2.0}]
    set inside [covers $keepout [list $centre_x $centre_y $centre_x $centre_y]]
  }
  if {$inside} {
    lappend intruders [$inst getName]
  }
}
verdict keepout_empty [expr {[llength $intruders] == 0}] \
  "[llength $intruders] instances inside [format {%.1f %.1f %.1f %.1f} {*}$keepout] [lrange $intruders 0 4]"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $keepout]} {
    set placement_blocked 1
  }
}
verdict keepout_placement $placement_blocked "hard placement blockage over the keep-out"

foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [covers [box_um $box] $keepout]} {
      set found 1
    }
  }
  verdict keepout_$layer_name $found "routing obstruction over the keep-out"
}

# BANKS
set bank_boxes [dict create]
dict for {label inst} $::fp(banks) {
  set box [box_um [$inst getBBox]]
  dict set bank_boxes $label $box
  set orient [$inst getOrient]
  verdict bank_orient_$label [expr {$orient in {R0 MX}}] "$orient"
  verdict bank_placed_$label [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  verdict bank_in_core_$label [covers $core $box] [format "%.2f %.2f %.2f %.2f" {*}$box]
}

proc edge {label side} {
  set box [dict get $::bank_boxes $label]
  return [lindex $box [lsearch -exact {x0 y0 x1 y1} $side]]
}
set ::bank_boxes $bank_boxes

# The pins lie on the bottom edge in R0 and on the top edge in MX, so each orientation fixes where the pins face.
foreach label {EB0 EB1} {
  verdict bank_north_$label [expr {[[dict get $::fp(banks) $label] getOrient] eq "R0" && $core_y1 - [edge $label y1] < $::fp(row_height)}] \
    "R0 against the north edge, pins down into the epoch channel"
}
foreach label {EB2 EB3 CM CS1 AT CS2 CS3} {
  verdict bank_pins_up_$label [expr {[[dict get $::fp(banks) $label] getOrient] eq "MX"}] "MX, pins up"
}

set channel [expr {min([edge EB0 y0], [edge EB1 y0]) - max([edge EB2 y1], [edge EB3 y1])}]
verdict epoch_channel [expr {$channel >= $::env(EPOCH_CHANNEL)}] [format "%.1f um, at least %s" $channel $::env(EPOCH_CHANNEL)]
set street [expr {min([edge EB1 x0] - [edge EB0 x1], [edge EB3 x0] - [edge EB2 x1])}]
verdict epoch_street [expr {$street >= $::env(EPOCH_STREET)}] [format "%.1f um, at least %s" $street $::env(EPOCH_STREET)]
set strip [expr {min([edge EB0 x0], [edge EB2 x0]) - $core_x0}]
verdict west_strip [expr {$strip >= $::env(WEST_STRIP)}] [format "%.1f um, at least %s" $strip $::env(WEST_STRIP)]

verdict south_row [expr {[edge CM x0] - $core_x0 < 1.0 && [edge CM y0] - $core_y0 < 1.0 && [edge CS1 x0] > [edge CM x1] && [edge CS1 y0] - $core_y0 < 1.0}] \
  "CM at the south-west corner, CS1 east of it"
set clearance [expr {[lindex $keepout 0] - [edge CS1 x1]}]
verdict south_row_clearance [expr {$clearance >= 40.0}] [format "CS1 ends %.1f um west of the keep-out, at least 40" $clearance]
set lift [expr {min([edge AT y0], [edge CS2 y0], [edge CS3 y0]) - [lindex $keepout 3]}]
verdict second_row [expr {[edge AT x0] - $core_x0 < 1.0 && $core_x1 - [edge CS3 x1] < 1.0 && [edge CS2 x1] <= [edge CS3 x0] && $lift >= $::env(KEEPOUT_ROW_CLEARANCE)}] \
  [format "AT on the west edge, CS2 and CS3 on the east edge, %.1f um above the keep-out" $lift]
set south_street [expr {[edge CS2 x0] - [edge AT x1]}]
verdict south_street [expr {$south_street >= $::env(SOUTH_STREET_MIN)}] [format "%.1f um, at least %s" $south_street $::env(SOUTH_STREET_MIN)]

set labels [dict keys $bank_boxes]
set collisions {}
foreach a $labels {
  foreach b $labels {
    if {[string compare $a $b] < 0 && [overlaps [dict get $bank_boxes $a] [dict get $bank_boxes $b]]} {
      lappend collisions "$a/$b"
    }
  }
}
verdict bank_overlap [expr {[llength $collisions] == 0}] "overlapping banks: $collisions"

# PADS
# Each pad is assigned to the side whose IO row holds it, and ordered along that side from west to east or from
# south to north.
set pad_sides [dict create west {} north {} south {} east {}]
set pad_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} continue
  incr pad_count
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  if {$x1 <= $core_x0} {
    dict lappend pad_sides west [list $centre_y [$inst getName] $master]
  } elseif {$x0 >= $core_x1} {
    dict lappend pad_sides east [list $centre_y [$inst getName] $master]
  } elseif {$y1 <= $core_y0} {
    dict lappend pad_sides south [list $centre_x [$inst getName] $master]
  } else {
    dict lappend pad_sides north [list $centre_x [$inst getName] $master]
  }
}
verdict pad_count [expr {$pad_count == 64}] "$pad_count pads"

set required_signals {
  west {smp_clk smp_ant1_i_0 smp_ant1_i_1 smp_ant1_q_0 smp_ant1_q_1 smp_ant2_i_0 smp_ant2_i_1 smp_ant2_q_0 smp_ant2_q_1}
  north {smp_ant3_i_0 smp_ant3_i_1 smp_ant3_q_0 smp_ant3_q_1 smp_ant4_i_0 smp_ant4_i_1 smp_ant4_q_0 smp_ant4_q_1}
  south {clk rst_n test_mode scan_en scan_in_0 scan_in_1 scan_in_2 scan_in_3 scan_out_0 scan_out_1 scan_out_2 scan_out_3}
  east {spi_sck spi_cs_n spi_mosi spi_miso irq pps epoch_stb}
}
set required_supplies {
  west {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 1}
  north {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
  south {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  east {sg13g2_IOPadVdd 3 sg13g2_IOPadVss 3 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 2}
}
set ::supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}

dict for {side pads} $pad_sides {
  set pads [lsort -real -index 0 $pads]
  dict set pad_sides $side $pads
  set signals {}
  set counts [dict create]
  foreach pad $pads {
    lassign $pad position name master
    if {$master in $::supply_masters} {
      dict incr counts $master
    } else {
      lappend signals [string range $name 6 end]
    }
  }
  set expected [lsort [dict get $required_signals $side]]
  verdict pads_${side}_signals [expr {[lsort $signals] eq $expected}] "[llength $signals] signal pads: [lsort $signals]"
  set supply_ok 1
  dict for {master number} [dict get $required_supplies $side] {
    if {![dict exists $counts $master] || [dict get $counts $master] != $number} {
      set supply_ok 0
    }
  }
  verdict pads_${side}_supplies $supply_ok "$counts"

  set run 0
  set longest 0
  foreach pad $pads {
    if {[lindex $pad 2] in $::supply_masters} {
      set run 0
    } else {
      incr run
      set longest [expr {max($longest, $run)}]
    }
  }
  verdict pads_${side}_grouping [expr {$longest <= 3}] "at most $longest signal pads stand together"
}

proc pad_position {side pattern} {
  set found {}
  foreach pad [dict get $::pad_sides $side] {
    if {[string match $pattern [lindex $pad 1]]} {
      lappend found [lindex $pad 0]
    }
  }
  return $found
}
set ::pad_sides $pad_sides

proc signal_positions {side} {
  set found {}
  foreach pad [dict get $::pad_sides $side] {
    if {[lindex $pad 2] ni $::supply_masters} {
      lappend found [lindex $pad 0]
    }
  }
  return $found
}

# A side's signals stand at one end when the outermost pad there is a signal pad and no IO supply pad stands
# among them.
proc signals_at_end {side end} {
  set pads [dict get $::pad_sides $side]
  if {$end eq "high"} {
    set pads [lreverse $pads]
  }
  set signals_left [llength [signal_positions $side]]
  set ok [expr {[lindex $pads 0 2] ni $::supply_masters}]
  foreach pad $pads {
    if {$signals_left == 0} break
    if {[lindex $pad 2] in {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
      set ok 0
    }
    if {[lindex $pad 2] ni $::supply_masters} {
      incr signals_left -1
    }
  }
  return $ok
}

verdict pads_west_north_end [signals_at_end west high] "sample pads at the north end of the west side"
set clock_y [pad_position west u_pad_smp_clk]
set antenna1 [pad_position west u_pad_smp_ant1_*]
set antenna2 [pad_position west u_pad_smp_ant2_*]
set between [expr {([tcl::mathfunc::min {*}$antenna1] > $clock_y && [tcl::mathfunc::max {*}$antenna2] < $clock_y) ||
                   ([tcl::mathfunc::min {*}$antenna2] > $clock_y && [tcl::mathfunc::max {*}$antenna1] < $clock_y)}]
verdict pads_west_clock $between "smp_clk between antenna 1 and antenna 2"

verdict pads_north_west_end [signals_at_end north low] "antenna pads at the west end of the north side"

set clock_x [pad_position south u_pad_clk]
verdict pads_south_clock [expr {$clock_x > [edge CS1 x1] && $clock_x < [lindex $keepout 0]}] \
  [format "clk at x %.1f, gap from %.1f to %.1f" $clock_x [edge CS1 x1] [lindex $keepout 0]]

set facing {}
foreach pad [dict get $pad_sides east] {
  lassign $pad position name master
  if {$position + 40.0 > [lindex $keepout 1] && $position - 40.0 < [lindex $keepout 3] && $master ni $::supply_masters} {
    lappend facing $name
  }
}
verdict pads_east_keepout [expr {[llength $facing] == 0}] "signal pads in front of the keep-out: $facing"

set ring_cells [dict create sg13g2_Corner 0 bondpad_70x70 0 filler 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_Filler* $master]} {
    dict incr ring_cells filler
  } elseif {[dict exists $ring_cells $master]} {
    dict incr ring_cells $master
  }
}
verdict pad_ring_cells [expr {[dict get $ring_cells sg13g2_Corner] == 4 && [dict get $ring_cells bondpad_70x70] == 64 && [dict get $ring_cells filler] > 0}] \
  "$ring_cells"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set metal5 [$tech findLayer Metal5]
verdict signal_layers [expr {[$top_signal getRoutingLevel] <= [$metal5 getRoutingLevel]}] \
  "signals routed on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high_guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > [$metal5 getRoutingLevel]} {
      incr high_guides
    }
  }
}
verdict signal_guides [expr {$high_guides == 0}] "$high_guides route guides above Metal5"

if {$::failures > 0} {
  puts "floorplan check: $::failures failures"
  exit 1
}
puts "floorplan check: all passed"
