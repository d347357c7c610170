// Chip testbench wrapped to dump the waveform of the chip for the activity count.
`timescale 1ns/1ps

module trace_top;

  durazno_tb bench ();

  initial begin
    string waveform;
    if (!$value$plusargs("waveform=%s", waveform)) waveform = "activity.vcd";
    $dumpfile(waveform);
    $dumpvars(0, bench.dut);
  end

endmodule
