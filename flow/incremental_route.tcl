# INCREMENTAL GLOBAL ROUTES
# Every global_route and repair_antennas command sets the router's congestion rule afresh, from its own
# -allow_congestion flag. The incremental routes of the global-route stage, the antenna repairs of that stage, of
# the detailed-route stage and of the ECO, and the routes that the repair commands make between them carry no
# such flag. With the flag cleared, an incremental route that leaves overflow reroutes a widening set of nets and
# then stops the run with GRT-0232, although the stage's first route let the same overflow through.
# Here they take the first route's rule, and the detailed router and the sign-off DRC judge what is left.
# The repair_antennas wrapper below also holds every antenna repair to diodes, for the reason given there.
proc congestion_allowed {} {
  expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] && "-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)}
}

if {[info commands stock_global_route] eq ""} {
  rename global_route stock_global_route
  proc global_route {args} {
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    if {$incremental && [congestion_allowed] && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    stock_global_route {*}$args
  }
}

if {[info commands stock_repair_antennas] eq ""} {
  rename repair_antennas stock_repair_antennas
  proc repair_antennas {args} {
    if {[congestion_allowed] && "-allow_congestion" ni $args} {
      set args [linsert $args 0 -allow_congestion]
    }
    # Diodes only. With the jumpers that the repair otherwise puts into the global routes, a timing repair on the
    # stage's database, read back with global_route -start_incremental, stopped with GRT-0183; with diodes only
    # it ran through.
    if {"-diode_only" ni $args && "-jumper_only" ni $args} {
      set args [linsert $args 0 -diode_only]
    }
    stock_repair_antennas {*}$args
  }
}
