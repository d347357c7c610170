# Diagnostic: the worst setup paths of an ECO round's database, with the cells that each carries
source [file join [file dirname [info script]] round_session.tcl]
report_checks -path_delay max -path_group clk -group_path_count 1 -format full
report_checks -path_delay max -path_group clk -group_path_count 55 -endpoint_path_count 1 -format end
