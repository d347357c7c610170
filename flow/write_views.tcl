source $::env(SCRIPTS_DIR)/util.tcl
set views $::env(VIEWS_DIR)

# LIBRARIES
# The typical views only decide which masters count as physical.
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# NAMES
# The clock tree builder escapes the slashes of the names it makes under a kept module, and the parasitics
# reader accepts one form only. Every view therefore carries plain slashes, as the sign-off export does.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    if {![$object rename $plain]} {
      utl::error FLW 81 "cannot rename [$object getName] to $plain"
    }
    incr renamed
  }
}
puts "VIEWS renamed $renamed instances and nets"
write_db $::env(VIEWS_DB)

# NETLISTS
# The flow's own final netlist also leaves out the antenna diodes and the bond pads. Their signal pins are nodes
# of the extracted nets, so the views keep every cell that has a signal pin.
set physical {}
foreach name [find_physical_only_masters] {
  if {![has_signal_pins [[ord::get_db] findMaster $name]]} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $views/durazno_chip.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/durazno_chip.pg.v

# PARASITICS
source [file join [file dirname [info script]] via_resistance.tcl]
restore_via_resistance

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(VIEWS_WORK)/durazno_chip_nominal.spef
write_spef $nominal

# Sign-off scales the capacitance of the one extraction by 1.12 at the slow corner and 0.88 at the fast one.
# The flat names hold slashes of their own, so the files name | as the hierarchy divider, as sign-off's do.
foreach {corner factor} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
  exec sed -e "s/^\\*C_UNIT .*/*C_UNIT $factor PF/" -e "s/^\\*DIVIDER .*/*DIVIDER |/" $nominal \
    > $views/durazno_chip_$corner.spef
}

# ABSTRACT
# The supply pins of the database also cover the core grid stripes and the pad ring. The abstract offers the bond
# pads alone, so every supply pin is rebuilt from its bond pad shapes and the rest stays under the obstructions.
set bond_pads {}
foreach inst [$block getInsts] {
  if {[string match bondpad_* [[$inst getMaster] getName]]} {
    lappend bond_pads [$inst getBBox]
  }
}
puts "VIEWS bond pads [llength $bond_pads]"

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set pads {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      foreach pad $bond_pads {
        if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] &&
            [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
          lappend pads [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    odb::dbBPin_destroy $pin
  }
  foreach pad $pads {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin {*}$pad
    $pin setPlacementStatus FIRM
  }
  puts "VIEWS supply [$bterm getName] [$bterm getSigType] [llength $pads] bond pads"
}
write_abstract_lef -bloat_occupied_layers $views/durazno_chip.lef
