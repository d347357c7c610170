set views $::env(VIEWS_DIR)
set corners {slow_1p08V_125C 1.12 1.08 125 typ_1p20V_25C 1 1.2 25 fast_1p32V_m40C 0.88 1.32 -40}
set supplies {VDD {POWER 8} VSS {GROUND 8} IOVDD {POWER 6} IOVSS {GROUND 6}}
set ::failures 0

proc verdict {name ok detail} {
  puts [format "%s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Runs a reading command, and returns its warnings and errors with the error itself last
proc complaints {command} {
  set output ""
  set failed [catch {tee -quiet -variable output $command} message]
  set found [lsearch -all -inline -regexp [split $output \n] {WARNING|ERROR}]
  if {$failed} {
    lappend found [lindex [split $message \n] 0]
  }
  return $found
}

proc same_set {first second} {
  expr {[lsort -unique $first] eq [lsort -unique $second]}
}

proc first_of {items} {
  return [lrange [lsort $items] 0 4]
}

proc missing {items from} {
  lmap item $items {
    if {$item in $from} {
      continue
    }
    set item
  }
}

# PLATFORM
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}

# NETLIST
set problems [complaints [list read_verilog $views/durazno_chip.v]]
if {![llength $problems]} {
  set problems [complaints {link_design durazno_chip}]
}
# The bond pads are bare metal and have no timing view.
set problems [lsearch -all -inline -not -regexp $problems {ORD-2011\] LEF master bondpad_70x70 }]
verdict netlist_read [expr {![llength $problems]}] "durazno_chip.v [first_of $problems]"
set netlist_ports [lmap port [get_ports *] {get_full_name $port}]
set block [ord::get_db_block]

# The Verilog reader keeps the slashes of escaped names escaped. They are made plain, as in the database that the
# SPEF was extracted from, since the parasitics reader finds one form only.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}
verdict netlist_cells [expr {[llength [$block getInsts]] > 0}] "[llength [$block getInsts]] instances"

# The netlist with supplies is not linked, since one session holds one design. Its header gives the ports.
set pg_ports {}
set pg_file [open $views/durazno_chip.pg.v]
while {[gets $pg_file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+);} $line -> dir range high low name]} {
    if {$range eq ""} {
      lappend pg_ports $name
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend pg_ports "$name\[$bit\]"
      }
    }
  } elseif {[regexp {^\s*(wire|sg13g2_)} $line]} {
    break
  }
}
set supply_connections [llength [regexp -all -inline {\.VDD\(VDD\)} [read $pg_file]]]
close $pg_file
verdict netlist_supply_ports [same_set $pg_ports [concat $netlist_ports [dict keys $supplies]]] \
  "durazno_chip.pg.v has [llength $pg_ports] ports"
verdict netlist_supply_nets [expr {$supply_connections > 0}] "$supply_connections cell pins on VDD"

# ABSTRACT
set problems [complaints [list read_lef $views/durazno_chip.lef]]
verdict lef_read [expr {![llength $problems]}] "durazno_chip.lef [first_of $problems]"
set master [[ord::get_db] findMaster durazno_chip]
if {$master eq "NULL"} {
  verdict lef_macro 0 "no macro durazno_chip"
  set lef_pins {}
} else {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  verdict lef_macro [expr {[$master getType] eq "BLOCK"}] "class [$master getType], size $width by $height um"
  set die [lindex $::env(DIE_AREA) 2]
  verdict lef_size [expr {$width == $die && $height == $die}] "die $die um"

  # Bond pads are the 70 um squares on TopMetal2. Every pin must have at least one.
  set lef_pins {}
  set signal_pins {}
  set bond_pads 0
  set bare_pins {}
  set wrong_use {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend lef_pins $name
    set pads 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2" &&
            [$box getDX] == 70 * $dbu && [$box getDY] == 70 * $dbu} {
          incr pads
        }
      }
    }
    incr bond_pads $pads
    if {[dict exists $supplies $name]} {
      lassign [dict get $supplies $name] use count
    } else {
      set use SIGNAL
      set count 1
      lappend signal_pins $name
    }
    if {$pads != $count} {
      lappend bare_pins "$name:$pads"
    }
    if {[$mterm getSigType] ne $use} {
      lappend wrong_use "$name:[$mterm getSigType]"
    }
  }
  verdict lef_pins [expr {[llength $lef_pins] == 40}] \
    "[llength $lef_pins] pins, [llength $signal_pins] of them signal"
  verdict lef_bond_pads [expr {$bond_pads == 64 && ![llength $bare_pins]}] \
    "$bond_pads bond pads, wrong count on [first_of $bare_pins]"
  verdict lef_supply_use [expr {![llength $wrong_use]}] "wrong use on [first_of $wrong_use]"
  set obstructions [llength [$master getObstructions]]
  verdict lef_obstructions [expr {$obstructions > 0}] "$obstructions shapes"
  verdict netlist_lef_ports [same_set $netlist_ports $signal_pins] \
    "[llength $netlist_ports] ports, only in netlist [first_of [missing $netlist_ports $signal_pins]],\
 only in LEF [first_of [missing $signal_pins $netlist_ports]]"
  verdict netlist_supply_lef_pins [same_set $pg_ports $lef_pins] "[llength $pg_ports] ports, [llength $lef_pins] pins"
}

