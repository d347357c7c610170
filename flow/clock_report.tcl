# One mode and one corner a session. With both corners loaded the arrivals of a clock can mix them.
lassign [split $::env(CLOCK_SESSION) _] check_mode check_corner
set flow_dir [file dirname [info script]]

# PARASITICS
# The session reads SPEF_FILE in place of estimating parasitics. A SPEF older than the database describes other wires.
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
if {$spef eq "" || ![file exists $spef] || [file mtime $spef] < [file mtime $::env(ROUTED_DB)]} {
  utl::error FLW 61 "SPEF_FILE '$spef' is missing or older than $::env(ROUTED_DB)"
}

set ::env(CORNERS) $check_corner
set ::env(FLOW_SDC) [file join $flow_dir durazno_chip_$check_mode.sdc]
set ::env(PLACED_DB) $::env(ROUTED_DB)
set ::env(CLOCK_TREE_BUILT) 1
source [file join $flow_dir timing_session.tcl]
source [file join $flow_dir setup.tcl]
set block $::fp(block)
set session "$check_mode $check_corner"
set ::failures 0
puts "PARASITICS $session read from $spef"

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
# Arrivals count from the clock edge at the port. Each is the midpoint of the earliest early and the latest late
# arrival of one transition at the pin, which is close to the arrival without derates because they are symmetric.
# The result is the source edge and the arrival, or nothing where early and late start from different edges. A path
# search from each clock pin takes about 0.15 s, over 20 minutes for the design, so the arrivals are read at the pins.
proc pin_arrival {pin transition} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
    if {$path eq "NULL"} {
      return {}
    }
    set source [$path start_path]
    lappend found [$source edge] [expr {[$path arrival] - [$source arrival]}]
  }
  lassign $found early_edge early late_edge late
  if {$early_edge ne $late_edge} {
    return {}
  }
  return [list [expr {$late_edge eq "^" ? "rise" : "fall"}] [expr {($early + $late) / 2}]]
}

# The transition that clocks a register, from the launch arc of its cell
proc active_transition {pin cell} {
  set master [get_property $cell ref_name]
  if {![info exists ::active_transition($master)]} {
    set ::active_transition($master) ""
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set ::active_transition($master) [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $::active_transition($master)
}

# The vertex accessors read arrivals without updating them, so the timing is brought up to date first.
sta::find_timing
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set bank_cells [lmap inst [dict values $::fp(banks)] {get_full_name [get_cells [$inst getName]]}]
foreach clock $clocks {
  set sinks($clock) 0
  set clock_members($clock) {}
}
set arrival [dict create]
set register_count 0
set unclocked {}
set spare_flops 0
# Registers go by the edge of the clock they take, so that the falling-edge SPI output flop and the lockup latches
# are not compared with the rest. Flops are the registers with a CLK pin. Banks have a section of their own.
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] in $bank_cells} continue
  # Spare flops sit in reset with their clock tied low
  if {[string match spare_* [get_full_name $cell]]} {
    incr spare_flops
    continue
  }
  incr register_count
  set name [get_full_name $pin]
  set pin_clocks [get_property $pin clocks]
  set measured {}
  if {[llength $pin_clocks] == 1} {
    set measured [pin_arrival $pin [active_transition $pin $cell]]
  }
  if {$measured eq ""} {
    lappend unclocked $name
    continue
  }
  set clock [get_name [lindex $pin_clocks 0]]
  lassign $measured clock_edge seconds
  dict set arrival $name $seconds
  lappend by_edge($clock,$clock_edge) [list $name $seconds]
  lappend clock_members($clock) [list $pin $seconds]
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    incr sinks($clock)
  }
}

