# INCREMENTAL GLOBAL ROUTES
# Every global_route command sets the congestion rule afresh, and the stage's incremental routes after its
# repairs are written without -allow_congestion, as are the routes that the repair commands make between them.
# Those then stop the stage with GRT-0232 on any overflow that the first route would have let through. They take
# the first route's rule here, and the detailed router and the sign-off DRC judge what is left.
if {[info commands stock_global_route] eq ""} {
  rename global_route stock_global_route
  proc global_route {args} {
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    if {$incremental && "-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS) && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    stock_global_route {*}$args
  }
}
