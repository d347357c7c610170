# The report sources itself inside a catch, so that any error ends it with a TREE FAIL line and a non-zero exit.
if {![info exists ::tree_report_running]} {
  set ::tree_report_running 1
  if {[catch {source [info script]} message]} {
    puts "TREE FAIL [lindex [split $message \n] 0]"
    exit 1
  }
  return
}

# The typical corner is loaded beside the flow's own for the power figures.
if {[info exists ::env(TYP_LIB_FILES)] && "typ" ni $::env(CORNERS)} {
  set ::env(CORNERS) "$::env(CORNERS) typ"
}
source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] clock_latency.tcl]

proc fail {message} {
  puts "TREE FAIL $message"
  exit 1
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# TYPICAL WIRES
# flow/layer_rc.tcl sets the slow and fast corners only, with the fit scaled by 1.12 and 0.88. The mean of the
# two is the unscaled fit, which the typical corner takes.
set typical [sta::find_scene typ]
if {$typical ne "NULL"} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set resistance [expr {([est::layer_resistance $layer $slow] + [est::layer_resistance $layer $fast]) / 2}]
    set capacitance [expr {([est::layer_capacitance $layer $slow] + [est::layer_capacitance $layer $fast]) / 2}]
    if {$resistance > 0.0 || $capacitance > 0.0} {
      est::set_layer_rc_cmd $layer $typical $resistance $capacitance
    }
  }
  set micron [sta::distance_ui_sta 1.0]
  foreach kind {signal clk} {
    set resistance [est::wire_${kind}_resistance $slow]
    set capacitance [expr {([est::wire_${kind}_capacitance $slow] + [est::wire_${kind}_capacitance $fast]) / 2}]
    set_wire_rc -corner typ -[string map {clk clock} $kind] \
      -resistance [sta::resistance_sta_ui [expr {$resistance * $micron}]] \
      -capacitance [sta::capacitance_sta_ui [expr {$capacitance * $micron}]]
  }
  if {![info exists ::env(SPEF_FILE)] || $::env(SPEF_FILE) eq ""} {
    if {[grt::have_routes]} {
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }
}

# Arrivals need the propagated clock, whatever CLOCK_TREE_BUILT says.
set_propagated_clock [get_clocks clk]
sta::find_timing

# TREE WALK
# From the clk port through the pad, buffers, inverters and clock gates. Every other clock pin ends the walk: a
# register, a bank, or a clock mux that selects another clock in functional mode.
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no clk port or net"
}
set register_pins [dict create]
# Banks are sequential cells to OpenSTA; they are counted apart.
foreach pin [all_registers -clock_pins] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {[[[$db_pin getInst] getMaster] getType] eq "BLOCK"} continue
  dict set register_pins $db_pin $pin
}

set tree_nets {}
set tree_cells {}
set registers {}
set banks {}
set gates {}
set other_sinks {}
# Pending entries are {net depth branch driver}. The branch is the nearest gate above, or clk.
set pending [list [list [$port getNet] 0 clk ""]]
set visited [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net depth branch driver
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  lappend tree_nets [list $net $depth $branch $driver]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    set outputs [lmap output [$inst getITerms] {
      expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? [$output getNet] : [continue]}
    }]
    if {[string match COVER* [$master getType]]} {
      continue
    } elseif {[$master isPad]} {
      foreach output $outputs {
        lappend pending [list $output $depth $branch $inst]
      }
    } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master_name]} {
      lappend tree_cells [list $inst [expr {$depth + 1}] $branch]
      foreach output $outputs {
        lappend pending [list $output [expr {$depth + 1}] $branch $inst]
      }
    } elseif {[regexp {^sg13g2_s?lgcp_} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates [list $inst [expr {$depth + 1}] $branch]
      foreach output $outputs {
        lappend pending [list $output [expr {$depth + 1}] $name $inst]
      }
    } elseif {[$master getType] eq "BLOCK"} {
      lappend banks [list $iterm $depth $branch]
    } elseif {[dict exists $register_pins $iterm]} {
      lappend registers [list $iterm $depth $branch]
    } else {
      lappend other_sinks [list $iterm $depth $branch]
    }
  }
}
set buffer_count [llength $tree_cells]
if {$buffer_count == 0} {
  fail "no clk tree: no buffer or inverter between the clk pad and its [llength $registers] registers"
}
if {[llength $registers] == 0} {
  fail "no register on the clk tree"
}