foreach clock $clocks {
  set clock_edges [lsort [lmap key [array names by_edge $clock,*] {lindex [split $key ,] 1}]]
  if {[llength $clock_edges] == 0} {
    puts "CLOCK $clock mode=$check_mode corner=$check_corner group=registers sinks=0"
  }
  foreach clock_edge $clock_edges {
    puts "CLOCK $clock mode=$check_mode corner=$check_corner group=registers edge=$clock_edge\
 [spread $by_edge($clock,$clock_edge)]"
  }
}
puts "REGISTERS mode=$check_mode corner=$check_corner clock_pins=$register_count spare_flops=$spare_flops\
 unclocked=[llength $unclocked] [lrange $unclocked 0 4]"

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
  array unset members
  foreach item $clock_members($clock) {
    lassign $item pin seconds
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    lappend members([branch_root [$iterm getNet]]) [list [get_full_name $pin] $seconds]
  }
  foreach root [lsort [array names members]] {
    puts "BRANCH $clock mode=$check_mode corner=$check_corner root=[string map {\\ {}} $root] [spread $members($root)]"
  }
}

# BANK CLOCKS
# Each bank's clock pin against the registers that feed it, measured as the tree step measures it
source [file join $flow_dir bank_advance.tcl]
set bank_arrivals {}
dict for {label inst} $::fp(banks) {
  set printed [string map {\\ {}} [$inst getName]]
  set figures [bank_clock_figures $inst $check_corner]
  set bank_advance($label) ""
  if {$figures eq ""} {
    puts "BANK $label $printed mode=$check_mode corner=$check_corner no clk arrival or no feeding register"
    continue
  }
  set bank_advance($label) [dict get $figures advance]
  lappend bank_arrivals [list $printed [dict get $figures bank]]
  puts "BANK $label $printed mode=$check_mode corner=$check_corner arrival=[ns [dict get $figures bank]]\
 registers=[dict get $figures count] register_mean=[ns [dict get $figures mean]]\
 register_min=[ns [dict get $figures earliest]] advance=[ns $bank_advance($label)]\
 advance_to_mean=[ns [expr {[dict get $figures mean] - [dict get $figures bank]}]]\
 earliest=[string map {\\ {}} [dict get $figures earliest_pin]]"
}
if {[llength $bank_arrivals] > 0} {
  puts "CLOCK clk mode=$check_mode corner=$check_corner group=banks [spread $bank_arrivals]"
}

# TIMED PATHS
# The timer's own skew over the timed paths of each clock, with the launch and capture pins. It counts clock gates
# and banks as sinks too, and adds the uncertainty. The -clocks option of report_clock_skew is broken in this build,
# so every clock is reported at once and the report is split by clock here.
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 3
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set part(crpr) 0.000
    }
    regexp {([-\d.]+) source latency (\S+)} $line -> part(source) source
    regexp {([-\d.]+) target latency (\S+)} $line -> part(target) target
    regexp {([-\d.]+) CRPR} $line -> part(crpr)
    if {[regexp {([-\d.]+) \w+ skew} $line -> skew]} {
      puts "PATHSKEW $clock mode=$check_mode corner=$check_corner check=$check source_latency=$part(source)\
 target_latency=$part(target) crpr=$part(crpr) skew=$skew from=$source to=$target"
    }
  }
}

# BOUNDS
# Every register must have one clock, and in shift every register has clk.
set unclocked_max 0
# The sample and SPI branches hold 300 and 165 flops, as the scan chains count them.
set branch_sinks {smp_clk 300 spi_sck 165}

verdict unclocked_registers [expr {[llength $unclocked] <= $unclocked_max}] \
  "$session: [llength $unclocked] of $register_count register clock pins with no clock or more than one"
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
    verdict bank_advance_$label [expr {$bank_advance($label) >= $::bank_advance_min}] \
      "$session: [ns $bank_advance($label)] ns ahead of its earliest register, at least [ns $::bank_advance_min]"
  }
}

if {$::failures > 0} {
  puts "clock report $session: $::failures failed"
  exit 1
}
puts "clock report $session: all passed"
