// Reset synchronizer

module xtc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // Assert and release on the clock, since no flop has an asynchronous reset
  xtc_sync u_sync (
    .clk (clk),
    .d   (~reset_n),
    .q   (reset)
  );

endmodule
