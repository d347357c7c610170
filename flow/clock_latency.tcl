# Latency of a clock (clk unless named) at a pin for one corner, midway between its early and late arrival, for
# the clock's rising edge or, with EDGE fall, its falling edge. OpenSTA names a path's corner, clock and clock
# edge only in its tag, for example "1 slow rise clk ^ (clock prop) ...".
proc clock_latency {pin corner {clock_name clk} {edge rise}} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set edge_mark [expr {$edge eq "rise" ? "^" : "v"}]
  # A rising edge is read where the pin rises. A falling edge is read at either transition, since it reaches a
  # falling-edge register's clock pin through an inverter.
  set transitions [expr {$edge eq "rise" ? "rise" : "rise fall"}]
  set times {}
  foreach transition $transitions {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) (\^|v) \(clock (prop|ideal)\)} [$path tag] -> tag_corner clock mark]} continue
        if {$tag_corner ne $corner || $clock ne $clock_name || $mark ne $edge_mark} continue
        lappend times [expr {[$path arrival] - [[sta::find_clock $clock_name] time $edge]}]
      }
      $paths finish
    }
  }
  if {[llength $times] == 0} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

# The stages up the branch of PIN, through buffers only, as {net arrival pin} from the pin's own net upwards, where
# the arrival is clk's rising edge at PIN, the pin that stands for the stage. The walk
# stops at a clock gate, a mux or an inverter, so a pin moved to one of these nets keeps its clock and its edge.
proc branch_stages {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set stages [list [list $net [clock_latency $pin slow] $pin]]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} break
    set input [lindex [lmap iterm [$driver_inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
    if {$net eq "NULL"} break
    set stage_pin [get_pins [$driver_inst getName]/[[$input getMTerm] getName]]
    lappend stages [list $net [clock_latency $stage_pin slow] $stage_pin]
  }
  return $stages
}

# The stage up the branch of PIN whose arrival lies closest to TARGET, among the stages with room for one more
# load under the tree's fanout limit. The pin's own net is always a choice.
if {![info exists ::gate_fanout_limit]} {
  set ::gate_fanout_limit 7
}
proc gate_branch_stage {pin target} {
  set stages [branch_stages $pin]
  lassign [lindex $stages 0] best_net arrival
  set best_error [expr {abs($arrival - $target)}]
  foreach stage [lrange $stages 1 end] {
    lassign $stage net arrival
    if {abs($arrival - $target) < $best_error && [net_loads $net] < $::gate_fanout_limit} {
      set best_net $net
      set best_error [expr {abs($arrival - $target)}]
    }
  }
  return $best_net
}