# TIMING MODELS
# Each model must name its own operating point, and its slowest arc must order the corners, slow above fast.
set largest {}
foreach {corner factor volts degrees} $corners {
  set file $views/durazno_chip_$corner.lib
  set problems [complaints [list read_liberty $file]]
  verdict liberty_read_$corner [expr {![llength $problems]}] "[file tail $file] [first_of $problems]"
  set cell [get_lib_cells -quiet durazno_chip_$corner/durazno_chip]
  if {$cell eq ""} {
    verdict liberty_cell_$corner 0 "no cell durazno_chip in library durazno_chip_$corner"
    lappend largest 0
    continue
  }
  set model_pins {}
  foreach pin [get_lib_pins -quiet durazno_chip_$corner/durazno_chip/*] {
    if {![$pin is_bus]} {
      lappend model_pins [get_name $pin]
    }
  }
  verdict liberty_pins_$corner [same_set $model_pins $lef_pins] "[llength $model_pins] pins"

  set text [read [set handle [open $file]]]
  close $handle
  set nominal_volts none
  set nominal_degrees none
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> nominal_volts
  regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> nominal_degrees
  verdict liberty_corner_$corner [expr {$nominal_volts == $volts && $nominal_degrees == $degrees}] \
    "$nominal_volts V, $nominal_degrees C"
  set delays {}
  set in_delay 0
  foreach line [split $text \n] {
    if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
      set in_delay 1
    } elseif {$in_delay && [regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
      lappend delays {*}[split $values ,]
      set in_delay 0
    }
  }
  set worst [expr {[llength $delays] ? [tcl::mathfunc::max {*}$delays] : 0}]
  verdict liberty_arcs_$corner [expr {[llength $delays] > 0}] "[llength $delays] delay entries, largest $worst ns"
  lappend largest $worst
}
lassign $largest slow typical fast
verdict liberty_corner_order [expr {$slow > $typical && $typical > $fast && $fast > 0}] \
  "largest delay slow $slow, typical $typical, fast $fast ns"

# PARASITICS
# Every file is read as a parasitics set of its own, so that one file cannot hide a fault of another. Drivers
# without parasitics may only be the input ports, the output pads' bond pad pins, the clock tree's dummy loads and
# the spare cells' open outputs, none of which has a routed net.
foreach {corner factor volts degrees} $corners {
  set file $views/durazno_chip_$corner.spef
  set header [exec head -n 20 $file]
  set units [expr {[regexp {\*C_UNIT\s+(\S+)\s+PF} $header -> unit] ? $unit : "none"}]
  verdict spef_header_$corner [expr {[regexp {\*DESIGN "durazno_chip"} $header] && $units == $factor}] \
    "capacitance unit $units pF"
  sta::set_path_divider |
  set problems [complaints [list read_spef -name $corner $file]]
  sta::set_path_divider /
  verdict spef_read_$corner [expr {![llength $problems]}] "[file tail $file] [first_of $problems]"
  set annotation ""
  tee -quiet -variable annotation [list report_parasitic_annotation -name $corner -report_unannotated]
  set unannotated [lsearch -all -inline -regexp [split $annotation \n] {^\s+\S+\s*$}]
  set unexpected [lsearch -all -inline -not -regexp $unannotated {^\s*([^/]+|clkload\d+/[XY]|spare_\d+_[a-z]+/[QXY]|\S+/pad)\s*$}]
  set nets [exec grep -c {^\*D_NET } $file]
  verdict spef_nets_$corner [expr {$nets > 0 && [llength $unannotated] > 0 && ![llength $unexpected]}] \
    "$nets nets, [llength $unannotated] drivers without parasitics, unexpected [first_of $unexpected]"
}

# CONSTRAINTS
# The views must stand alone, so neither file may read another file or the environment.
foreach {mode period} {func 9.765625 shift 40.0} {
  set file $views/durazno_chip_$mode.sdc
  set text [read [set handle [open $file]]]
  close $handle
  verdict sdc_alone_$mode [expr {![regexp -line {^\s*(source|include|read_sdc)\s|env\(|getenv} $text]}] [file tail $file]
  set problems [complaints [list read_sdc $file]]
  verdict sdc_read_$mode [expr {![llength $problems]}] "[file tail $file] [first_of $problems]"
  set clock [get_clocks -quiet clk]
  set clock_period [expr {$clock eq "" ? "none" : [get_property $clock period]}]
  verdict sdc_clock_$mode [expr {$clock_period == $period}] "clk period $clock_period ns"
}

puts "views readback: [expr {$::failures ? "$::failures failed" : "all passed"}]"
