include = "signoff/durazno_chip.limits.toml"
design = "design.json"
# About 100,000 cells and nine banks on a 3 mm die: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/durazno_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/durazno_chip/base/6_final.odb"
gds = "build/gds/durazno_chip.gds"

# The kit's extra rule decks (latch-up and the further front-end rules) run flat on one thread and had not ended
# after 1 h 40 min on this 3 mm die. A release of over 10,000 cells leaves them out too, so every run does.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/durazno_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/durazno_chip_shift.sdc"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SCAN
# The stitch closes each clock-mux branch of a chain with a lockup latch, so the next flop takes the bit half a cycle late.
[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1"]
reason = "lockup latches at the ends of the smp_clk and spi_sck branches of the scan chains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["pps"]
reason = "pps pin, two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_port.request_toggle", "u_core.u_host_port.response_toggle"]
reason = "SPI frame handshake: request toggle into clk, acknowledge toggle into spi_sck"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_port.length_toggle", "u_core.u_sample_port.length_seen"]
reason = "EPOCH_LEN request toggle into smp_clk and its acknowledge into clk"

# Synthesis merges the top bit of the Gray write pointer with the binary one, since they are equal.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_port.write_gray", "u_core.u_sample_port.write_bin[3]"]
reason = "sample FIFO write pointer in Gray code into clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_host_port.smp_reset"]
reason = "rst_n pin and SMP_RESET into the reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_port.fifo"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_port.length_held"]
reason = "EPOCH_LEN held in clk while its request toggle crosses"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_port.frame_header", "u_core.u_host_port.frame_write", "u_core.u_host_port.frame_target",
        "u_core.u_host_port.frame_addr", "u_core.u_host_port.frame_data"]
reason = "SPI frame fields held in spi_sck until the request toggle has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_port.req_wdata"]
reason = "SPI read data held in clk until the acknowledge toggle has crossed"

# spi_sck runs only during a frame, and the host starts no frame while the chip is in reset.
[[crossing]]
scheme = "other"
from = ["u_core.u_chip_reset.sync"]
reason = "the chip reset from clk clears the spi_sck registers; its release never meets an spi_sck edge"

# PORT BUDGETS THAT THE SPECIFICATION LEAVES TO THE DESIGN
# irq is a level that the host samples without a clock, so only its path to the pin is timed.
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.0]

# The scan ports carry no data in func (scan_en is 0), so only their pad paths are timed.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]

# Tester timing in shift: inputs change between 5 and 12 ns after the 40 ns clock edge, outputs are strobed 12 ns
# before the next one.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 12.0]
output_ns = [0.0, 12.0]

# The output pads' own Liberty limits (about 2 pF) lie below the 10 pF board load that their tables cover.
[[timing.macro_pin]]
name = ["u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad", "u_pad_scan_out_2/pad", "u_pad_scan_out_3/pad",
        "u_pad_epoch_stb/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "board load of 10 pF on every output, within the pad's tables but above its Liberty capacitance limit"

# DR-9: a one-cycle stall in every slot must bring engine_rate below 1.0
[[fault]]
patch = "tests/faults/engine_stall.patch"
fails = "bench"

# UNIT BENCHES
# They drive the attitude engine's port refusals, aborts and saturated products and the correlator engine's ignored third
# announcement, which the chip testbench does not reach. They count in every run but a release.
[[extra_bench]]
top = "attitude_events_tb"
files = ["tests/unit/attitude_events_tb.sv"]

[[extra_bench]]
top = "correlator_engine_tb"
files = ["tests/unit/correlator_engine_tb.sv"]