# Sinks below each net, to give every tree cell a part of the tree
set net_by_name [dict create]
foreach item $tree_nets {
  dict set net_by_name [[lindex $item 0] getName] $item
}
set below [dict create]
foreach item [lreverse $tree_nets] {
  lassign $item net depth branch driver
  set counts [dict create registers 0 banks 0 gates 0 other 0]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master_name] || [[$inst getMaster] isPad]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $below [[$output getNet] getName]]} {
          dict for {kind count} [dict get $below [[$output getNet] getName]] {
            dict incr counts $kind $count
          }
        }
      }
    } elseif {[regexp {^sg13g2_s?lgcp_} $master_name]} {
      dict incr counts gates
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
      dict incr counts banks
    } elseif {[dict exists $register_pins $iterm]} {
      dict incr counts registers
    } else {
      dict incr counts other
    }
  }
  dict set below [$net getName] $counts
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Parts: the trunk feeds registers and the bank group, the bank tree only banks, gates and muxes, the register
# tree only free registers, and a gated branch everything under its gate. Dummy loads drive nothing.
set part [dict create]
foreach item $tree_cells {
  lassign $item inst depth branch
  if {[output_net $inst] eq "NULL"} {
    dict set part [$inst getName] dummy
    continue
  }
  set counts [dict get $below [[output_net $inst] getName]]
  if {$branch ne "clk"} {
    set kind "gated"
  } elseif {[dict get $counts registers] > 0 && [dict get $counts banks] + [dict get $counts gates] + [dict get $counts other] > 0} {
    set kind trunk
  } elseif {[dict get $counts registers] > 0} {
    set kind free
  } else {
    set kind bank
  }
  dict set part [$inst getName] $kind
}

# TABLE
# TREE_TABLE names a file that gets every cell of the tree and every sink: kind, depth, branch and part.
if {[info exists ::env(TREE_TABLE)] && $::env(TREE_TABLE) ne ""} {
  set stream [open $::env(TREE_TABLE) w]
  puts $stream "instance\tkind\tmaster\tdepth\tbranch\tpart"
  foreach {kind items} [list buffer $tree_cells gate $gates register $registers bank $banks other $other_sinks] {
    foreach item $items {
      lassign $item object depth branch
      set inst [expr {$kind in {buffer gate} ? $object : [$object getInst]}]
      set branch_name [expr {$branch eq "clk" ? "free" : [string map {\\ {}} $branch]}]
      set part_name [expr {[dict exists $part [$inst getName]] ? [dict get $part [$inst getName]] : "-"}]
      puts $stream [join [list [string map {\\ {}} [$inst getName]] $kind [[$inst getMaster] getName] $depth \
        $branch_name $part_name] \t]
    }
  }
  close $stream
}

# STAGES
# Depth counts the buffers, inverters and gates from the pad to the pin.
proc depth_range {items} {
  set depths [lmap item $items {lindex $item 1}]
  return "[tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths]"
}
puts "TREE sinks registers [llength $registers], banks [llength $banks], gates [llength $gates],\
 other [llength $other_sinks] ([lsort -unique [lmap item $other_sinks {[[[lindex $item 0] getInst] getMaster] getName}]])"
