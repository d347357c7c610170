# The banks are judged against a built tree.
set ::env(CLOCK_TREE_BUILT) 1
source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] clock_latency.tcl]

# BANK INPUTS
# Hold on every input pin of every bank, at each corner, with the bank clock against the mean of its registers.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set pins [get_pins $name/A_* -filter "direction == input"]
  foreach corner {slow fast} {
    set worst 1e9
    set failing 0
    set timed 0
    foreach path [find_timing_paths -corner $corner -path_delay min -to $pins -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [get_property $path slack]
      incr timed
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        incr failing
      }
    }
    puts [format "BANK %-45s %-4s hold wns %7.3f ns, %3d of %3d input pins failing" $name $corner $worst $failing $timed]
  }
  set hold_buffers 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match hold* [[$driver getInst] getName]]} {
        incr hold_buffers
      }
    }
  }
  set clock_pin [get_pins $name/A_CLK]
  puts [format "BANK %-45s clock latency %.3f ns slow, %.3f ns fast, %d inputs behind a hold buffer" $name \
    [expr {[clock_latency $clock_pin slow] * 1e9}] [expr {[clock_latency $clock_pin fast] * 1e9}] $hold_buffers]
}
