// Port protocol checks

`timescale 1ns/1ps

module mz_tb_monitor
  import mz_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         csr_clk,
  input  logic         csr_rst_n,

  input  logic         qcmd_valid,
  input  logic         qcmd_ready,
  input  logic         qres_valid,
  input  logic         qres_ready,
  input  logic [63:0]  qres_data,
  input  logic         arvalid,
  input  logic         arready,
  input  logic [47:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         rvalid,
  input  logic         rready,
  input  logic         dreq_valid,
  input  logic         dreq_ready,
  input  logic [5:0]   dreq_tag,
  input  logic [255:0] dreq_ids,
  input  logic         dret_valid,
  input  logic         dret_ready,

  input  logic         csr_req,
  input  logic         csr_ack
);

  // Edges since the core reset fell, and whether a reset came since the last edge
  int reset_edges = 0;
  bit reset_seen = 1'b0;
  bit reset_fell = 1'b0;
  bit started = 1'b0;

  // Count edges only for a reset that falls after power-up, whose synchronizer starts from a known state
  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    reset_fell = 1'b1;
    reset_edges = 0;
  end

  logic         qres_valid_last = 1'b0;
  logic         qres_taken_last = 1'b0;
  logic [63:0]  qres_data_last;
  logic         ar_valid_last = 1'b0;
  logic         ar_taken_last = 1'b0;
  logic [62:0]  ar_payload_last;
  logic         dreq_valid_last = 1'b0;
  logic         dreq_taken_last = 1'b0;
  logic [261:0] dreq_payload_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      started = 1'b1;

      // Ready and valid go low at the third edge of the reset, so they are sampled low from the fourth
      if (reset_fell && reset_edges >= 4) begin
        if (qcmd_ready !== 1'b0 || qres_valid !== 1'b0 || dreq_valid !== 1'b0 || dret_ready !== 1'b0
            || arvalid !== 1'b0 || rready !== 1'b0) begin
          fail($sformatf("port active in core reset: qcmd_ready %b qres_valid %b dreq_valid %b dret_ready %b arvalid %b rready %b",
                         qcmd_ready, qres_valid, dreq_valid, dret_ready, arvalid, rready));
        end
      end
    end else if (started) begin
      // No unknown handshake signal out of reset
      if ($isunknown({qcmd_ready, qres_valid, dreq_valid, dret_ready, arvalid, rready})) begin
        fail($sformatf("unknown handshake output out of reset: qcmd_ready %b qres_valid %b dreq_valid %b dret_ready %b arvalid %b rready %b",
                       qcmd_ready, qres_valid, dreq_valid, dret_ready, arvalid, rready));
      end

      // Valid held until taken, with a stable payload
      if (!reset_seen) begin
        if (qres_valid_last && !qres_taken_last && (!qres_valid || qres_data !== qres_data_last)) begin
          fail("qres_valid dropped or qres_data changed before the transfer");
        end
        if (ar_valid_last && !ar_taken_last
            && (!arvalid || {araddr, arid, arlen, arsize} !== ar_payload_last)) begin
          fail("m_axi_arvalid dropped or the address changed before the transfer");
        end
        if (dreq_valid_last && !dreq_taken_last && (!dreq_valid || {dreq_tag, dreq_ids} !== dreq_payload_last)) begin
          fail("dreq_valid dropped or the request changed before the transfer");
        end
      end
      reset_seen = 1'b0;
    end

    qres_valid_last <= qres_valid;
    qres_taken_last <= qres_valid && qres_ready;
    qres_data_last <= qres_data;
    ar_valid_last <= arvalid;
    ar_taken_last <= arvalid && arready;
    ar_payload_last <= {araddr, arid, arlen, arsize};
    dreq_valid_last <= dreq_valid;
    dreq_taken_last <= dreq_valid && dreq_ready;
    dreq_payload_last <= {dreq_tag, dreq_ids};
  end

  // Acknowledge one cycle long, only to a request. A register-port reset is allowed its two synchronizer
  // stages and the acknowledge register before csr_ack must be low.
  logic csr_ack_last = 1'b0;
  int csr_reset_edges = 0;

  always @(posedge csr_clk) begin
    csr_reset_edges = csr_rst_n ? 0 : csr_reset_edges + 1;
    if (csr_rst_n) begin
      if (csr_ack === 1'b1 && csr_ack_last === 1'b1) begin
        fail("csr_ack high for two cycles");
      end
      if (csr_ack === 1'b1 && csr_req !== 1'b1) begin
        fail("csr_ack without csr_req");
      end
    end else if (csr_ack === 1'b1 && csr_reset_edges >= 4) begin
      fail("csr_ack high in register-port reset");
    end
    csr_ack_last <= csr_ack;
  end

endmodule