puts "TREE depth registers [depth_range $registers], banks [depth_range $banks]"
set branch_names [lsort -unique [lmap item $registers {lindex $item 2}]]
foreach branch_name $branch_names {
  set members [lmap item $registers {expr {[lindex $item 2] eq $branch_name ? $item : [continue]}}]
  puts "TREE depth branch [expr {$branch_name eq "clk" ? "free" : $branch_name}] [depth_range $members]"
}
foreach item $gates {
  lassign $item inst depth branch
  puts "TREE gate [$inst getName] depth $depth on [[[$inst findITerm CLK] getNet] getName] under [expr {$branch eq "clk" ? "clk" : $branch}]"
}

# CELLS
# A chained buffer drives exactly one load, and that load is another buffer or inverter.
set chain [dict create]
foreach item $tree_cells {
  set inst [lindex $item 0]
  if {[output_net $inst] eq "NULL"} continue
  set loads [lmap iterm [[output_net $inst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|inv)_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    dict set chain [$inst getName] 1
  }
}
foreach kind {all trunk bank free gated dummy} {
  set sizes [dict create]
  set chained 0
  foreach item $tree_cells {
    set inst [lindex $item 0]
    if {$kind ne "all" && [dict get $part [$inst getName]] ne $kind} continue
    dict incr sizes [string map {sg13g2_ {}} [[$inst getMaster] getName]]
    if {[dict exists $chain [$inst getName]]} {
      incr chained
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $sizes]]
  set listing [lmap size [lsort -dictionary [dict keys $sizes]] {format "%s %d" $size [dict get $sizes $size]}]
  puts "TREE cells $kind $total ([join $listing {, }]), chained $chained"
}

# WIRE
# Span is the half perimeter of a net's pins. The wire capacitance below stands for the routed length.
proc span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set total_span 0.0
set leaf_nets {}
set feed_nets {}
dict for {name item} $net_by_name {
  lassign $item net depth branch driver
  if {$driver eq ""} continue
  set net_span [span $net]
  dict set net_span_of $name $net_span
  set total_span [expr {$total_span + $net_span}]
  set direct 0
  set feeds_leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $register_pins $iterm]} {
      incr direct
    } elseif {[dict exists $part [$inst getName]]} {
      set output [output_net $inst]
      if {$output eq "NULL"} continue
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [dict exists $register_pins $load]} {
          set feeds_leaf 1
          break
        }
      }
    }
  }
  if {$direct > 0} {
    lappend leaf_nets [list $name $net_span $depth [$driver getName]]
  }
  if {$feeds_leaf} {
    lappend feed_nets [list $name $net_span $depth [$driver getName]]
  }
}
set fanouts [lmap item [dict values $net_by_name] {
  llength [lmap iterm [[lindex $item 0] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}]
set crowded [llength [lmap fanout $fanouts {expr {$fanout > 8 ? 1 : [continue]}}]]
puts "TREE fanout largest [tcl::mathfunc::max {*}$fanouts], nets over 8: $crowded"
foreach item [dict values $net_by_name] fanout $fanouts {
  if {$fanout > 8} {
    set driver [lindex $item 3]
    puts "TREE fanout over 8: [[lindex $item 0] getName], $fanout loads, driver\
      [expr {$driver eq "" ? "clk port" : [[$driver getMaster] getName]}]"
  }
}
puts [format "TREE wire %d nets, span %.0f um" [expr {[dict size $net_by_name] - 1}] $total_span]

foreach {label nets} [list leaf $leaf_nets "into leaf buffers" $feed_nets] {
  set sorted [lsort -real -decreasing -index 1 $nets]
  set over [llength [lmap item $sorted {expr {[lindex $item 1] > 200 ? 1 : [continue]}}]]
  set total [tcl::mathop::+ 0.0 {*}[lmap item $sorted {lindex $item 1}]]
  puts [format "TREE span %s nets %d, mean %.0f um, largest %.0f um, over 200 um %d" $label [llength $sorted] \
    [expr {$total / max(1, [llength $sorted])}] [lindex $sorted 0 1] $over]
  foreach item [lrange $sorted 0 4] {
    lassign $item name net_span depth driver_name
    puts [format "TREE span %s %.0f um, depth %d, driver %s" $label $net_span $depth $driver_name]
  }
}

# Buffers of each level, with the chained ones and the longest input span
set level_cells [dict create]
foreach item $tree_cells {
  lassign $item inst depth
  if {[dict get $part [$inst getName]] ne "dummy"} {
    dict lappend level_cells $depth $inst
  }
}
foreach depth [lsort -integer [dict keys $level_cells]] {
  set sizes [dict create]
  set chained 0
  set largest 0.0
  foreach inst [dict get $level_cells $depth] {
    dict incr sizes [string map {sg13g2_ {}} [[$inst getMaster] getName]]
    if {[dict exists $chain [$inst getName]]} {
      incr chained
    }
    set input_span [dict get $net_span_of [[[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet] getName]]
    set largest [expr {max($largest, $input_span)}]
  }
  set listing [lmap size [lsort -dictionary [dict keys $sizes]] {format "%s %d" $size [dict get $sizes $size]}]
  puts [format "TREE level %d cells %d (%s), chained %d, largest input span %.0f um" $depth \
    [llength [dict get $level_cells $depth]] [join $listing {, }] $chained $largest]
}

# INSERTION
# Slow corner, midway between the early and late arrival of the rising edge at each pin.
proc insertion {label pins} {
  set arrivals {}
  foreach pin $pins {
    set latency [clock_latency $pin slow]
    if {$latency == 0.0} {
      fail "insertion: no clk arrival at [get_full_name $pin]"
    }
    lappend arrivals $latency
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "TREE insertion %s sinks %d, min %.3f, mean %.3f, max %.3f, spread %.3f ns" $label [llength $arrivals] \
    [expr {$earliest * 1e9}] [expr {$mean * 1e9}] [expr {$latest * 1e9}] [expr {($latest - $earliest) * 1e9}]]
}
foreach branch_name $branch_names {
  set pins [lmap item $registers {expr {[lindex $item 2] eq $branch_name ? [dict get $register_pins [lindex $item 0]] : [continue]}}]
  insertion [expr {$branch_name eq "clk" ? "free" : $branch_name}] $pins
}
insertion "all registers" [lmap item $registers {dict get $register_pins [lindex $item 0]}]
if {[llength $banks] > 0} {
  insertion banks [lmap item $banks {
    get_pins [[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName]
  }]
}
if {[llength $gates] > 0} {
  insertion "gate clock pins" [lmap item $gates {get_pins [[lindex $item 0] getName]/CLK}]
}

# SLEW
# The largest transition at a register clock pin, for each corner loaded
foreach corner {slow typ} {
  set scene [sta::find_scene $corner]
  if {$scene eq "NULL"} continue
  set largest 0.0
  foreach item $registers {
    set vertex [lindex [[dict get $register_pins [lindex $item 0]] vertices] 0]
    foreach transition {rise fall} {
      set slew [$vertex slew_scenes_string $transition $scene max 0 4]
      if {![string is double -strict $slew]} {
        fail "slew: unreadable figure '$slew' at $corner"
      }
      set largest [expr {max($largest, $slew)}]
    }
  }
  puts [format "TREE slew register clock pins %s largest %.3f ns" $corner $largest]
}

# SLACK
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {$scene eq "NULL"} {
    fail "slack: no $corner corner loaded"
  }
  puts [format "TREE slack %s setup %.3f ns, hold %.3f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}

# POWER
# Default activity: every clock net toggles at its clock, so a gated branch counts as always enabled.
if {$typical ne "NULL"} {
  set power_scene $typical
  set power_corner typ
} else {
  set power_scene [sta::find_scene slow]
  set power_corner "slow (no typical view loaded)"
}
set design [sta::design_power $power_scene]
set clock_group [lindex $design 15]
set sequential_group [lindex $design 7]
if {![string is double -strict $clock_group] || $clock_group <= 0.0} {
  fail "power: no clock group power at $power_corner"
}
puts [format "TREE power corner %s, design %.2f mW, clock group %.2f mW, sequential group %.2f mW" $power_corner \
  [expr {[lindex $design 3] * 1e3}] [expr {$clock_group * 1e3}] [expr {$sequential_group * 1e3}]]

proc instance_total {inst scene} {
  set cell [get_cells -quiet [$inst getName]]
  if {[llength $cell] == 0} {
    fail "power: no timing instance [$inst getName]"
  }
  return [lindex [sta::instance_power $cell $scene] 3]
}
set by_size [dict create]
set by_part [dict create]
set chain_power 0.0
foreach item $tree_cells {
  set inst [lindex $item 0]
  set watts [instance_total $inst $power_scene]
  set size [string map {sg13g2_ {}} [[$inst getMaster] getName]]
  set kind [dict get $part [$inst getName]]
  dict set by_size $size [expr {([dict exists $by_size $size] ? [dict get $by_size $size] : 0.0) + $watts}]
  dict set by_part $kind [expr {([dict exists $by_part $kind] ? [dict get $by_part $kind] : 0.0) + $watts}]
  if {[dict exists $chain [$inst getName]]} {
    set chain_power [expr {$chain_power + $watts}]
  }
}
set buffer_power [tcl::mathop::+ 0.0 {*}[dict values $by_size]]
set listing [lmap size [lsort -dictionary [dict keys $by_size]] {format "%s %.2f" $size [expr {[dict get $by_size $size] * 1e3}]}]
puts [format "TREE power buffers %.2f mW (%s), chained %.2f mW" [expr {$buffer_power * 1e3}] [join $listing {, }] \
  [expr {$chain_power * 1e3}]]
set listing [lmap kind [lsort [dict keys $by_part]] {format "%s %.2f" $kind [expr {[dict get $by_part $kind] * 1e3}]}]
puts [format "TREE power buffers by part (%s) mW" [join $listing {, }]]
set gate_power 0.0
foreach item $gates {
  set gate_power [expr {$gate_power + [instance_total [lindex $item 0] $power_scene]}]
}
set pad_power 0.0
foreach item $tree_nets {
  set driver [lindex $item 3]
  if {$driver ne "" && [[$driver getMaster] isPad]} {
    set pad_power [expr {$pad_power + [instance_total $driver $power_scene]}]
  }
}
puts [format "TREE power gates %.2f mW, clock pad %.2f mW" [expr {$gate_power * 1e3}] [expr {$pad_power * 1e3}]]

# Load capacitance of the tree nets: wire and pins by kind. Switching power follows it.
set wire_cap 0.0
set pin_cap 0.0
foreach item $tree_nets {
  lassign $item net depth branch driver
  if {$driver eq ""} continue
  set timing_net [get_nets -quiet [$net getName]]
  if {[llength $timing_net] == 0} {
    fail "capacitance: no timing net [$net getName]"
  }
  set wire_cap [expr {$wire_cap + [$timing_net wire_capacitance $power_scene max]}]
  set pin_cap [expr {$pin_cap + [$timing_net pin_capacitance $power_scene max]}]
}
puts [format "TREE capacitance wire %.1f pF, pins %.1f pF" [expr {$wire_cap * 1e12}] [expr {$pin_cap * 1e12}]]

# The leaf buffers' switching power, shared out by capacitance, gives what the register clock pins load.
set register_load 0.0
set register_cap 0.0
foreach item $leaf_nets {
  lassign $item name net_span depth driver_name
  set timing_net [get_nets -quiet $name]
  set net_cap [$timing_net capacitance $power_scene max]
  set cap 0.0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $register_pins $iterm]} {
      set cap [expr {$cap + [[[dict get $register_pins $iterm] liberty_port] capacitance $power_scene max]}]
    }
  }
  if {$driver_name ne "" && [llength [get_cells -quiet $driver_name]] > 0} {
    set switching [lindex [sta::instance_power [get_cells $driver_name] $power_scene] 1]
    set register_load [expr {$register_load + $switching * $cap / $net_cap}]
  }
  set register_cap [expr {$register_cap + $cap}]
}
puts [format "TREE power register clock pin load %.2f mW (%.1f pF), in the leaf buffers' switching power" \
  [expr {$register_load * 1e3}] [expr {$register_cap * 1e12}]]

# WORKLOAD ESTIMATE
# GATE_ACTIVITY names the summary of tests/power/activity.sh for the same RTL, whose gate table gives for each
# clock gate the fraction of clk edges that pass it on the workload. The estimate covers what follows clk: the
# tree's buffers and gates and the clk registers. A cell behind a gate has its default-activity power scaled by the
# fraction of its nearest gate, and a free one keeps it. Logic, banks, pads and the registers of the other clocks
# are left out, since their default activity says nothing about the workload.
if {[info exists ::env(GATE_ACTIVITY)] && $::env(GATE_ACTIVITY) ne ""} {
  set stream [open $::env(GATE_ACTIVITY)]
  set passed [dict create]
  set in_table 0
  foreach line [split [read $stream] \n] {
    if {!$in_table} {
      set in_table [string match "clock gates:*" $line]
      continue
    }
    if {[regexp {^\s+(\S+)\s+\S+\s+([0-9.]+)\s+([0-9.]+)\s+\d+\s+\d+$} $line -> path open fraction]} {
      dict set passed $path $fraction
    } elseif {[string trim $line] eq ""} {
      break
    } elseif {![regexp {^before the edge|^and own|^\s+gate\s+input} $line]} {
      fail "estimate: unread line in the gate table: $line"
    }
  }
  close $stream
  if {[dict size $passed] == 0} {
    fail "estimate: no gate table in $::env(GATE_ACTIVITY)"
  }
  # The simulation names a gate by its wrapper instance.
  set fraction_of [dict create clk 1.0]
  foreach item $gates {
    set path [string map {\\ {} / .} [[lindex $item 0] getName]]
    regsub {\.u_cell$} $path {} path
    if {![dict exists $passed $path]} {
      fail "estimate: gate [[lindex $item 0] getName] is not in the activity table"
    }
    dict set fraction_of [[lindex $item 0] getName] [dict get $passed $path]
  }
  if {[llength $gates] != [dict size $passed]} {
    fail "estimate: [llength $gates] gates in the database, [dict size $passed] in the activity table"
  }
  # Registers load a new value in about 1% of the cycles of the workload, so their data is held still here and
  # their power is what the clock draws. At the default input activity it came out at twice the sign-off figure.
  set_power_activity -input -activity 0.0 -duty 0.5
  set sums [dict create buffers 0.0 gates 0.0 registers 0.0]
  foreach {class items} [list buffers $tree_cells gates $gates registers $registers] {
    foreach item $items {
      lassign $item object depth branch
      set inst [expr {$class eq "registers" ? [$object getInst] : $object}]
      set watts [instance_total $inst $power_scene]
      dict set sums $class [expr {[dict get $sums $class] + $watts * [dict get $fraction_of $branch]}]
    }
  }
  set total [tcl::mathop::+ 0.0 {*}[dict values $sums]]
  puts [format "TREE estimate workload clk network and registers %.2f mW (tree buffers %.2f, gates %.2f,\
    registers %.2f) at %s, %d gates from %s" [expr {$total * 1e3}] [expr {[dict get $sums buffers] * 1e3}] \
    [expr {[dict get $sums gates] * 1e3}] [expr {[dict get $sums registers] * 1e3}] $power_corner [llength $gates] \
    $::env(GATE_ACTIVITY)]
}

puts "TREE done"
