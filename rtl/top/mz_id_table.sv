// ID table

module mz_id_table (
  input  logic         clk,
  input  logic         rst_n,

  // router read, which wins the single port
  input  logic         read,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data,

  // issuer write
  input  logic         write,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,

  // memory BIST
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  logic         bist_active;
  logic         bist_ce;
  logic         bist_we;
  logic [5:0]   bist_address;
  logic [255:0] bist_wdata;

  // Check only after a whole reset. At power-up the reset pipeline can show a
  // short low pulse from its own random state, so the checks wait for four low
  // cycles in a row.
  bit [2:0] reset_low;
  logic     reset_seen;

  initial reset_low = 3'd0;

  assign reset_seen = (reset_low == 3'd4);

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_low <= rst_n ? 3'd0 : reset_low + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(read && write)) else $error("mz_id_table: read and write in one cycle");
    end
  end

  mz_march #(
    .ADDR_BITS (6),
    .WIDTH     (256),
    .COUNT     (1)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .active    (bist_active),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_address),
    .mem_wdata (bist_wdata),
    .mem_rdata (read_data)
  );

  mz_sram_64x256 u_sram (
    .clk         (clk),
    .ce          (read || write),
    .we          (write && !read),
    .addr        (read ? read_address : write_address),
    .wdata       (write_data),
    .rdata       (read_data),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_wdata)
  );

endmodule
