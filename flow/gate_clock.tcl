# GATED BRANCH ADVANCE
# The tree builder hangs each clock gate on a leaf of the tree and builds a tree under it, so the registers behind
# a gate see clk later than the free ones. Each gate moves up its own branch, through buffers only, to the stage
# that brings the mean of its registers closest to the mean of the free registers. The register gates hang on the
# free clock beside the unit gates, so every gate is on level 1. Gates are still taken level by level, since a move
# would shift every gate below it.
# A stage takes a gate only while it has fewer than seven loads. The Liberty fanout limit of the tree is 8, and the
# last place on each stage is kept for the bank clock step that follows.
source [file join [file dirname [info script]] clock_latency.tcl]
set ::block [ord::get_db_block]
set ::gate_fanout_limit 7

proc is_gate {inst} {
  return [string match *slgcp* [[$inst getMaster] getName]]
}

proc is_tree_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# The nearest clock gate above a net, or "" for the free branch. Answers are kept per net.
proc gate_above {net} {
  set walked {}
  set answer ""
  while {1} {
    if {[info exists ::gate_above_cache($net)]} {
      set answer $::gate_above_cache($net)
      break
    }
    lappend walked $net
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      set answer $inst
      break
    }
    if {![is_tree_buffer $inst]} break
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
    if {$net eq "NULL"} break
  }
  foreach net $walked {
    set ::gate_above_cache($net) $answer
  }
  return $answer
}

proc gate_level {gate} {
  set level 1
  set above [gate_above [[$gate findITerm CLK] getNet]]
  while {$above ne ""} {
    incr level
    set above [gate_above [[$above findITerm CLK] getNet]]
  }
  return $level
}

# Mean slow-corner clk arrival over one register of every leaf net under a net, through buffers, and through
# nested gates when THROUGH_GATES is set.
proc leaf_mean {net through_gates} {
  set sum 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    set sampled 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst] || ($through_gates && [is_gate $inst])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {!$sampled && [[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] getType] ne "BLOCK" \
                  && ![is_gate $inst]} {
        set pin [get_pins -quiet [$inst getName]/CLK]
        if {[llength $pin] == 0} continue
        set latency [clock_latency $pin slow]
        if {$latency == 0.0} continue
        set sum [expr {$sum + $latency}]
        incr count
        set sampled 1
      }
    }
  }
  return [list $sum $count]
}

# FREE REGISTERS
set free_sum 0.0
set free_count 0
set seen_nets [dict create]
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || [is_gate $inst]} continue
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} continue
  set net [$clock_iterm getNet]
  if {$net eq "NULL" || [dict exists $seen_nets [$net getName]]} continue
  dict set seen_nets [$net getName] 1
  if {[gate_above $net] ne ""} continue
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {[llength $pin] == 0} continue
  # Registers of the other clocks have no clk arrival.
  set latency [clock_latency $pin slow]
  if {$latency == 0.0} continue
  set free_sum [expr {$free_sum + $latency}]
  incr free_count
}
if {$free_count == 0} {
  error "gate clock: no free register found"
}
set free_mean [expr {$free_sum / $free_count}]

# GATES BY LEVEL
set levels [dict create]
foreach inst [$::block getInsts] {
  if {![is_gate $inst]} continue
  if {[[$inst findITerm GCLK] getNet] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
  dict lappend levels [gate_level $inst] $inst
}

set moved 0
set kept 0
foreach level [lsort -integer [dict keys $levels]] {
  foreach inst [dict get $levels $level] {
    set name [$inst getName]
    set clock_iterm [$inst findITerm CLK]
    set gated_net [[$inst findITerm GCLK] getNet]
    # The registers right behind the gate count first; a gate with none of its own takes those of its nested gates.
    lassign [leaf_mean $gated_net 0] sum count
    if {$count == 0} {
      lassign [leaf_mean $gated_net 1] sum count
    }
    if {$count == 0} continue
    set gated_mean [expr {$sum / $count}]
    set before [clock_latency [get_pins $name/CLK] slow]
    set target [expr {$before - ($gated_mean - $free_mean)}]
    set best_net [gate_branch_stage [get_pins $name/CLK] $target]
    if {$best_net ne [$clock_iterm getNet]} {
      $clock_iterm disconnect
      $clock_iterm connect $best_net
      incr moved
    } else {
      incr kept
    }
    utl::info FLW 51 [format "gate clock %s, level %d: free registers %.3f ns, gated registers %.3f ns,\
      gate %.3f ns before, on %s" $name $level [expr {$free_mean * 1e9}] [expr {$gated_mean * 1e9}] \
      [expr {$before * 1e9}] [$best_net getName]]
  }
  # One estimate per level: the next level reads the arrivals that this one left.
  estimate_parasitics -placement
}
utl::info FLW 52 [format "gate clock: %d gates moved up their branch, %d kept, free registers %.3f ns over %d leaf nets" \
  $moved $kept [expr {$free_mean * 1e9}] $free_count]
