# BANK CLOCKS
# Each bank first gets a clock buffer of its own in front of its clock pin. The stage that
# a bank takes lies up to 1.2 mm away, and on that wire the routed pin saw 0.66 to 1.39 ns of slew against the
# SRAM's 0.6 ns. The ECO then put a buffer there and took 0.19 to 0.32 ns off the bank's advance, so the buffer is
# placed here, where the advance is chosen with it.
# A bank that is short of the advance moves its buffer's input up its own branch, never above a clock gate or a
# mux, to the nearest stage that gives the advance with the routing allowance and 0.1 ns more for the
# legalization and repair that follow. A bank far over the target takes hold buffers on its read data instead, so
# the nearest such stage is taken. A stage that this takes over the fanout limit is split with the buffer left on
# it. The new wire, the split and the other banks' moves shift the arrivals, so the step is repeated on the banks
# still short until none is. The advance is checked again once the whole tree step is done.
source [file join [file dirname [info script]] bank_advance.tcl]
source [file join [file dirname [info script]] setup.tcl]
set ::sram_margin 0.1e-9

# BANK CLOCK BUFFERS
# The buffer is put on the clock pin, and the detailed placement that ends the tree step moves it to the nearest
# row outside the halo, 30 to 50 um away as the ECO's buffers went.
set buffer_master [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]
dict for {label inst} $::fp(banks) {
  set clock_iterm [$inst findITerm A_CLK]
  set tree_net [$clock_iterm getNet]
  lassign [$clock_iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $::fp(block) $buffer_master bank_clock_$label]
  set bank_net [odb::dbNet_create $::fp(block) bank_clock_${label}_net]
  $bank_net setSigType CLOCK
  $clock_iterm disconnect
  $clock_iterm connect $bank_net
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm X] connect $bank_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
utl::info FLW 66 "bank clock: [dict size $::fp(banks)] banks given a $::env(BANK_CLOCK_BUFFER) of their own"

# Every bank's advance after the whole tree step. A bank short of the advance with the routing allowance stops the
# flow, named with its figures.
proc check_bank_advance {} {
  set bound [expr {$::bank_advance_min + $::bank_routing_allowance}]
  set short {}
  dict for {label inst} $::fp(banks) {
    set figures [bank_clock_figures $inst slow]
    if {$figures eq ""} {
      lappend short "$label without clk or registers"
      continue
    }
    set advance [dict get $figures advance]
    utl::info FLW 55 [format "bank advance %s: earliest register %s ns (%s), bank %s ns, advance %s ns" $label \
      [format_ns [dict get $figures earliest]] [dict get $figures earliest_pin] [format_ns [dict get $figures bank]] \
      [format_ns $advance]]
    if {$advance < $bound - 1e-12} {
      lappend short "$label [format_ns $advance] ns"
    }
  }
  if {[llength $short] > 0} {
    utl::error FLW 56 "bank clock advance below [format_ns $bound] ns: [join $short {, }]"
  }
}

# One pass over the banks short of the target. Returns the number of banks moved.
proc advance_banks {} {
  set target [expr {$::bank_advance_min + $::bank_routing_allowance + $::sram_margin}]
  set moved 0
  dict for {label inst} $::fp(banks) {
    set figures [bank_clock_figures $inst slow]
    if {$figures eq "" || [dict get $figures advance] >= $target} continue
    set net [advance_bank $inst $target 0]
    if {$net eq ""} {
      utl::warn FLW 57 [format "bank clock %s: no stage of its branch gives %s ns" $label [format_ns $target]]
      continue
    }
    incr moved
    utl::info FLW 50 [format "bank clock %s: earliest register %s ns, bank %s ns before, on %s" $label \
      [format_ns [dict get $figures earliest]] [format_ns [dict get $figures bank]] [$net getName]]
  }
  return $moved
}

set fanout_script [file join [file dirname [info script]] clock_fanout.tcl]
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  if {[advance_banks] == 0} break
  source $fanout_script
}
estimate_parasitics -placement
