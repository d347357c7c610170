// Master slot state or attitude bank: one 256x64 single-port SRAM with its output data register.
module bank_256x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic capture,                                 // a read word is at A_DOUT this cycle
  input  logic access,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (access & write),
    .A_REN       (access & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // OUTPUT DATA REGISTER
  // The clock gate opens only in the cycle after a read. The enable acts on the clock, never on the data, so that
  // nothing sits between A_DOUT and the flops.
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= dout;
  end

endmodule
