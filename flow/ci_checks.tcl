set ::failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts [format "PASS %-24s %s" $name $detail]
  } else {
    puts [format "FAIL %-24s %s" $name $detail]
    incr ::failures
  }
}

# LOAD
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_DB)
source $::env(LAYER_PARASITICS_FILE)

# NAMES IN THE SDC
# Every object query of the SDC must find something. The queries are wrapped while the file is read.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sdc_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set sdc_file [file join [file dirname [info script]] durazno_chip_$::env(CHECK_MODE).sdc]
read_sdc $sdc_file
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  rename ::sdc_$command ::$command
}
verdict sdc_names [expr {[llength $::unmatched] == 0}] "[file tail $sdc_file]: [llength $::unmatched] queries match nothing $::unmatched"

# ENDPOINTS
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -no_output_delay \
  -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
verdict constrained [expr {$findings eq ""}] [lindex [split $findings "\n"] 0]
puts "INFO timing $::env(CHECK_MODE): wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"

# MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  verdict macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$inst getPlacementStatus]"
  verdict macro_orient [expr {[$inst getOrient] in {R0 MX}}] "$name [$inst getOrient]"
  verdict macro_in_core [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] $name
  lassign [$inst getOrigin] x y
  verdict macro_on_grid [expr {$x % $grid == 0 && $y % $grid == 0}] "$name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
verdict macro_count [expr {[llength $macros] == 9}] "[llength $macros] banks"
set collisions {}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMax] > [$box_b xMin] && [$box_b xMax] > [$box_a xMin] && [$box_a yMax] > [$box_b yMin] && [$box_b yMax] > [$box_a yMin]} {
      lappend collisions "[$a getName]/[$b getName]"
    }
  }
}
verdict macro_overlap [expr {[llength $collisions] == 0}] "overlapping: $collisions"

# SUPPLIES
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $open_pins] == 0}] "[llength $open_pins] supply pins unconnected [lrange $open_pins 0 4]"
# Cells are not legalized after global placement, so their rails cannot touch the followpins yet. There the grid
# check is held to the rings, straps, banks and pads only. Cell rails count once the database is legalized.
set legalized [expr {![info exists ::env(CHECK_CELLS)] || $::env(CHECK_CELLS)}]
foreach net_name {VDD VSS} {
  set report [file join $::env(REPORTS_DIR) grid_$net_name.rpt]
  file delete $report
  catch {check_power_grid -net $net_name -error_file $report}
  set faults 0
  if {[file exists $report]} {
    set text [read [set channel [open $report]]]
    close $channel
    foreach {all type source layer} [regexp -all -inline {violation type: ([^\n]+)\n\s+srcs: ([^\n]+)\n\s+bbox = [^\n]+ on Layer ([^\n]*)} $text] {
      if {$legalized} {
        incr faults
      } elseif {$type eq "Unconnected instance"} {
        set inst [$block findInst [string range $source 5 end]]
        if {$inst ne "NULL" && [[$inst getMaster] getType] ne "CORE"} {
          incr faults
        }
      } elseif {$layer ne "Metal1"} {
        incr faults
      }
    }
  }
  verdict grid_$net_name [expr {$faults == 0}] "$faults unconnected shapes or instances, see [file tail $report]"
}

if {$::failures > 0} {
  puts "ci checks $::env(CHECK_MODE): $::failures failures"
} else {
  puts "ci checks $::env(CHECK_MODE): all passed"
}
