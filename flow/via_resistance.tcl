# The database holds a tenth of the via resistances that the kit's technology LEF gives. Sign-off extracts with
# the LEF figures, so every cut layer gets its LEF resistance back before an extraction.
proc restore_via_resistance {} {
  set tech [ord::get_db_tech]
  set lef [open $::env(TECH_LEF)]
  set layer ""
  while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^END\s} $line]} {
      set layer ""
    } elseif {$layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT" &&
              [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
      $layer setResistance $ohms
      puts "via [$layer getName] $ohms ohm"
    }
  }
  close $lef
}
