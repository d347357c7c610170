read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

# CM clocked from the leaf net of a register that feeds it, so that the bank loses its advance.
set bank [$block findInst u_core/u_bank_cm/u_sram]
set net [[$bank findITerm A_ADDR\[0\]] getNet]
while {1} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 60 "no register drives [$net getName]"
  }
  set clock_pin [$driver findITerm CLK]
  if {$clock_pin ne "NULL"} break
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
}

set bank_clock [$bank findITerm A_CLK]
set old_net [[$bank_clock getNet] getName]
$bank_clock disconnect
$bank_clock connect [$clock_pin getNet]
puts "moved [$bank getName]/A_CLK from $old_net to [[$clock_pin getNet] getName], the clock of [$driver getName]"

write_db $::env(FAULTY_DB)

# PARASITICS
# The final SPEF still has the bank clock pin on its old net, so the copy is extracted again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(FAULTY_DB)].spef
