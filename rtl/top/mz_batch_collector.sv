// Batch collector of one slice

module mz_batch_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // unvisited IDs from the corridor
  input  logic         in_valid,
  input  logic [2:0]   in_query,
  input  logic         in_batch,
  input  logic [31:0]  in_id,
  input  logic         in_last,

  // oldest complete batch
  input  logic         out_pop,
  output logic         out_valid,
  output logic [2:0]   out_query,
  output logic         out_batch,
  output logic [255:0] out_ids
);

  logic [1:0]   complete;
  logic         write_index;
  logic         read_index;
  logic [255:0] entry_ids   [2];
  logic [2:0]   entry_query [2];
  logic [1:0]   entry_batch;

  // Shift each beat into its entry, so that beat j ends in bits 32j+31:32j
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         gated_clk;
    logic [255:0] ids;
    logic [2:0]   query;
    logic         batch;

    mz_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && (write_index == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      ids   <= {in_id, ids[255:32]};
      query <= in_query;
      batch <= in_batch;
    end

    assign entry_ids[entry]   = ids;
    assign entry_query[entry] = query;
    assign entry_batch[entry] = batch;
  end

  // Track complete entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete    <= '0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
    end else begin
      if (in_valid && in_last) begin
        complete[write_index] <= 1'b1;
        write_index           <= !write_index;
      end
      if (out_pop) begin
        complete[read_index] <= 1'b0;
        read_index           <= !read_index;
      end
    end
  end

  assign out_valid = complete[read_index];
  assign out_query = entry_query[read_index];
  assign out_batch = entry_batch[read_index];
  assign out_ids   = entry_ids[read_index];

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

  // Check the credits
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(in_valid && complete[write_index])) else $error("mz_batch_collector: batch beyond the two credits");
      assert (!(out_pop && !complete[read_index])) else $error("mz_batch_collector: pop of an incomplete batch");
    end
  end

endmodule
