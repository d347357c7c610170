`timescale 1ns/10ps

module scan_tb;

  localparam real PERIOD = 40.0;                        // 25 MHz shift
  localparam int MAX_CYCLES = 65536;

  logic clk = 1'b0;
  logic [3:0] scan_in = 4'b0000;
  wire [3:0] scan_out;
  wire epoch_stb;
  wire spi_miso;
  wire irq;

  logic [3:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string trace_file;
  int cycles;
  int trace;

  // Test mode with shift held, every other input quiet and rst_n released throughout
  durazno_chip dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .smp_clk    (1'b0),
    .smp_ant1_i (2'b00),
    .smp_ant1_q (2'b00),
    .smp_ant2_i (2'b00),
    .smp_ant2_q (2'b00),
    .smp_ant3_i (2'b00),
    .smp_ant3_q (2'b00),
    .smp_ant4_i (2'b00),
    .smp_ant4_q (2'b00),
    .spi_sck    (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .pps        (1'b0),
    .scan_out   (scan_out),
    .epoch_stb  (epoch_stb),
    .spi_miso   (spi_miso),
    .irq        (irq)
  );

  always #(PERIOD / 2) clk = ~clk;

  // SHIFT
  // The scan inputs change 5 ns after the rising edge and the outputs are sampled 5 ns before the next one, so the
  // falling-edge flop at the head of a chain sees a settled input.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("trace=%s", trace_file) || cycles > MAX_CYCLES) begin
      $display("FAIL simulation: needs +cycles (at most %0d), +stimulus and +trace", MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #5 scan_in = stimulus[cycle];
      #(PERIOD - 10) $fdisplay(trace, "%b %b", scan_in, scan_out);
    end

    $fclose(trace);
    $finish;
  end

endmodule
