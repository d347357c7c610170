# One corner a session. With both corners loaded the arrivals of a clock can mix them.
set flow_dir [file dirname [info script]]

# PARASITICS
# The session reads SPEF_FILE, the routed extraction scaled for the corner. A SPEF older than the database describes
# other wires.
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
if {$spef eq "" || ![file exists $spef] || [file mtime $spef] < [file mtime $::env(ROUTED_DB)]} {
  utl::error FLW 95 "SPEF_FILE '$spef' is missing or older than $::env(ROUTED_DB)"
}

set ::env(CORNERS) $::env(BANK_CORNER)
set ::env(FLOW_SDC) [file join $flow_dir durazno_chip_func.sdc]
set ::env(PLACED_DB) $::env(ROUTED_DB)
set ::env(CLOCK_TREE_BUILT) 1
source [file join $flow_dir timing_session.tcl]
source [file join $flow_dir setup.tcl]
set corner $::env(BANK_CORNER)
puts "PARASITICS func $corner read from $spef"
puts "BANK_SLACK_DB $::env(ROUTED_DB)"

# Routed length of a database net in um, along the centre lines of its wire segments
proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$previous ne {}} {
        lassign $previous previous_x previous_y
        set total [expr {$total + abs($x - $previous_x) + abs($y - $previous_y)}]
      }
      set previous [list $x $y]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  return [expr {$total / double([$::fp(block) getDbUnitsPerMicron])}]
}

# Manhattan distance in um between the cells of two pins, centre to centre
proc pin_distance {from to} {
  set centres {}
  foreach pin [list $from $to] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      return 0.0
    }
    set box [[$iterm getInst] getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  lassign $centres from_x from_y to_x to_y
  return [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / [$::fp(block) getDbUnitsPerMicron]}]
}

# The D pins of a set of registers, leaving out the scan inputs, whose paths are chain links
proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin name] eq "D"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Worst slack over a set of paths, with the number timed, the number failing and the worst path's span
proc report_group {label corner group check arguments} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  set span 0.0
  set timed 0
  set failing 0
  set start "-"
  set end "-"
  foreach path [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack > 1e29} continue
    incr timed
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set span [pin_distance [get_property $path startpoint] [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  set shown none
  if {$worst ne ""} {
    set shown [format %.3f $worst]
  }
  puts [format "BANK_SLACK %s %s %s %s %s %d %d %.1f %s %s" $label $corner $group $check $shown $timed $failing \
    $span $start $end]
}

# BANKS
# Inputs are split by pin kind. The read data paths start at the bank clock and pass the DOUT pins to the bank's
# data registers. The request route ends at the D pins of the registers that feed the bank's inputs, and the
# return route runs from the data registers behind its DOUT pins to the D pins that they feed.
foreach label {EB0 EB1 EB2 EB3 CM CS1 CS2 CS3 AT} {
  set inst [dict get $::fp(banks) $label]
  set name [$inst getName]
  set address [get_pins $name/A_ADDR*]
  set data [get_pins $name/A_DIN*]
  set control [concat [get_pins $name/A_MEN] [get_pins $name/A_WEN] [get_pins $name/A_REN] [get_pins $name/A_BM*]]
  set dout [get_pins $name/A_DOUT*]
  set inputs [concat $address $data $control]
  set request_pins [data_pins [get_fanin -to $inputs -startpoints_only -only_cells]]
  set return_registers [get_fanout -from $dout -endpoints_only -only_cells]
  set return_outputs [get_pins -of_objects $return_registers -filter "direction == output"]
  set return_pins [data_pins [get_fanout -from $return_outputs -endpoints_only -only_cells]]

  foreach check {setup hold} {
    report_group $label $corner address $check [list -to $address]
    report_group $label $corner data $check [list -to $data]
    report_group $label $corner control $check [list -to $control]
    report_group $label $corner read_data $check [list -through $dout]
    report_group $label $corner request_route $check [list -to $request_pins]
    report_group $label $corner return_route $check [list -from $return_registers -to $return_pins]
  }

  # Longest routed net on a signal pin of the bank, the clock left out
  set longest 0.0
  set longest_pin "-"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || (![$iterm isInputSignal] && ![$iterm isOutputSignal])} continue
    if {[[$iterm getMTerm] getName] eq "A_CLK"} continue
    set length [net_length $net]
    if {$length > $longest} {
      set longest $length
      set longest_pin [[$iterm getMTerm] getName]
    }
  }
  puts [format "BANK_NET %s %s %.1f %s" $label $corner $longest $longest_pin]
}
puts "BANK_SLACK_DONE $corner"
