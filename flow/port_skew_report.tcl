# PORT REGISTERS
# The registers at the far end of every port path of one mode, with their clk arrival at the slow corner (midway
# between early and late, as the tree steps read it; the falling edge's for a falling-edge register), and how far
# each lies from the mean over all registers that the sign-off command's SDC helper gives. The mode's SDC is
# FLOW_SDC. Inputs are traced forward to the registers they reach and outputs back to the registers that launch
# them, as timed paths of the mode, so its case analysis and exceptions hold. Registers that see no clk are left out.
# A diagnostic of the tree stage: it prints and judges nothing.
source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] clock_latency.tcl]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

set registers [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk smp_clk spi_sck}} continue
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -corner slow -group_path_count 1000 \
      -endpoint_path_count 1]
    set side endpoint
  } else {
    set paths [find_timing_paths -to $port -path_delay max -corner slow -group_path_count 1000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint]
    set side startpoint
  }
  foreach path $paths {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[llength [get_pins -quiet $cell/CLK]] == 0} continue
    dict lappend registers $cell $name
  }
}

set rows {}
set sum 0.0
foreach cell [dict keys $registers] {
  set latency [clock_latency [get_pins $cell/CLK] slow]
  if {$latency == 0.0} {
    set latency [clock_latency [get_pins $cell/CLK] slow clk fall]
  }
  if {$latency == 0.0} continue
  lappend rows [list $cell $latency [lsort -unique [dict get $registers $cell]]]
  set sum [expr {$sum + $latency}]
}
if {[llength $rows] == 0} {
  error "port registers: none found"
}
set mean [expr {[mean_clock_arrival clk slow] * 1e-9}]
puts [format "PORTS mode %s: %d registers, their mean clk arrival %.3f ns, all registers' %.3f ns (slow)" \
  $::env(PORT_MODE) [llength $rows] [expr {$sum / [llength $rows] * 1e9}] [expr {$mean * 1e9}]]
foreach row [lsort -real -index 1 $rows] {
  lassign $row cell latency ports
  set ports_text [join [lrange $ports 0 3] " "]
  if {[llength $ports] > 4} {
    append ports_text " (+[expr {[llength $ports] - 4}])"
  }
  puts [format "PORT %+7.3f ns  %7.3f ns  %-70s %s" [expr {($latency - $mean) * 1e9}] [expr {$latency * 1e9}] \
    $cell $ports_text]
}
