// Slice memory BIST

module slice_bist (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             start,
  output logic             active,
  output logic             done,
  output logic [3:0]       fail,
  output logic             mem_ce,
  output logic             mem_we,
  output logic [7:0]       mem_addr,
  output logic [127:0]     mem_wdata,
  input  logic [3:0][127:0] mem_rdata
);

  // Test queue A, queue B, filter 0 and filter 1 in step
  mz_march #(
    .ADDR_BITS (8),
    .WIDTH     (128),
    .COUNT     (4)
  ) u_march (
    .clk       (clk),
    .rst_n     (reset_n),
    .start     (start),
    .active    (active),
    .done      (done),
    .fail      (fail),
    .mem_ce    (mem_ce),
    .mem_we    (mem_we),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_rdata (mem_rdata)
  );

endmodule
