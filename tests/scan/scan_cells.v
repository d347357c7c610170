`timescale 1ns/10ps

// The kit's flop models switch Q in zero time. Behind a buffered clock tree a later flop would then take the new
// bit in the same time step, so these twins hold Q back by 0.1 ns, well inside the 40 ns shift cycle.
module delayed_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  wire state;

  sg13g2_sdfrbpq_1 u_cell (.Q(state), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = state;
endmodule

module delayed_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  wire state;

  sg13g2_sdfrbpq_2 u_cell (.Q(state), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = state;
endmodule
