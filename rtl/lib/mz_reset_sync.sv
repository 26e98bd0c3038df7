// Reset synchronizer

// The raw reset pin is sampled as data, so that every other register can use
// a synchronous reset. The kit's scan flops have no asynchronous reset.
module mz_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  mz_sync2 u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (rst_n)
  );

endmodule
