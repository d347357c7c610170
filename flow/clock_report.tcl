# One mode and one corner a session. With both corners loaded the arrivals of a clock can mix them.
lassign [split $::env(CLOCK_SESSION) _] check_mode check_corner
set flow_dir [file dirname [info script]]
set ::env(CORNERS) $check_corner
set ::env(FLOW_SDC) [file join $flow_dir durazno_chip_$check_mode.sdc]
set ::env(PLACED_DB) $::env(ROUTED_DB)
set ::env(CLOCK_TREE_BUILT) 1
source [file join $flow_dir timing_session.tcl]
source [file join $flow_dir setup.tcl]
set block $::fp(block)
set session "$check_mode $check_corner"
set ::failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts [format "PASS %-24s %s" $name $detail]
  } else {
    puts [format "FAIL %-24s %s" $name $detail]
    incr ::failures
  }
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Figures of a list of {pin seconds}
proc spread {arrivals} {
  set sorted [lsort -real -index 1 $arrivals]
  set sum 0.0
  foreach item $sorted {
    set sum [expr {$sum + [lindex $item 1]}]
  }
  lassign [lindex $sorted 0] earliest_pin earliest
  lassign [lindex $sorted end] latest_pin latest
  return [format "sinks=%d insertion_min=%s insertion_max=%s insertion_mean=%s skew=%s earliest=%s latest=%s" \
    [llength $sorted] [ns $earliest] [ns $latest] [ns [expr {$sum / [llength $sorted]}]] [ns [expr {$latest - $earliest}]] \
    $earliest_pin $latest_pin]
}

# PARASITICS
# The final report leaves its SPEF beside the database. Without a SPEF at least as new as the database, the routed
# wires are extracted here with the same rules.
set spef [file rootname $::env(ROUTED_DB)].spef
if {[file exists $spef] && [file mtime $spef] >= [file mtime $::env(ROUTED_DB)]} {
  puts "PARASITICS $session read from $spef"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(CLOCK_WORK) [file rootname [file tail $::env(ROUTED_DB)]]_$::env(CLOCK_SESSION).spef]
  write_spef $spef
  puts "PARASITICS $session extracted by OpenRCX with [file tail $::env(RCX_RULES)] into $spef"
}
read_spef $spef

# UTILIZATION
# Cells are every standard cell but fill, decap and tap cells. Utilization is cells and banks over the core.
if {$session eq "func slow"} {
  set kinds {logic diode tie decap fill tap macro ring}
  foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[string match *decap* $name]} {
      set kind decap
    } elseif {[string match *fill* $name]} {
      set kind fill
    } elseif {[string match *tap* $name] || $type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set kind tap
    } elseif {$type eq "CORE_ANTENNACELL"} {
      set kind diode
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
      set kind tie
    } elseif {[string match CORE* $type]} {
      set kind logic
    } elseif {$type eq "BLOCK"} {
      set kind macro
    } else {
      set kind ring
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($::fp(dbu)) / $::fp(dbu)}]
  }
  foreach kind $kinds {
    puts [format "UTIL kind=%s cells=%d area_um2=%.0f" $kind $count($kind) $area($kind)]
  }
  set core_area [expr {$::fp(width) * $::fp(height)}]
  set cell_area [expr {$area(logic) + $area(diode) + $area(tie)}]
  puts [format "UTIL cells_um2=%.0f macros_um2=%.0f core_um2=%.0f utilization=%.1f%% with_decaps=%.1f%% cells_over_free_core=%.1f%%" \
    $cell_area $area(macro) $core_area [expr {100.0 * ($cell_area + $area(macro)) / $core_area}] \
    [expr {100.0 * ($cell_area + $area(decap) + $area(macro)) / $core_area}] \
    [expr {100.0 * $cell_area / ($core_area - $area(macro))}]]
}

