read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# Cells and wires are hidden, so that the highlights stand out against the cell outlines.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# SPARES
# Unused spares in blue, the spares that the map uses in magenta, the nets it routed again in yellow
select -type Inst -name spare_* -highlight 7
set map_file [open $::env(SPARE_MAP)]
set used {}
foreach line [split [read $map_file] "\n"] {
  set cell [lindex [regexp -all -inline {\S+} $line] 0]
  if {[string match spare_* $cell] && [lsearch -exact $used $cell] < 0} {
    lappend used $cell
  }
}
close $map_file
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach cell $used {
  select -type Inst -name $cell -highlight 3
  set box [[$block findInst $cell] getBBox]
  set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
  set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
  set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
  set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
}
set list_file [open $::env(NET_LIST)]
set nets 0
foreach name [split [string trim [read $list_file]] "\n"] {
  incr nets [select -type Net -name $name -highlight 1]
}
close $list_file
puts "ECO IMAGE [llength $used] spares and $nets nets highlighted"

set margin 60
save_image -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -resolution 0.4 $::env(IMAGE)
exit
