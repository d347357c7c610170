# Trace of the clk tree on the routed database, func mode at the slow corner: where the late registers of each
# branch lose their time. The session first runs the clock report (flow/clock_report.tcl), whose arrivals and
# branch roots it reuses, and stops with it if the report fails. It prints, for each branch, the arrivals in
# 0.1 ns bins and the latest leaf buffers with the stages above them, and the tree stages that take longest.
source [file join [file dirname [info script]] clock_report.tcl]

proc um {dbu} {
  return [format %.0f [expr {double($dbu) / $::fp(dbu)}]]
}

# The output pin and the input net of a tree cell. A buffer or inverter has one input; a clock gate or mux is
# followed through its clock-net input.
proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
proc tree_input_net {inst} {
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {$found eq "" || [$net getSigType] eq "CLOCK"} {
      set found $net
    }
  }
  return $found
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc output_arrival {inst} {
  set iterm [tree_output $inst]
  if {$iterm eq ""} {
    return ""
  }
  set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
  set measured [pin_arrival $pin rise]
  return [expr {$measured eq "" ? "" : [lindex $measured 1]}]
}
# The half perimeter of the box around the cells on a net
proc span_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    return none
  }
  return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
    [tcl::mathfunc::min {*}$ys]}]]
}
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# One stage: the cell, its place, its distance from the cell that drives it, the span (half perimeter of its
# cells) and load count of the net between them, its output arrival and the time from the driver's output to its own.
proc stage {inst} {
  lassign [$inst getLocation] x y
  set net [tree_input_net $inst]
  set arrival [output_arrival $inst]
  set text [format "cell=%s master=%s at=%s,%s" [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
    [um $x] [um $y]]
  if {$net eq ""} {
    return "$text input=none"
  }
  set driver [net_driver $net]
  append text " input_net_span_um=[span_um $net] input_loads=[load_count $net]"
  if {$driver ne ""} {
    lassign [$driver getLocation] dx dy
    append text " from_driver_um=[um [expr {abs($x - $dx) + abs($y - $dy)}]]"
    set driver_arrival [output_arrival $driver]
    if {$arrival ne "" && $driver_arrival ne ""} {
      append text " stage_ns=[ns [expr {$arrival - $driver_arrival}]]"
    }
  }
  if {$arrival ne ""} {
    append text " arrival=[ns $arrival]"
  }
  return $text
}

set traced 0
foreach item $clock_members(clk) {
  lassign $item pin seconds
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  set net [$iterm getNet]
  set root [string map {\\ {}} [branch_root $net]]
  lappend trace_members($root) [list $pin $seconds]
  set leaf [net_driver $net]
  if {$leaf ne ""} {
    dict lappend leaf_members($root) [$leaf getName] $seconds
  }
}
foreach root [lsort [array names trace_members]] {
  array unset bins
  foreach item $trace_members($root) {
    incr bins([expr {int([lindex $item 1] * 1e10)}])
  }
  puts "TRACE branch=$root registers=[llength $trace_members($root)] by_0.1ns=[join [lmap bin [lsort -integer \
    [array names bins]] {format %.1f:%d [expr {$bin / 10.0}] $bins($bin)}] { }]"
  # The latest leaf buffers of the branch and the stages above each, up to the branch root
  set leaves {}
  dict for {leaf_name times} $leaf_members($root) {
    lappend leaves [list $leaf_name [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  foreach leaf [lrange [lsort -real -decreasing -index 1 $leaves] 0 2] {
    lassign $leaf leaf_name leaf_latest leaf_registers
    puts "TRACE branch=$root leaf=[string map {\\ {}} $leaf_name] registers=$leaf_registers latest=[ns $leaf_latest]"
    set inst [$block findInst $leaf_name]
    for {set level 0} {$level < 30 && $inst ne ""} {incr level} {
      puts "  STAGE [stage $inst]"
      if {[string map {\\ {}} [$inst getName]] eq $root} break
      set net [tree_input_net $inst]
      set inst [expr {$net eq "" ? "" : [net_driver $net]}]
    }
    incr traced
  }
}

# The slowest stages among the tree buffers of every clock
set stages {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [tree_input_net $inst]
  if {$net eq ""} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set arrival [output_arrival $inst]
  set driver_arrival [output_arrival $driver]
  if {$arrival eq "" || $driver_arrival eq ""} continue
  lappend stages [list $inst [expr {$arrival - $driver_arrival}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $stages] 0 14] {
  puts "SLOWSTAGE [stage [lindex $item 0]]"
}
# The make target passes on the summary line alone, so it is printed only when something was traced.
if {$traced == 0 || [llength $stages] == 0} {
  puts "clock trace: nothing traced ([llength $stages] tree stages timed, $traced leaves)"
  exit 1
}
puts "clock trace: [llength $stages] tree stages timed, $traced leaves traced"
