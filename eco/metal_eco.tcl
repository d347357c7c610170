source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RELEASE_DB)
set block [ord::get_db_block]

source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] .. flow route_layers.tcl]

# Between the two incremental calls, global routing is redone only for the nets whose pins or wires change.
global_route -start_incremental

# SPARE MAP
set map_file [open $::env(SPARE_MAP)]
set map_lines [split [read $map_file] "\n"]
close $map_file

set touched [dict create]
set made 0
set connected 0
foreach line $map_lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  # The database keeps bus brackets escaped.
  lassign [regexp -all -inline {\S+} [string map {[ \\[ ] \\]} $line]] cell pin net_name
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    utl::error FLW 80 "spare map names cell $cell, which the release database lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 81 "cell $cell ([[$inst getMaster] getName]) has no pin $pin"
  }
  # Spares and their tie nets are dont_touch, so that no repair of release 1.1 used them.
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch 0
    dict set touched [$old_net getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    incr made
  }
  $iterm connect $net
  dict set touched $net_name 1
  incr connected
  puts "METAL ECO $cell/$pin: [expr {$old_net eq "NULL" ? "unconnected" : [$old_net getName]}] -> $net_name"
}
puts "METAL ECO pins connected: $connected, nets made: $made, nets touched: [dict size $touched]"

# A touched net must keep one driver and a load, which also catches a misspelt net in the map. A tie cell left
# without loads would drop out of the netlist, which counts as a removed cell.
dict for {name unused} $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads + [llength [$net getBTerms]] == 0} {
    utl::error FLW 83 "net $name has $drivers drivers and $loads loads after the patch"
  }
}

# An unrouted copy serves a quick equivalence check ahead of routing.
if {[info exists ::env(PATCH_DB)] && $::env(PATCH_DB) ne ""} {
  write_db $::env(PATCH_DB)
  puts "METAL ECO patched, unrouted database: $::env(PATCH_DB)"
  exit
}

# ROUTING
# Only the touched nets lose their wires. Detailed routing may still move neighbouring wires, which stay on the
# metal and via layers.
set touched_file [open $::env(ECO_DIR)/touched_nets.txt w]
dict for {name unused} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $touched_file $name
}
close $touched_file
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/metal_eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Layer jumps only. A diode is a new cell, so a violation that jumps can't mend stops the ECO.
set violations [check_antennas]
for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
  puts "METAL ECO antenna round $round: $violations nets"
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antennas_$round.log]
}
puts "METAL ECO antenna violations left: $violations"

write_db $::env(ECO_DB)

if {$violations > 0} {
  utl::error FLW 82 "metal ECO not clean: $violations antenna nets"
}
puts "METAL ECO done: [dict size $touched] nets routed again, antenna violations 0"
