// Batch issuer

module mz_issuer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // unvisited IDs from the corridors
  input  logic [3:0]   ids_valid,
  input  logic [11:0]  ids_query,
  input  logic [3:0]   ids_batch,
  input  logic [127:0] ids_id,
  input  logic [3:0]   ids_last,
  output logic [3:0]   ids_credit,

  // ID table write port
  input  logic         table_taken,
  output logic         table_write,
  output logic [5:0]   table_address,
  output logic [255:0] table_data,

  // distance requests
  output logic         dreq_valid,
  input  logic         dreq_ready,
  output logic [5:0]   dreq_tag,
  output logic [255:0] dreq_ids,

  // sent batches, one cycle after the transfer
  output logic         sent_valid,
  output logic [5:0]   sent_tag
);

  // Batch buffers
  logic [3:0]   batch_valid;
  logic [3:0]   batch_pop;
  logic [2:0]   batch_query [4];
  logic         batch_batch [4];
  logic [255:0] batch_ids   [4];

  for (genvar slice = 0; slice < 4; slice++) begin : g_collector
    mz_batch_collector u_collector (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (ids_valid[slice]),
      .in_query  (ids_query[3*slice +: 3]),
      .in_batch  (ids_batch[slice]),
      .in_id     (ids_id[32*slice +: 32]),
      .in_last   (ids_last[slice]),
      .out_pop   (batch_pop[slice]),
      .out_valid (batch_valid[slice]),
      .out_query (batch_query[slice]),
      .out_batch (batch_batch[slice]),
      .out_ids   (batch_ids[slice])
    );
  end

  // Round-robin pick among slices
  logic [1:0] priority_start;
  logic [1:0] pick;
  logic       pick_valid;
  logic       issue;

  always_comb begin
    pick_valid = 1'b0;
    pick       = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      logic [1:0] candidate;
      candidate = priority_start + 2'(offset);
      if (batch_valid[candidate]) begin
        pick_valid = 1'b1;
        pick       = candidate;
      end
    end
  end

  // Issue only into an empty request register and a free table port
  assign issue = pick_valid && !dreq_valid && !table_taken;

  always_comb begin
    batch_pop = '0;
    batch_pop[pick] = issue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_start <= '0;
    end else if (issue) begin
      priority_start <= pick + 2'd1;
    end
  end

  // Write the IDs of the tag into the table
  assign table_write   = issue;
  assign table_address = {pick, batch_query[pick], batch_batch[pick]};
  assign table_data    = batch_ids[pick];

  // Request register. The payload is loaded only while the valid is low, so
  // the ready input reaches the valid register alone.
  logic dreq_valid_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dreq_valid      <= 1'b0;
      dreq_valid_last <= 1'b0;
    end else begin
      dreq_valid_last <= dreq_valid;
      if (dreq_valid) begin
        dreq_valid <= !dreq_ready;
      end else begin
        dreq_valid <= issue;
      end
    end
  end

  logic request_gated_clk;

  mz_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (request_gated_clk)
  );

  always_ff @(posedge request_gated_clk) begin
    dreq_tag <= table_address;
    dreq_ids <= table_data;
  end

  // Report the sent batch and return its credit
  assign sent_valid = dreq_valid_last && !dreq_valid;
  assign sent_tag   = dreq_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ids_credit <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        ids_credit[slice] <= sent_valid && (sent_tag[5:4] == 2'(slice));
      end
    end
  end

endmodule
