// Scan shift bench of the slice

`timescale 1ns/1ps

module mz_scan_slice_tb;

  localparam real SHIFT_PERIOD = 10.0;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  bit   [3:0] done;
  int         errors [4];

  // Shift clock, with the reset held inactive and every other input low
  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  search_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cmd_valid     (1'b0),
    .cmd_query     ('0),
    .cmd_entry     ('0),
    .cmd_length    ('0),
    .cmd_count     ('0),
    .cmd_hop_limit ('0),
    .req_valid     (),
    .req_query     (),
    .req_node      (),
    .line_valid    (1'b0),
    .line_query    ('0),
    .line_error    (1'b0),
    .line_ids      ('0),
    .line_free     (),
    .ids_valid     (),
    .ids_query     (),
    .ids_batch     (),
    .ids_id        (),
    .ids_last      (),
    .ids_credit    (1'b0),
    .ret_valid     (1'b0),
    .ret_query     ('0),
    .ret_batch     (1'b0),
    .ret_id        ('0),
    .ret_dist      ('0),
    .ret_last      (1'b0),
    .ret_free      (),
    .res_valid     (),
    .res_query     (),
    .res_word      (),
    .res_last      (),
    .res_credit    (1'b0),
    .bist_start    (1'b0),
    .bist_done     (),
    .bist_fail     (),
    .stat_merge    (),
    .stat_merge_max()
  );

  for (genvar chain = 0; chain < 4; chain++) begin : g_chain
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
    $display("[%0t] scan: search_slice, scan_en high, four chains from X", $realtime);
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
