`timescale 1ns/1ps
module bfe_latency_tb;

  // The instance keeps the bench's module name, so that the probe's bfe_tb.dut paths resolve.
  bfe_tb bfe_tb ();

  bfe_latency_probe probe ();

endmodule
