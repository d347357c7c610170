# A net named like an instance makes the written netlist unreadable, so such a net takes a suffix.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename "${name}_net"
      puts "ECO renamed net $name"
    }
  }
}

source [file join [file dirname [info script]] via_resistance.tcl]

# Sign-off extracts with the flow's rules and scales the capacitance by 1.12 at the slow corner and 0.88 at the
# fast one. The repair sees the same figures, from one extraction written three times.
proc write_corner_spefs {spef_dir} {
  file mkdir $spef_dir
  set nominal $spef_dir/nominal.spef
  restore_via_resistance
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT .*/*C_UNIT $factor PF/" $nominal > $spef_dir/$corner.spef
  }
}

proc read_corner_spefs {spef_dir} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
}

# Later rounds add cells to a database that already holds some
proc unused_name {prefix} {
  set index 0
  while {[[ord::get_db_block] findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

# A buffer beside an instance pin, driving the loads that ARGS name
proc buffer_beside {cell prefix iterm args} {
  lassign [$iterm getAvgXY] found x y
  set name [unused_name $prefix]
  insert_buffer -buffer_cell $cell {*}$args -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
}

# Register clock pins over a slew bound, each with its slew. The banks have limits of their own.
proc clock_pins_over_slew {bound} {
  set found {}
  foreach clock_pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
    if {[[$inst getMaster] isBlock]} continue
    set slew [get_property $clock_pin slew_max]
    if {$slew > $bound} {
      lappend found [list $clock_pin $slew]
    }
  }
  return $found
}

proc report_state {label} {
  puts [format "ECO %s setup wns %.3f ns tns %.1f ns, %d endpoints, hold wns %.3f ns, %d endpoints" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
  puts [format "ECO %s slew %d, capacitance %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Pins over a slew or capacitance limit, leaving out the nets to the bond pads, which carry the board load
proc report_core_electrical {label} {
  set violators $::env(ECO_DIR)/electrical_$label.rpt
  report_check_types -max_slew -max_capacitance -violators > $violators
  set report [open $violators]
  set lines [split [read $report] "\n"]
  close $report
  set count 0
  foreach line $lines {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] == 0} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} continue
    incr count
  }
  puts "ECO $label core pins over slew or capacitance: $count"
}

# Only the plain fill cells go, since remove_fillers would take the decaps too. They must be gone before the
# incremental route starts (EST-0104).
proc remove_fill_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
    }
  }
}

proc route_with_antenna_repair {stem} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_route_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  puts "ECO antenna violations left: [check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]"
}

# The database with its fill, its SDC and its extraction for the next round
proc write_eco_database {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(ECO_DB)
  write_sdc -no_timestamp [file rootname $::env(ECO_DB)].sdc
  write_corner_spefs $::env(ECO_DIR)/after
  read_corner_spefs $::env(ECO_DIR)/after
}

# Detailed placement with the placed cells of FIXED held where they are
proc legalize_around {fixed} {
  set locked {}
  foreach inst $fixed {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}
