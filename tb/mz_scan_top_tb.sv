// Scan shift bench of the top

`timescale 1ns/1ps

module mz_scan_top_tb;

  localparam real SHIFT_PERIOD = 10.0;

  logic        clk = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  bit   [19:0] done;
  int          errors [20];

  // One shift clock for both domains, since no chain mixes them; resets held inactive, every other input low
  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  mazurka dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .csr_clk       (clk),
    .csr_rst_n     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .qcmd_valid    (1'b0),
    .qcmd_ready    (),
    .qcmd_data     ('0),
    .qres_valid    (),
    .qres_ready    (1'b0),
    .qres_data     (),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (),
    .m_axi_arid    (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_rdata   ('0),
    .m_axi_rid     ('0),
    .m_axi_rresp   ('0),
    .m_axi_rlast   (1'b0),
    .dreq_valid    (),
    .dreq_ready    (1'b0),
    .dreq_tag      (),
    .dreq_ids      (),
    .dret_valid    (1'b0),
    .dret_ready    (),
    .dret_tag      ('0),
    .dret_dists    ('0),
    .csr_req       (1'b0),
    .csr_ack       (),
    .csr_write     (1'b0),
    .csr_addr      ('0),
    .csr_wdata     ('0),
    .csr_rdata     ()
  );

  for (genvar chain = 0; chain < 20; chain++) begin : g_chain
    mz_scan_chain #(.CHAIN(chain)) u_chain (
      .clk      (clk),
      .scan_in  (scan_in[chain]),
      .scan_out (scan_out[chain]),
      .done     (done[chain]),
      .errors   (errors[chain])
    );
  end

  initial begin
    int failed;
    $timeformat(-9, 1, " ns", 10);
    $display("[%0t] scan: mazurka, scan_en high, twenty chains from X", $realtime);
    wait (done == '1);
    failed = 0;
    foreach (errors[chain]) begin
      failed += errors[chain];
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains", failed);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $display("SCAN FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
