set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set strip_height [expr {round(4 * 3.78 * $dbu)}]

proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 40 "scan: $inst_name is missing"
  }
  return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK BRANCHES
# A flop behind a clock mux is on its own branch in test mode. Flops on an inverted branch clock take the falling edge.
set ::scan_branch_nets [dict create \
  spi [pin_net u_core/u_spi_clock_mux/u_cell X] \
  smp [pin_net u_core/u_smp_clock_mux/u_cell X]]

proc branch_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted 0
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set inverted 1
  }
  dict for {branch branch_net} $::scan_branch_nets {
    if {$net eq $branch_net} {
      return [list $branch $inverted]
    }
  }
  if {$inverted} {
    utl::error FLW 41 "scan: [$flop getName] takes the falling edge outside a mux branch"
  }
  return [list root 0]
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lassign [branch_of $inst] branch inverted
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $branch $inverted]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set top [[$block getCoreArea] yMax]

# SCAN PORTS
# The pads are matched to the columns from west to east.
proc pads_west_to_east {pattern} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend pads [list $inst [[$inst getBBox] xMin]]
    }
  }
  return [lmap pad [lsort -integer -index 1 $pads] {lindex $pad 0}]
}
set scan_in_pads [pads_west_to_east u_pad_scan_in_*]
set scan_out_pads [pads_west_to_east u_pad_scan_out_*]
set scan_enable [pin_net u_pad_scan_en p2c]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A lockup latch is open while its branch clock is low, so the next flop takes the bit half a cycle late.
# Its nets must not share a name with an instance, or a netlist written from the database cannot be read back.
proc add_lockup {index from_net branch_net place} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::scan_lockup_master "scan_lockup_$index"]
  set tie [odb::dbInst_create $block $::scan_tie_high "scan_lockup_tie_$index"]
  set tie_net [odb::dbNet_create $block "scan_lockup_high_$index"]
  set out_net [odb::dbNet_create $block "scan_lockup_q_$index"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $from_net
  [$latch findITerm GATE_N] connect $branch_net
  [$latch findITerm Q] connect $out_net
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  return $out_net
}
set ::scan_lockup_master $lockup_master
set ::scan_tie_high $tie_high

# COLUMNS
# Each chain takes a column of equal count and walks it from north to south, so it ends near the south scan pads.
set columns {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend columns [lrange $flops $first $last]
}

# Each mux branch goes whole into the column that holds most of it, and that column hands back as many root flops
# from its edge. Two branches in one chain would make a scan path between smp_clk and spi_sck, which no mode bounds.
set taken {}
foreach branch {smp spi} {
  set counts {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set count 0
    foreach flop [lindex $columns $chain] {
      if {[lindex $flop 3] eq $branch} {
        incr count
      }
    }
    lappend counts [list $chain $count]
  }
  foreach entry [lsort -integer -decreasing -index 1 $counts] {
    if {[lindex $entry 0] ni $taken} {
      set home [lindex $entry 0]
      break
    }
  }
  lappend taken $home

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain == $home} continue
    set kept {}
    set moved {}
    foreach flop [lindex $columns $chain] {
      if {[lindex $flop 3] eq $branch} {
        lappend moved $flop
      } else {
        lappend kept $flop
      }
    }
    if {[llength $moved] == 0} continue
    set home_flops [lsort -integer -index 1 [lindex $columns $home]]
    if {$chain > $home} {
      set home_flops [lreverse $home_flops]
    }
    set given {}
    set remaining {}
    foreach flop $home_flops {
      if {[llength $given] < [llength $moved] && [lindex $flop 3] eq "root"} {
        lappend given $flop
      } else {
        lappend remaining $flop
      }
    }
    lset columns $chain [concat $kept $given]
    lset columns $home [concat $remaining $moved]
    utl::info FLW 44 "scan: $branch branch gathered in chain $home, [llength $moved] flops traded with chain $chain"
  }
}

# STITCH
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {

  # North to south in strips, alternating direction
  set walk {}
  foreach flop [lindex $columns $chain] {
    lassign $flop inst x y branch inverted
    if {$inverted} {
      set branch falling
    }
    set strip [expr {($top - $y) / $strip_height}]
    set key [expr {$strip % 2 ? -$x : $x}]
    lappend walk [list $inst $strip $key $branch]
  }
  set walk [lsort -integer -index 2 $walk]
  set walk [lsort -integer -index 1 $walk]

  # Mux branches go first, each closed by a lockup latch, falling-edge flops ahead of all
  set groups [dict create falling {} spi {} smp {} root {}]
  foreach step $walk {
    dict lappend groups [lindex $step 3] [lindex $step 0]
  }
  set root [dict get $groups root]

  # A chain must not end on a synchronizer's first stage
  set end_index [expr {[llength $root] - 1}]
  while {[string match */meta* [[lindex $root $end_index] getName]]} {
    incr end_index -1
  }
  set root [concat [lreplace $root $end_index $end_index] [list [lindex $root $end_index]]]

  set net [[lindex $scan_in_pads $chain] findITerm p2c]
  set net [$net getNet]
  set spi_open [expr {[llength [dict get $groups falling]] + [llength [dict get $groups spi]] > 0}]
  set sequence [concat [dict get $groups falling] [dict get $groups spi]]
  if {$spi_open} {
    lappend sequence lockup:spi
  }
  if {[llength [dict get $groups smp]] > 0} {
    lappend sequence {*}[dict get $groups smp] lockup:smp
  }
  lappend sequence {*}$root

  set previous NULL
  foreach item $sequence {
    if {[string match lockup:* $item]} {
      set branch [lindex [split $item :] 1]
      set net [add_lockup $lockups $net [dict get $::scan_branch_nets $branch] [$previous getLocation]]
      incr lockups
      continue
    }
    [$item findITerm SCD] connect $net
    [$item findITerm SCE] connect $scan_enable
    set net [q_net $item]
    set previous $item
  }

  # The scan output pad was tied low until now
  set pad_pin [[lindex $scan_out_pads $chain] findITerm c2p]
  set old_net [$pad_pin getNet]
  $pad_pin disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  $pad_pin connect $net

  utl::info FLW 42 [format "scan: chain %d from %s to %s, %d flops (%d falling, %d spi, %d smp), ends on %s" \
    $chain [[lindex $scan_in_pads $chain] getName] [[lindex $scan_out_pads $chain] getName] \
    [llength [lindex $columns $chain]] [llength [dict get $groups falling]] [llength [dict get $groups spi]] \
    [llength [dict get $groups smp]] [$previous getName]]
}
utl::info FLW 43 "scan: $lockups lockup latches"

global_connect
