// Cycle budget bench

`timescale 1ns/1ps

// The sign-off bench may not reach inside the design, so this wrapper runs it
// unchanged and times the cache hits and merges from hierarchical probes.
module mz_tb_budget;

  mazurka_tb bench ();

  // AXI reads in flight
  int  reads_open = 0;
  wire reads_busy = reads_open != 0 || bench.m_axi_arvalid === 1'b1;

  always @(posedge bench.clk) begin
    if (bench.rst_n !== 1'b1) begin
      reads_open = 0;
    end else begin
      if (bench.m_axi_arvalid && bench.m_axi_arready) begin
        reads_open++;
      end
      if (bench.m_axi_rvalid && bench.m_axi_rready && bench.m_axi_rlast) begin
        reads_open--;
      end
    end
  end

  wire [3:0] requests = {bench.dut.u_slice3.req_valid, bench.dut.u_slice2.req_valid,
                         bench.dut.u_slice1.req_valid, bench.dut.u_slice0.req_valid};
  wire [3:0] lines = {bench.dut.u_slice3.line_valid, bench.dut.u_slice2.line_valid,
                      bench.dut.u_slice1.line_valid, bench.dut.u_slice0.line_valid};

  mz_tb_hit_probe #(.SLICE(0)) probe0 (
    .clk            (bench.clk),
    .rst_n          (bench.rst_n),
    .req_valid      (bench.dut.u_slice0.req_valid),
    .req_query      (bench.dut.u_slice0.req_query),
    .line_write     (bench.dut.u_slice0.u_line_buffer.line_valid && bench.dut.u_slice0.u_line_buffer.beats == '0),
    .line_query     (bench.dut.u_slice0.u_line_buffer.line_query),
    .line_error     (bench.dut.u_slice0.u_line_buffer.line_error),
    .line_held      (bench.dut.u_slice0.u_line_buffer.held),
    .requests       (requests),
    .lines          (lines),
    .own_line_query (bench.dut.u_slice0.line_query),
    .reads_busy     (reads_busy),
    .merge_start    (bench.dut.u_slice0.u_queue_merger.start),
    .merge_batch    (bench.dut.u_slice0.u_queue_merger.start_batch),
    .merge_done     (bench.dut.u_slice0.u_queue_merger.done)
  );

  mz_tb_hit_probe #(.SLICE(1)) probe1 (
    .clk            (bench.clk),
    .rst_n          (bench.rst_n),
    .req_valid      (bench.dut.u_slice1.req_valid),
    .req_query      (bench.dut.u_slice1.req_query),
    .line_write     (bench.dut.u_slice1.u_line_buffer.line_valid && bench.dut.u_slice1.u_line_buffer.beats == '0),
    .line_query     (bench.dut.u_slice1.u_line_buffer.line_query),
    .line_error     (bench.dut.u_slice1.u_line_buffer.line_error),
    .line_held      (bench.dut.u_slice1.u_line_buffer.held),
    .requests       (requests),
    .lines          (lines),
    .own_line_query (bench.dut.u_slice1.line_query),
    .reads_busy     (reads_busy),
    .merge_start    (bench.dut.u_slice1.u_queue_merger.start),
    .merge_batch    (bench.dut.u_slice1.u_queue_merger.start_batch),
    .merge_done     (bench.dut.u_slice1.u_queue_merger.done)
  );

  mz_tb_hit_probe #(.SLICE(2)) probe2 (
    .clk            (bench.clk),
    .rst_n          (bench.rst_n),
    .req_valid      (bench.dut.u_slice2.req_valid),
    .req_query      (bench.dut.u_slice2.req_query),
    .line_write     (bench.dut.u_slice2.u_line_buffer.line_valid && bench.dut.u_slice2.u_line_buffer.beats == '0),
    .line_query     (bench.dut.u_slice2.u_line_buffer.line_query),
    .line_error     (bench.dut.u_slice2.u_line_buffer.line_error),
    .line_held      (bench.dut.u_slice2.u_line_buffer.held),
    .requests       (requests),
    .lines          (lines),
    .own_line_query (bench.dut.u_slice2.line_query),
    .reads_busy     (reads_busy),
    .merge_start    (bench.dut.u_slice2.u_queue_merger.start),
    .merge_batch    (bench.dut.u_slice2.u_queue_merger.start_batch),
    .merge_done     (bench.dut.u_slice2.u_queue_merger.done)
  );

  mz_tb_hit_probe #(.SLICE(3)) probe3 (
    .clk            (bench.clk),
    .rst_n          (bench.rst_n),
    .req_valid      (bench.dut.u_slice3.req_valid),
    .req_query      (bench.dut.u_slice3.req_query),
    .line_write     (bench.dut.u_slice3.u_line_buffer.line_valid && bench.dut.u_slice3.u_line_buffer.beats == '0),
    .line_query     (bench.dut.u_slice3.u_line_buffer.line_query),
    .line_error     (bench.dut.u_slice3.u_line_buffer.line_error),
    .line_held      (bench.dut.u_slice3.u_line_buffer.held),
    .requests       (requests),
    .lines          (lines),
    .own_line_query (bench.dut.u_slice3.line_query),
    .reads_busy     (reads_busy),
    .merge_start    (bench.dut.u_slice3.u_queue_merger.start),
    .merge_batch    (bench.dut.u_slice3.u_queue_merger.start_batch),
    .merge_done     (bench.dut.u_slice3.u_queue_merger.done)
  );

  // Report the longest of each kind over the four slices
  final begin
    int hits_quiet;
    int hits_busy;
    int longest_quiet;
    int longest_busy;
    int merges;
    int longest_merge;
    hits_quiet = probe0.hits_quiet + probe1.hits_quiet + probe2.hits_quiet + probe3.hits_quiet;
    hits_busy = probe0.hits_busy + probe1.hits_busy + probe2.hits_busy + probe3.hits_busy;
    merges = probe0.merges + probe1.merges + probe2.merges + probe3.merges;
    longest_quiet = max4(probe0.longest_quiet, probe1.longest_quiet, probe2.longest_quiet, probe3.longest_quiet);
    longest_busy = max4(probe0.longest_busy, probe1.longest_busy, probe2.longest_busy, probe3.longest_busy);
    longest_merge = max4(probe0.longest_merge, probe1.longest_merge, probe2.longest_merge, probe3.longest_merge);
    $display("budget: %0d cache hits without contention, longest %0d cycles", hits_quiet, longest_quiet);
    $display("budget: %0d other lines delivered, longest %0d cycles from request", hits_busy, longest_busy);
    $display("budget: %0d batch merges timed, longest %0d cycles", merges, longest_merge);
    $display("FIGURE cache_hit_samples %0d", hits_quiet);
    if (hits_quiet > 0) begin
      $display("FIGURE cache_hit_cycles %0d", longest_quiet);
    end
    $display("FIGURE merge_samples %0d", merges);
    if (merges > 0) begin
      $display("FIGURE merge_probe_cycles %0d", longest_merge);
    end
  end

  function automatic int max4(int first, int second, int third, int fourth);
    int result;
    result = first;
    result = second > result ? second : result;
    result = third > result ? third : result;
    result = fourth > result ? fourth : result;
    return result;
  endfunction

endmodule
