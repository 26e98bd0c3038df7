// Request coalescer and neighbor-list cache

module mz_cache (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // configuration
  input  logic [47:0]    base,
  input  logic           clear_start,
  output logic           clearing,

  // expansion requests, one port a slice, from the corridor registers
  input  logic [3:0]     req_valid,
  input  logic [11:0]    req_query,
  input  logic [127:0]   req_node,

  // line buffer free pulses, one a slice
  input  logic [3:0]     line_free,

  // line buses, side 0 for slices 0 and 1, side 1 for slices 2 and 3
  output logic [3:0]     line_valid,
  output logic [5:0]     line_query,
  output logic [1:0]     line_error,
  output logic [255:0]   line_ids,

  // AXI4 read manager
  output logic           m_axi_arvalid,
  input  logic           m_axi_arready,
  output logic [47:0]    m_axi_araddr,
  output logic [3:0]     m_axi_arid,
  output logic [7:0]     m_axi_arlen,
  output logic [2:0]     m_axi_arsize,
  output logic [1:0]     m_axi_arburst,
  input  logic           m_axi_rvalid,
  output logic           m_axi_rready,
  input  logic [511:0]   m_axi_rdata,
  input  logic [3:0]     m_axi_rid,
  input  logic [1:0]     m_axi_rresp,
  input  logic           m_axi_rlast,

  // statistics pulses
  output logic           stat_hit,
  output logic           stat_miss,
  output logic           stat_axi_error,

  // memory BIST of the four data macros and the tag macro
  input  logic           bist_start,
  output logic           bist_done,
  output logic [4:0]     bist_fail
);

endmodule