# REGISTER ARRIVALS
# The arrival of each register's active edge, midway between early and late, as the port budgets count it.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set macros [::clock_arrival::macros]
set by_clock [::clock_arrival::latencies $macros]
set arrival [dict create]
set clock_of [dict create]
# Registers go by the edge of the clock they take, so that the falling-edge SPI output flop and the lockup latches
# are not compared with the rest. Flops are the registers with a CLK pin.
set clock_edge_of [dict create]
foreach clock $clocks {
  array unset by_edge
  set sinks($clock) 0
  if {[dict exists $by_clock $clock]} {
    dict for {pin corners} [dict get $by_clock $clock] {
      set name [get_full_name $pin]
      set vertex [lindex [$pin vertices] 0]
      set clock_edge rise
      foreach key [dict keys [::clock_arrival::edges $vertex [::clock_arrival::active_edge $vertex] max]] {
        if {[lindex $key 0] eq $clock} {
          set clock_edge [lindex $key 2]
        }
      }
      dict set arrival $name [dict get $corners $check_corner]
      dict set clock_of $name $clock
      dict set clock_edge_of $name $clock_edge
      lappend by_edge($clock_edge) [list $name [dict get $corners $check_corner]]
      if {[get_name [$pin port]] eq "CLK"} {
        incr sinks($clock)
      }
    }
  }
  if {[array size by_edge] == 0} {
    puts "CLOCK $clock mode=$check_mode corner=$check_corner group=registers sinks=0"
  }
  foreach clock_edge [lsort [array names by_edge]] {
    puts "CLOCK $clock mode=$check_mode corner=$check_corner group=registers edge=$clock_edge [spread $by_edge($clock_edge)]"
  }
}

# Register clock pins that no clock reaches, clock gates and banks aside
set register_count 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macros} continue
  if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} continue
  incr register_count
  if {![dict exists $arrival [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "REGISTERS mode=$check_mode corner=$check_corner clock_pins=$register_count unclocked=[llength $unclocked] [lrange $unclocked 0 4]"

# BRANCHES
# Each register goes with the first cell above it in the tree that is not a buffer: the clock pad for the free
# registers, a clock gate or a clock mux.
proc branch_root {net} {
  if {[info exists ::branch_root($net)]} {
    return $::branch_root($net)
  }
  set root port
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set root [$driver getName]
    if {[regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set root [branch_root [$input getNet]]
        }
      }
    }
  }
  set ::branch_root($net) $root
  return $root
}

foreach clock $clocks {
  if {![dict exists $by_clock $clock]} continue
  array unset members
  dict for {pin corners} [dict get $by_clock $clock] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    lappend members([branch_root [$iterm getNet]]) [list [get_full_name $pin] [dict get $corners $check_corner]]
  }
  foreach root [lsort [array names members]] {
    puts "BRANCH $clock mode=$check_mode corner=$check_corner root=[string map {\\ {}} $root] [spread $members($root)]"
  }
}

