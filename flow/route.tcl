source [file join [file dirname [info script]] route_layers.tcl]

source [file join [file dirname [info script]] bank_diodes.tcl]

# LEGALIZATION AFTER THE REPAIR ON GLOBAL ROUTES
# The repair buffers long wires along their Steiner trees, which can cross a bank or the keep-out. The legalizer's
# default search (500 sites, 100 rows) then missed the nearest free row for one such buffer in attempt 4 of release
# 2.0 (DPL-0036), and for five in attempt 2, so the stage's detailed_placement commands search up to 1,000 um by
# 500 um. The legalization inside repair_timing keeps its default search.
if {[info commands stock_detailed_placement] eq ""} {
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {1000 500}
    }
    stock_detailed_placement {*}$args
  }
}

source [file join [file dirname [info script]] incremental_route.tcl]
