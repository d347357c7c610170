# A net named like an instance makes the written netlist unreadable, so such a net takes a suffix.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename "${name}_net"
      puts "ECO renamed net $name"
    }
  }
}

# Sign-off extracts with the flow's rules and scales the capacitance by 1.12 at the slow corner and 0.88 at the
# fast one. The repair sees the same figures, from one extraction written three times.
proc write_corner_spefs {spef_dir} {
  file mkdir $spef_dir
  set nominal $spef_dir/nominal.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT .*/*C_UNIT $factor PF/" $nominal > $spef_dir/$corner.spef
  }
}

proc read_corner_spefs {spef_dir} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
}