# BANK CLOCKS
# Each bank's clock pin against the mean of the registers that feed it.
set bank_arrivals {}
dict for {label inst} $::fp(banks) {
  set name [$inst getName]
  set found [::clock_arrival::at_vertex [lindex [[get_pins $name/A_CLK] vertices] 0] rise 1]
  set registers {}
  foreach register [get_fanin -to [get_pins $name/A_* -filter "direction == input"] -startpoints_only -only_cells -flat] {
    foreach pin [get_pins -quiet [get_full_name $register]/*] {
      if {[dict exists $arrival [get_full_name $pin]]} {
        lappend registers [dict get $arrival [get_full_name $pin]]
      }
    }
  }
  set bank_advance($label) ""
  set printed [string map {\\ {}} $name]
  if {![dict exists $found clk $check_corner] || [llength $registers] == 0} {
    puts "BANK $label $printed mode=$check_mode corner=$check_corner no clk arrival or no feeding register"
    continue
  }
  set bank [dict get $found clk $check_corner]
  lappend bank_arrivals [list $printed $bank]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set earliest [tcl::mathfunc::min {*}$registers]
  set bank_advance($label) [expr {$mean - $bank}]
  puts "BANK $label $printed mode=$check_mode corner=$check_corner arrival=[ns $bank] registers=[llength $registers]\
 register_mean=[ns $mean] register_min=[ns $earliest] advance=[ns $bank_advance($label)]\
 advance_to_earliest=[ns [expr {$earliest - $bank}]]"
}
if {[llength $bank_arrivals] > 0} {
  puts "CLOCK clk mode=$check_mode corner=$check_corner group=banks [spread $bank_arrivals]"
}

# PORT REGISTERS
# Registers on the paths of ports whose budgets count from the mean arrival. Reset and pps are bounded
# without clock latency and are left out. The offset is the largest distance from the mean of the registers that
# take the same edge of the clock.
set edge_times [dict create]
dict for {name clock} $clock_of {
  dict lappend edge_times "$clock [dict get $clock_edge_of $name]" [dict get $arrival $name]
}
set edge_mean [dict map {key times} $edge_times {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk smp_clk spi_sck rst_n pps test_mode scan_en}} continue
  lappend ports $port
}
set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
set port_cells [concat \
  [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
foreach clock $clocks {
  set port_arrivals($clock) {}
}
set seen {}
foreach cell $port_cells {
  set cell_name [get_full_name $cell]
  if {[dict exists $seen $cell_name]} continue
  dict set seen $cell_name 1
  foreach pin [get_pins -quiet $cell_name/*] {
    set name [get_full_name $pin]
    if {[dict exists $clock_of $name]} {
      lappend port_arrivals([dict get $clock_of $name]) [list $name [dict get $arrival $name]]
    }
  }
}
foreach clock $clocks {
  if {[llength $port_arrivals($clock)] == 0} continue
  set offset 0.0
  foreach item $port_arrivals($clock) {
    lassign $item name time
    set offset [expr {max($offset, abs($time - [dict get $edge_mean "$clock [dict get $clock_edge_of $name]"]))}]
  }
  puts "PORTREG $clock mode=$check_mode corner=$check_corner offset_max=[ns $offset] [spread $port_arrivals($clock)]"
}

# TIMED PATHS
# The timer's own skew over the timed paths of each clock, with the launch and capture pins. It counts clock gates
# and banks as sinks too, and adds the uncertainty. The difference is launch less capture latency, less the common
# path. The -clocks option of report_clock_skew is broken in this build, so every clock is reported at once and the
# report is split by clock here.
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 3
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set part(crpr) 0.0
    }
    regexp {([-\d.]+) source latency (\S+)} $line -> part(source) source
    regexp {([-\d.]+) target latency (\S+)} $line -> part(target) target
    regexp {([-\d.]+) CRPR} $line -> part(crpr)
    if {[regexp {([-\d.]+) \w+ skew} $line -> skew]} {
      puts [format "PATHSKEW %s mode=%s corner=%s check=%s difference=%.3f skew=%s from=%s to=%s" $clock $check_mode \
        $check_corner $check [expr {$part(source) + $part(target) + $part(crpr)}] $skew $source $target]
    }
  }
}

# BOUNDS
# Every register must have a clock, and in shift every register has clk.
set unclocked_max 0
# The sample and SPI branches hold 300 and 165 flops, as the scan chains count them.
set branch_sinks {smp_clk 300 spi_sck 165}
# A bank must see clk 0.8 ns before the mean of its registers at the slow corner, to cover the SRAM input hold
# of up to 1.05 ns.
set bank_advance_min 0.8e-9

verdict unclocked_registers [expr {[llength $unclocked] <= $unclocked_max}] \
  "$session: [llength $unclocked] of $register_count register clock pins without a clock"
if {$check_mode eq "func"} {
  dict for {clock expected} $branch_sinks {
    verdict sinks_$clock [expr {$sinks($clock) == $expected}] "$session: $sinks($clock) flops, $expected expected"
  }
}
if {$check_mode eq "func" && $check_corner eq "slow"} {
  dict for {label inst} $::fp(banks) {
    if {$bank_advance($label) eq ""} {
      verdict bank_advance_$label 0 "$session: no clk arrival at the bank or no register feeding it"
      continue
    }
    verdict bank_advance_$label [expr {$bank_advance($label) >= $bank_advance_min}] \
      "$session: [ns $bank_advance($label)] ns ahead of its registers, at least [ns $bank_advance_min]"
  }
}

if {$::failures > 0} {
  puts "clock report $session: $::failures failed"
  exit 1
}
puts "clock report $session: all passed"
