# One mode and one corner a session, on the database and the parasitics of a sign-off run.
lassign [split $::env(BOARD_SESSION) _] board_mode board_corner
set flow_dir [file dirname [info script]]
set run_dir [file normalize $::env(SIGNOFF_RUN)]
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $board_corner]

set ::env(CORNERS) $board_corner
set database [file join $run_dir layout final.odb]
set spef [file join $run_dir parasitics $corner_name.spef]
foreach file [list $database $spef] {
  if {![file exists $file]} {
    utl::error FLW 71 "$file is missing"
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
read_sdc [file join $flow_dir durazno_chip_$board_mode.sdc]
set_propagated_clock [all_clocks]

# PARASITICS
# The extraction writes flat names that contain slashes, so it divides hierarchy with a bar. Read with the slash
# divider, every net through a clock buffer named after its clock would go unannotated.
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# BOARD LOAD
set_load 10.0 [all_outputs]

set out [open $::env(BOARD_TIMING_OUT) w]
puts $out [join {session database spef} \t]
puts $out [join [list "$board_mode $corner_name" $database $spef] \t]
puts $out ""
puts $out [join {port direction clock edge check value endpoint} \t]

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# For a path from an input port the first point's arrival is the launching edge plus the input delay.
proc start_arrival {path_end} {
  set first [lindex [get_property $path_end points] 0]
  return [get_property $first arrival]
}

# The path objects give no edge times, so the launching and capturing edges are read from the timer's report of the
# same path.
proc edge_times {args} {
  sta::redirect_string_begin
  report_checks {*}$args -group_path_count 1 -endpoint_path_count 1 -format full -digits 4
  set report [sta::redirect_string_end]
  set edges [regexp -all -inline -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $report]
  return [list [lindex $edges 1] [lindex $edges 3]]
}

proc worst {args} {
  set path_ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    return {}
  }
  set path_end [lindex $path_ends 0]
  set figures [list [get_property $path_end slack] [start_arrival $path_end] \
    [get_full_name [get_property $path_end endpoint]] [ns [$path_end data_arrival_time]]]
  lassign [edge_times {*}$args] launch capture
  return [linsert [lappend figures $launch] 2 $capture]
}

proc row {port direction clock edge check value endpoint} {
  puts $::out [join [list $port $direction $clock $edge $check [format %.3f $value] $endpoint] \t]
}

# INPUTS
# The chip needs the data at the pin from setup before the capturing edge at the clock pin until hold after it.
# Latest allowed arrival is the start point's arrival plus the setup slack, earliest allowed change the start
# point's arrival less the hold slack.
foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
  if {[get_clocks -quiet $port] ne ""} continue
  foreach clock [lmap object [all_clocks] {get_full_name $object}] {
    foreach edge {rise fall} {
      set max [worst -from [get_ports $port] -${edge}_to [get_clocks $clock] -path_delay max]
      if {[llength $max] && [lindex $max 2] ne ""} {
        lassign $max slack start capture endpoint arrival
        row $port in $clock $edge setup [expr {$capture - ($start + $slack)}] $endpoint
      }
      set min [worst -from [get_ports $port] -${edge}_to [get_clocks $clock] -path_delay min]
      if {[llength $min] && [lindex $min 2] ne ""} {
        lassign $min slack start capture endpoint arrival
        row $port in $clock $edge hold [expr {($start - $slack) - $capture}] $endpoint
      }
    }
  }
}

# OUTPUTS
# Clock to output at the pin into the board load, from the launching edge at the clock pin.
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
  foreach {delay check} {max latest min earliest} {
    set path [worst -to [get_ports $port] -path_delay $delay]
    if {![llength $path] || [lindex $path 5] eq ""} continue
    lassign $path slack start capture endpoint arrival launch
    set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1] 0]
    set clock [get_full_name [get_property $path_end startpoint_clock]]
    set period [get_property [get_clocks $clock] period]
    set edge [expr {abs(fmod($launch, $period)) < 1e-3 ? "rise" : "fall"}]
    row $port out $clock $edge $check [expr {$arrival - $launch}] [get_full_name [get_property $path_end startpoint]]
    row $port out $clock $edge "slack_$delay" $slack $endpoint
  }
}

# ASYNCHRONOUS INPUTS
# Pin to the end of the worst path, a reset synchronizer or the first flop of a synchronizer.
foreach port {rst_n pps} {
  set path [worst -from [get_ports $port] -path_delay max]
  if {![llength $path]} continue
  lassign $path slack start capture endpoint arrival
  row $port in none none "path_max" [expr {$arrival - $start}] $endpoint
}

# CLOCK PINS
# The worst slack of the paths between the two edges of each clock.
foreach clock [lmap object [all_clocks] {get_full_name $object}] {
  set period [get_property [get_clocks $clock] period]
  row $clock in $clock rise period $period ""
  foreach {from to} {rise fall fall rise} {
    set path [worst -${from}_from [get_clocks $clock] -${to}_to [get_clocks $clock] -path_delay max]
    if {[llength $path]} {
      lassign $path slack start capture endpoint arrival
      row $clock in $clock $from "half_cycle_${from}_${to}" $slack $endpoint
    }
  }
}

close $out
puts "BOARD $board_mode $corner_name written to $::env(BOARD_TIMING_OUT)"
