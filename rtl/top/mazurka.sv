// Mazurka-GSS top level

module mazurka (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         csr_clk,
  input  logic         csr_rst_n,

  // scan
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // query commands and results
  input  logic         qcmd_valid,
  output logic         qcmd_ready,
  input  logic [63:0]  qcmd_data,
  output logic         qres_valid,
  input  logic         qres_ready,
  output logic [63:0]  qres_data,

  // AXI4 read manager
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [47:0]  m_axi_araddr,
  output logic [3:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [3:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // distance requests and returns
  output logic         dreq_valid,
  input  logic         dreq_ready,
  output logic [5:0]   dreq_tag,
  output logic [255:0] dreq_ids,
  input  logic         dret_valid,
  output logic         dret_ready,
  input  logic [5:0]   dret_tag,
  input  logic [255:0] dret_dists,

  // register port
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata
);

endmodule
