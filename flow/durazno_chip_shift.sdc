# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Shift holds test_mode high, so every clock mux passes clk and rst_n reaches every register reset directly.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so every clock gate stays open and the chains are connected.
set_case_analysis 1 [get_ports scan_en]
# The clock network ignores case analysis, so the functional input of each clock mux is cut as well. smp_clk and spi_sck have no clock in this mode.
set_disable_timing -from A0 -to X [get_cells {u_core/u_smp_clock_mux/u_cell u_core/u_spi_clock_mux/u_cell}]

# BOARD
set_load 10.0 [all_outputs]
set_input_transition 0.5 [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN PORTS
# Every port is a pad, so each budget counts from the clk edge at the clk pin, as the tester sees it.
# The tester drives every input between 5 and 12 ns after the rising edge and strobes every output 12 ns before
# the next one. The 5 ns keep the inputs steady until the clock has reached the registers (up to 3.6 ns at the
# slow corner). 16 ns of the 40 ns cycle remain for the output pad (about 4.3 ns into 10 pF), the clock insertion
# and a route across the core.
set core_clock [list -clock [get_clocks clk]]
set_input_delay {*}$core_clock -min 5.0 [get_ports scan_in*]
set_input_delay {*}$core_clock -max 12.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -max 12.0 [get_ports scan_out*]

# HELD INPUTS
# The tester holds rst_n and the functional inputs, the idle clock pins too, steady during shift. They get the scan input budget so that every port stays constrained.
set_input_delay {*}$core_clock -min 5.0 [get_ports {rst_n smp_clk smp_ant* spi_sck spi_cs_n spi_mosi pps}]
set_input_delay {*}$core_clock -max 12.0 [get_ports {rst_n smp_clk smp_ant* spi_sck spi_cs_n spi_mosi pps}]

# HELD OUTPUTS
set_output_delay {*}$core_clock -min 0.0 [get_ports {epoch_stb irq}]
set_output_delay {*}$core_clock -max 12.0 [get_ports {epoch_stb irq}]
# The spi_miso register changes on the falling edge in every mode, so the tester strobes that pin 12 ns before the next falling edge.
set_output_delay {*}$core_clock -clock_fall -min 0.0 [get_ports spi_miso]
set_output_delay {*}$core_clock -clock_fall -max 12.0 [get_ports spi_miso]
