# WIRE PARASITICS
# The platform's figures give Metal5 less than half the capacitance that the extraction finds on this chip, so
# global-route timing read the long Metal4 and Metal5 nets as met and the routed chip missed by 1.8 ns. These are
# fitted to the extraction of the routed chip, with the capacitance scaled as sign-off scales each corner. Metal1
# carries no signal routes and keeps the platform's figures. Via resistances follow the technology LEF, as in the
# sign-off extraction.
# Sessions of one corner define only that corner.
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {$corner ni $::env(CORNERS)} continue
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  foreach {layer resistance capacitance} {
    Metal2 2.28E-03 1.324E-04
    Metal3 1.45E-03 1.634E-04
    Metal4 8.8E-04 1.579E-04
    Metal5 9.0E-04 1.877E-04
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} {Via1 20E-3 Via2 20E-3 Via3 20E-3 Via4 20E-3 TopVia1 4E-3 TopVia2 2.2E-3} {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }

  # Placement estimate, from the same fit over the layers that signal and clock nets use
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.70E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.56E-04 * $scale}]
}
