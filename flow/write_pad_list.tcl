read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set functions {
  clk "core clock, 102.4 MHz"
  rst_n "chip reset, active low"
  test_mode "test mode select"
  scan_en "scan shift enable"
  scan_in "scan chain input"
  scan_out "scan chain output"
  smp_clk "forwarded sample clock, 8.192 MHz"
  smp_ant1_i "antenna 1 in-phase sample"
  smp_ant1_q "antenna 1 quadrature sample"
  smp_ant2_i "antenna 2 in-phase sample"
  smp_ant2_q "antenna 2 quadrature sample"
  smp_ant3_i "antenna 3 in-phase sample"
  smp_ant3_q "antenna 3 quadrature sample"
  smp_ant4_i "antenna 4 in-phase sample"
  smp_ant4_q "antenna 4 quadrature sample"
  spi_sck "SPI clock"
  spi_cs_n "SPI chip select, active low"
  spi_mosi "SPI data in"
  spi_miso "SPI data out"
  irq "interrupt"
  pps "pulse per second"
  epoch_stb "epoch strobe"
  vdd "core supply, 1.2 V"
  vss "core ground"
  iovdd "IO supply, 3.3 V"
  iovss "IO ground"
}

# BOND PADS
# place_bondpad names each bond pad after its IO cell.
set bond_centres [dict create]
foreach inst [$block getInsts] {
  if {![string match bondpad* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict set bond_centres [$inst getName] [list \
    [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

# PADS BY SIDE
set sides [dict create west {} north {} east {} south {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMax] <= [$core xMin]} {
    dict lappend sides west [list $y $inst $master]
  } elseif {[$box xMin] >= [$core xMax]} {
    dict lappend sides east [list $y $inst $master]
  } elseif {[$box yMax] <= [$core yMin]} {
    dict lappend sides south [list $x $inst $master]
  } else {
    dict lappend sides north [list $x $inst $master]
  }
}

proc pad_signal {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "pad"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [string tolower [$bterm getIoType]]]
    }
  }
  return {}
}

# TABLE
set rows {}
set order 0
# The ring is numbered counter-clockwise from the north end of the west side.
foreach side {west south east north} {
  set pads [lsort -real -index 0 [dict get $sides $side]]
  if {$side in {west north}} {
    set pads [lreverse $pads]
  }
  foreach pad $pads {
    lassign $pad position inst master
    incr order
    set signal [pad_signal $inst]
    if {[llength $signal]} {
      lassign $signal port direction
      regexp {^([a-z0-9_]+?)(\[\d+\])?$} $port -> base bit
      set function "[dict get $functions $base] ($direction)"
      set port "``$port``"
    } else {
      regexp {^u_pad_([a-z]+)_} [$inst getName] -> supply
      set port [string toupper $supply]
      set function [dict get $functions $supply]
    }
    set bond IO_BOND_[$inst getName]
    if {![dict exists $bond_centres $bond]} {
      utl::error FLW 72 "no bond pad $bond for [$inst getName]"
    }
    lassign [dict get $bond_centres $bond] bond_x bond_y
    lappend rows [list $order $side [format %.0f $position] $bond_x $bond_y $port $master $function]
  }
}

set widths {5 5 8 8 8 0 0 0}
foreach row $rows {
  foreach column {5 6 7} {
    lset widths $column [expr {max([lindex $widths $column], [string length [lindex $row $column]])}]
  }
}
set titles {Pad Side "At um" "Bond x" "Bond y" Signal Cell Function}
foreach column {0 1 2 3 4 5 6 7} {
  lset widths $column [expr {max([lindex $widths $column], [string length [lindex $titles $column]])}]
}
set rule [join [lmap width $widths {string repeat = $width}] " "]

set channel [open $::env(PAD_LIST) w]
puts $channel "Durazno-BB pads"
puts $channel "==============="
puts $channel ""
puts $channel "Durazno-BB has 64 pads, 16 on each side: 36 signal pads, 8 VDD, 8 VSS, 6 IOVDD and 6 IOVSS. The"
puts $channel "pads are numbered counter-clockwise from the north end of the west side, and each position is the"
puts $channel "pad centre along its side in die coordinates. Every pad stands behind a 70 um bond pad, and supply"
puts $channel "pads stand between the signal groups, so that no more than three signal pads stand together."
puts $channel ""
puts $channel "The bond pad columns give the centre of each 70 um bond pad in die coordinates (um, origin at the"
puts $channel "die's lower-left corner), for the package drawing. The die is [format %.0f [expr {[[$block getDieArea] dx] / double($dbu)}]] um square."
puts $channel ""
puts $channel "This list is generated from the final database by flow/write_pad_list.tcl (make pad-list)."
puts $channel ""
puts $channel $rule
set line {}
foreach title $titles width $widths {
  lappend line [format "%-${width}s" $title]
}
puts $channel [string trimright [join $line " "]]
puts $channel $rule
foreach row $rows {
  set line {}
  foreach value $row width $widths {
    lappend line [format "%-${width}s" $value]
  }
  puts $channel [string trimright [join $line " "]]
}
puts $channel $rule
close $channel
puts "wrote $::env(PAD_LIST) with [llength $rows] pads"
