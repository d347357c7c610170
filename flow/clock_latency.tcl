# Rising-edge latency of clk at a pin for one corner, midway between its early and late arrival. OpenSTA names a
# path's corner and clock only in its tag, for example "1 slow rise clk ^ (clock prop) ...".
proc clock_latency {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> tag_corner clock]} continue
      if {$tag_corner ne $corner || $clock ne "clk"} continue
      lappend times [expr {[$path arrival] - [[sta::find_clock clk] time rise]}]
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}
