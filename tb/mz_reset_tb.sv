// Four-state reset bench

`timescale 1ns/1ps

module mz_reset_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real CSR_PERIOD = 10.0;
  localparam int CHECK_CYCLES = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         csr_clk = 1'b0;
  logic         csr_rst_n = 1'b0;
  logic [19:0]  scan_out;
  logic         qcmd_ready;
  logic         qres_valid;
  logic [63:0]  qres_data;
  logic         m_axi_arvalid;
  logic [47:0]  m_axi_araddr;
  logic [3:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rready;
  logic         dreq_valid;
  logic [5:0]   dreq_tag;
  logic [255:0] dreq_ids;
  logic         dret_ready;
  logic         csr_ack;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = 'x;
  logic [31:0]  csr_rdata;

  int errors = 0;
  int checks = 0;

  // Clocks at the specification's periods, csr_clk at an odd phase
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #(CSR_PERIOD / 2.0) csr_clk = ~csr_clk;
  end

  // Every valid is low, every ready high and every payload unknown, as an idle host and agents may leave them
  mazurka dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .csr_clk       (csr_clk),
    .csr_rst_n     (csr_rst_n),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out),
    .qcmd_valid    (1'b0),
    .qcmd_ready    (qcmd_ready),
    .qcmd_data     ('x),
    .qres_valid    (qres_valid),
    .qres_ready    (1'b1),
    .qres_data     (qres_data),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   ('x),
    .m_axi_rid     ('x),
    .m_axi_rresp   ('x),
    .m_axi_rlast   ('x),
    .dreq_valid    (dreq_valid),
    .dreq_ready    (1'b1),
    .dreq_tag      (dreq_tag),
    .dreq_ids      (dreq_ids),
    .dret_valid    (1'b0),
    .dret_ready    (dret_ready),
    .dret_tag      ('x),
    .dret_dists    ('x),
    .csr_req       (csr_req),
    .csr_ack       (csr_ack),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     ('x),
    .csr_rdata     (csr_rdata)
  );

  function automatic string core_outputs();
    return $sformatf("qcmd_ready %b qres_valid %b m_axi_arvalid %b m_axi_rready %b dreq_valid %b dret_ready %b",
                     qcmd_ready, qres_valid, m_axi_arvalid, m_axi_rready, dreq_valid, dret_ready);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("RESET FAIL at %0t: %s", $realtime, message);
    $error("%s", message);
  endfunction

  // Check the core outputs low in each cycle of a core reset, then known after it
  task automatic check_core_low(string phase, int cycles);
    int high_cycles;
    high_cycles = 0;
    repeat (cycles) begin
      checks++;
      if ({qcmd_ready, qres_valid, m_axi_arvalid, m_axi_rready, dreq_valid, dret_ready} !== 6'b0) begin
        if (high_cycles < 3) begin
          fail($sformatf("%s: core handshake outputs not low in core reset: %s", phase, core_outputs()));
        end
        high_cycles++;
      end
      @(posedge clk);
      #0.1;
    end
    $display("[%0t] %s: core handshake outputs checked low in %0d clk cycles of the reset, %0d not low", $realtime,
             phase, cycles, high_cycles);
  endtask

  task automatic check_known(string phase, int cycles);
    int unknown_cycles;
    unknown_cycles = 0;
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
      checks++;
      if ($isunknown({qcmd_ready, qres_valid, m_axi_arvalid, m_axi_rready, dreq_valid, dret_ready, csr_ack})) begin
        if (unknown_cycles < 5) begin
          fail($sformatf("%s: unknown control output: %s csr_ack %b", phase, core_outputs(), csr_ack));
        end
        unknown_cycles++;
      end
    end
    $display("[%0t] %s: control outputs checked in %0d clk cycles, %0d with an unknown", $realtime, phase, cycles,
             unknown_cycles);
  endtask

  // Read one register, waiting for a known acknowledge
  task automatic read_register(logic [7:0] address, string phase);
    int waited;
    @(posedge csr_clk);
    #0.1;
    csr_req = 1'b1;
    csr_addr = address;
    waited = 0;
    do begin
      @(posedge csr_clk);
      waited++;
      if ($isunknown(csr_ack)) begin
        fail($sformatf("%s: csr_ack unknown during a read of %h", phase, address));
      end
    end while (csr_ack !== 1'b1 && waited < 400);
    if (csr_ack !== 1'b1) begin
      fail($sformatf("%s: no csr_ack for a read of %h", phase, address));
    end else if ($isunknown(csr_rdata)) begin
      fail($sformatf("%s: register %h reads %h", phase, address, csr_rdata));
    end else begin
      $display("[%0t] %s: register %h reads %h", $realtime, phase, address, csr_rdata);
    end
    #0.1;
    csr_req = 1'b0;
    csr_addr = 'x;
    @(posedge csr_clk);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    $display("[%0t] power-up: both resets low, every register unknown", $realtime);

    // Hold both resets longer than four cycles of each clock, with the core outputs low from the third clk edge
    repeat (3) @(posedge clk);
    #0.1;
    check_core_low("power-up", 36);
    checks++;
    if (csr_ack !== 1'b0) begin
      fail($sformatf("power-up: csr_ack %b in register-port reset", csr_ack));
    end

    // Release the register-port reset first, then the core reset, each between edges
    #2.9;
    csr_rst_n = 1'b1;
    $display("[%0t] power-up: csr_rst_n released", $realtime);
    repeat (3) @(posedge clk);
    #0.46;
    rst_n = 1'b1;
    $display("[%0t] power-up: rst_n released", $realtime);
    check_known("power-up", CHECK_CYCLES);
    read_register(8'h01, "power-up");
    read_register(8'h05, "power-up");

    // Core reset alone
    #0.3;
    rst_n = 1'b0;
    $display("[%0t] core reset alone", $realtime);
    repeat (3) @(posedge clk);
    #0.1;
    check_core_low("core reset", 6);
    #0.6;
    rst_n = 1'b1;
    check_known("core reset", CHECK_CYCLES);

    // Register-port reset alone
    #1.1;
    csr_rst_n = 1'b0;
    $display("[%0t] register-port reset alone", $realtime);
    repeat (5) @(posedge csr_clk);
    #0.1;
    checks++;
    if (csr_ack !== 1'b0) begin
      fail($sformatf("register-port reset: csr_ack %b", csr_ack));
    end
    #3.3;
    csr_rst_n = 1'b1;
    check_known("register-port reset", CHECK_CYCLES);
    read_register(8'h00, "register-port reset");

    $display("[%0t] %0d checks, %0d failed", $realtime, checks, errors);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    fail("watchdog: the reset sequence did not finish");
    $display("RESET FAIL watchdog");
    $finish;
  end

endmodule
