# CLOCKS
create_clock -name clk -period 9.765625 [get_ports clk]
set_clock_uncertainty -setup 0.293 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name smp_clk -period 122.0703125 [get_ports smp_clk]
set_clock_uncertainty -setup 3.663 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

create_clock -name spi_sck -period 80.0 [get_ports spi_sck]
set_clock_uncertainty -setup 2.4 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# MODE
# Functional mode holds test_mode low, so every clock mux passes its own clock and the reset synchronizers are in the reset paths.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The clock network ignores case analysis, so the test input of each clock mux is cut as well. Otherwise clk reaches the sample and SPI registers as a second clock.
set_disable_timing -from A1 -to X [get_cells {u_core/u_smp_clock_mux/u_cell u_core/u_spi_clock_mux/u_cell}]

# BOARD
set_load 10.0 [all_outputs]
set_input_transition 0.5 [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Every port is a pad, so each budget counts from its clock's edge at the clock pin, as the board sees it.

# SAMPLE PORT
set sample_clock [list -clock [get_clocks smp_clk]]
set_input_delay {*}$sample_clock -min 2.0 [get_ports smp_ant*]
set_input_delay {*}$sample_clock -max 55.0 [get_ports smp_ant*]
set_output_delay {*}$sample_clock -min 0.0 [get_ports epoch_stb]
set_output_delay {*}$sample_clock -max 50.0 [get_ports epoch_stb]

# HOST PORT
# In mode 0 the host launches MOSI and CS_N on the falling edge and captures MISO on the rising edge.
set spi_clock [list -clock [get_clocks spi_sck]]
set_input_delay {*}$spi_clock -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi_clock -clock_fall -max 32.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay {*}$spi_clock -min 0.0 [get_ports spi_miso]
set_output_delay {*}$spi_clock -max 28.0 [get_ports spi_miso]

# The host reads irq as a level without our clock. We ask the pin to settle within the core cycle that changed it.
set core_clock [list -clock [get_clocks clk]]
set_output_delay {*}$core_clock -min 0.0 [get_ports irq]
set_output_delay {*}$core_clock -max 0.0 [get_ports irq]

# TEST PORTS
# The scan ports carry nothing in this mode. They get one core cycle at the pins so that every port stays constrained.
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_input_delay {*}$core_clock -max 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -max 0.0 [get_ports scan_out*]

# ASYNCHRONOUS INPUTS
set_input_delay {*}$core_clock 0.0 [get_ports {rst_n pps}]
# rst_n asserts every reset asynchronously and pps enters a two-flop synchronizer. Both are bounded to one core period.
set_max_delay 9.765625 -ignore_clock_latency -from [get_ports {rst_n pps}]
# Neither input has a clock edge to hold against.
set_false_path -hold -from [get_ports {rst_n pps}]

# SAMPLE CROSSINGS
# Gray FIFO write pointer and held FIFO entries, sample side to core. The bound keeps pointer bit skew under one core cycle.
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
# Gray FIFO read pointer, the EPOCH_LEN request with its held value, and SMP_RESET into the smp_clk reset synchronizer.
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]
# Every sample crossing ends in a two-flop synchronizer or on data held until one has passed, so hold has no meaning there.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
# The same holds for the core to sample direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]

# HOST CROSSINGS
# SPI frame toggle and the held frame, SPI side to core. The frame stays stable until the acknowledge returns.
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
# Acknowledge toggle and read data, held stable until the next frame.
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
# The toggles pass two-flop synchronizers and the data words are held, so hold has no meaning there.
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
# The same holds for the core to SPI direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
