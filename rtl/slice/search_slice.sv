// Search slice

module search_slice #(
  parameter int RETURN_BATCHES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  // scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // query commands
  input  logic         cmd_valid,
  input  logic [2:0]   cmd_query,
  input  logic [31:0]  cmd_entry,
  input  logic [6:0]   cmd_length,
  input  logic [6:0]   cmd_count,
  input  logic [7:0]   cmd_hop_limit,

  // expansion requests
  output logic         req_valid,
  output logic [2:0]   req_query,
  output logic [31:0]  req_node,

  // neighbor lines
  input  logic         line_valid,
  input  logic [2:0]   line_query,
  input  logic         line_error,
  input  logic [127:0] line_ids,
  output logic         line_free,

  // unvisited IDs
  output logic         ids_valid,
  output logic [2:0]   ids_query,
  output logic         ids_batch,
  output logic [31:0]  ids_id,
  output logic         ids_last,
  input  logic         ids_credit,

  // distance returns
  input  logic         ret_valid,
  input  logic [2:0]   ret_query,
  input  logic         ret_batch,
  input  logic [31:0]  ret_id,
  input  logic [31:0]  ret_dist,
  input  logic         ret_last,
  output logic         ret_free,

  // results
  output logic         res_valid,
  output logic [2:0]   res_query,
  output logic [31:0]  res_word,
  output logic         res_last,
  input  logic         res_credit,

  // memory BIST
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,

  // statistics
  output logic         stat_merge,
  output logic [7:0]   stat_merge_max
);

  logic reset_n;

  // Register the reset once at the pin
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = '0;

  // Input registers
  logic         cmd_valid_q;
  logic [2:0]   cmd_query_q;
  logic [31:0]  cmd_entry_q;
  logic [6:0]   cmd_length_q;
  logic [6:0]   cmd_count_q;
  logic [7:0]   cmd_hop_limit_q;
  logic         ids_credit_q;
  logic         ret_valid_q;
  logic [2:0]   ret_query_q;
  logic         ret_batch_q;
  logic [31:0]  ret_id_q;
  logic [30:0]  ret_dist_q;
  logic         ret_last_q;
  logic         res_credit_q;
  logic         bist_start_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid_q  <= 1'b0;
      ids_credit_q <= 1'b0;
      ret_valid_q  <= 1'b0;
      res_credit_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      cmd_valid_q  <= cmd_valid;
      ids_credit_q <= ids_credit;
      ret_valid_q  <= ret_valid;
      res_credit_q <= res_credit;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    cmd_query_q     <= cmd_query;
    cmd_entry_q     <= cmd_entry;
    cmd_length_q    <= cmd_length;
    cmd_count_q     <= cmd_count;
    cmd_hop_limit_q <= cmd_hop_limit;
    ret_query_q     <= ret_query;
    ret_batch_q     <= ret_batch;
    ret_id_q        <= ret_id;
    ret_dist_q      <= ret_dist[30:0];
    ret_last_q      <= ret_last;
  end

  // Query control
  logic             clear_valid;
  logic [2:0]       clear_query;
  logic [31:0]      clear_entry;
  logic             clear_taken;
  logic             push_valid;
  logic             push_end;
  logic [2:0]       push_query;
  logic [31:0]      push_id;
  logic             opened_valid;
  logic [2:0]       opened_query;
  logic             error_valid;
  logic [2:0]       error_query;
  logic             req_next_valid;
  logic [2:0]       req_next_query;
  logic [31:0]      req_next_node;
  logic             merge_busy;
  logic [2:0]       merge_query;
  logic             merge_done;
  logic             merge_batch;
  logic             merge_last;
  logic [6:0]       merge_length;
  logic             merge_pick_found;
  logic [31:0]      merge_pick;
  logic [7:0]       mark_request;
  logic [7:0]       last_batch;
  logic [7:0]       hops_left;
  logic [7:0]       end_pending;
  logic             drain_start;
  logic [2:0]       drain_start_query;
  logic             drain_done;
  logic [2:0]       drain_query;
  logic [7:0][6:0]  queue_length;
  logic [7:0][6:0]  search_length;
  logic [7:0][6:0]  result_count;
  logic [7:0][7:0]  hops;
  logic [7:0]       bank_select;
  logic [7:0]       axi_error;

  slice_query_control u_query_control (
    .clk              (clk),
    .reset_n          (reset_n),
    .cmd_valid        (cmd_valid_q),
    .cmd_query        (cmd_query_q),
    .cmd_entry        (cmd_entry_q),
    .cmd_length       (cmd_length_q),
    .cmd_count        (cmd_count_q),
    .cmd_hop_limit    (cmd_hop_limit_q),
    .clear_valid      (clear_valid),
    .clear_query      (clear_query),
    .clear_entry      (clear_entry),
    .clear_taken      (clear_taken),
    .filtered_valid   (push_end),
    .filtered_query   (push_query),
    .opened_valid     (opened_valid),
    .opened_query     (opened_query),
    .error_valid      (error_valid),
    .error_query      (error_query),
    .req_valid        (req_next_valid),
    .req_query        (req_next_query),
    .req_node         (req_next_node),
    .merge_busy       (merge_busy),
    .merge_query      (merge_query),
    .merge_done       (merge_done),
    .merge_batch      (merge_batch),
    .merge_last       (merge_last),
    .merge_length     (merge_length),
    .merge_pick_found (merge_pick_found),
    .merge_pick       (merge_pick),
    .mark_request     (mark_request),
    .last_batch       (last_batch),
    .hops_left        (hops_left),
    .end_pending      (end_pending),
    .drain_start      (drain_start),
    .start_query      (drain_start_query),
    .drain_done       (drain_done),
    .drain_query      (drain_query),
    .queue_length     (queue_length),
    .search_length    (search_length),
    .result_count     (result_count),
    .hops             (hops),
    .bank_select      (bank_select),
    .axi_error        (axi_error)
  );

  // Line buffer
  // Its beat registers take the line straight from the pins, so that they are the input register of the line and a
  // cache hit needs no extra stage to reach the buffer.
  logic               line_next_free;
  logic               line_held;
  logic [2:0]         line_held_query;
  logic [3:0]         line_beats;
  logic [31:0][31:0]  line_buffer_ids;
  logic               release_line;

  slice_line_buffer u_line_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .line_valid   (line_valid),
    .line_query   (line_query),
    .line_error   (line_error),
    .line_ids     (line_ids),
    .line_free    (line_next_free),
    .error_valid  (error_valid),
    .error_query  (error_query),
    .held         (line_held),
    .held_query   (line_held_query),
    .beats        (line_beats),
    .ids          (line_buffer_ids),
    .release_line (release_line)
  );

  // Visited filter
  logic               packer_room;
  logic [1:0]         filter_ce;
  logic [1:0]         filter_we;
  logic [1:0][7:0]    filter_addr;
  logic [1:0][127:0]  filter_wdata;
  logic [1:0][127:0]  filter_rdata;

  slice_visited_filter u_visited_filter (
    .clk          (clk),
    .reset_n      (reset_n),
    .held         (line_held),
    .held_query   (line_held_query),
    .beats        (line_beats),
    .ids          (line_buffer_ids),
    .release_line (release_line),
    .clear_valid  (clear_valid),
    .clear_query  (clear_query),
    .clear_entry  (clear_entry),
    .clear_taken  (clear_taken),
    .packer_room  (packer_room),
    .push_valid   (push_valid),
    .push_end     (push_end),
    .push_query   (push_query),
    .push_id      (push_id),
    .bank_ce      (filter_ce),
    .bank_we      (filter_we),
    .bank_addr    (filter_addr),
    .bank_wdata   (filter_wdata),
    .bank_rdata   (filter_rdata)
  );

  // Batch packer
  logic        ids_next_valid;
  logic [2:0]  ids_next_query;
  logic        ids_next_batch;
  logic [31:0] ids_next_id;
  logic        ids_next_last;
  logic        returned_valid;
  logic [2:0]  returned_query;
  logic        returned_batch;

  slice_batch_packer u_batch_packer (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .push_valid     (push_valid),
    .push_end       (push_end),
    .push_query     (push_query),
    .push_id        (push_id),
    .room           (packer_room),
    .opened_valid   (opened_valid),
    .opened_query   (opened_query),
    .ids_valid      (ids_next_valid),
    .ids_query      (ids_next_query),
    .ids_batch      (ids_next_batch),
    .ids_id         (ids_next_id),
    .ids_last       (ids_next_last),
    .ids_credit     (ids_credit_q),
    .returned_valid (returned_valid),
    .returned_query (returned_query),
    .returned_batch (returned_batch)
  );

  // Return buffer
  logic             ret_next_free;
  logic             returns_valid;
  logic [2:0]       returns_query;
  logic [7:0][63:0] returns_keys;
  logic             returns_take;

  slice_return_buffer #(
    .RETURN_BATCHES (RETURN_BATCHES)
  ) u_return_buffer (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .ret_valid      (ret_valid_q),
    .ret_query      (ret_query_q),
    .ret_batch      (ret_batch_q),
    .ret_id         (ret_id_q),
    .ret_dist       (ret_dist_q),
    .ret_last       (ret_last_q),
    .ret_free       (ret_next_free),
    .returned_valid (returned_valid),
    .returned_query (returned_query),
    .returned_batch (returned_batch),
    .out_valid      (returns_valid),
    .out_query      (returns_query),
    .out_keys       (returns_keys),
    .out_take       (returns_take)
  );

  // Batch sorter
  logic             sorted_valid;
  logic [2:0]       sorted_query;
  logic [7:0][63:0] sorted_keys;
  logic             sorted_take;

  slice_batch_sorter u_batch_sorter (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (returns_valid),
    .in_query  (returns_query),
    .in_keys   (returns_keys),
    .in_take   (returns_take),
    .out_valid (sorted_valid),
    .out_query (sorted_query),
    .out_keys  (sorted_keys),
    .out_take  (sorted_take)
  );

  // Queue merger
  logic              drain_read;
  logic              drain_bank;
  logic [7:0]        drain_addr;
  logic              drain_grant;
  logic [1:0]        queue_ce;
  logic [1:0]        queue_we;
  logic [1:0][7:0]   queue_addr;
  logic [1:0][127:0] queue_wdata;
  logic [1:0][127:0] queue_rdata;
  logic              merge_stat;
  logic [7:0]        merge_stat_max;

  slice_queue_merger u_queue_merger (
    .clk             (clk),
    .reset_n         (reset_n),
    .batch_valid     (sorted_valid),
    .batch_query     (sorted_query),
    .batch_keys      (sorted_keys),
    .batch_take      (sorted_take),
    .mark_request    (mark_request),
    .last_batch      (last_batch),
    .hops_left       (hops_left),
    .queue_length    (queue_length),
    .search_length   (search_length),
    .bank_select     (bank_select),
    .drain_read      (drain_read),
    .drain_bank      (drain_bank),
    .drain_addr      (drain_addr),
    .drain_grant     (drain_grant),
    .bank_ce         (queue_ce),
    .bank_we         (queue_we),
    .bank_addr       (queue_addr),
    .bank_wdata      (queue_wdata),
    .bank_rdata      (queue_rdata),
    .busy            (merge_busy),
    .query           (merge_query),
    .done            (merge_done),
    .done_batch      (merge_batch),
    .done_last       (merge_last),
    .done_length     (merge_length),
    .done_pick_found (merge_pick_found),
    .done_pick       (merge_pick),
    .stat_merge      (merge_stat),
    .stat_merge_max  (merge_stat_max)
  );

  // Result drain
  logic        res_next_valid;
  logic [2:0]  res_next_query;
  logic [31:0] res_next_word;
  logic        res_next_last;

  slice_result_drain u_result_drain (
    .clk          (clk),
    .reset_n      (reset_n),
    .end_pending  (end_pending),
    .queue_length (queue_length),
    .result_count (result_count),
    .hops         (hops),
    .bank_select  (bank_select),
    .axi_error    (axi_error),
    .drain_start  (drain_start),
    .start_query  (drain_start_query),
    .drain_done   (drain_done),
    .drain_query  (drain_query),
    .drain_read   (drain_read),
    .drain_bank   (drain_bank),
    .drain_addr   (drain_addr),
    .drain_grant  (drain_grant),
    .bank_rdata   (queue_rdata),
    .res_valid    (res_next_valid),
    .res_query    (res_next_query),
    .res_word     (res_next_word),
    .res_last     (res_next_last),
    .res_credit   (res_credit_q)
  );

  // Slice BIST
  logic               bist_active;
  logic               bist_next_done;
  logic [3:0]         bist_next_fail;
  logic               bist_ce;
  logic               bist_we;
  logic [7:0]         bist_addr;
  logic [127:0]       bist_wdata;
  logic [3:0][127:0]  bist_rdata;

  slice_bist u_bist (
    .clk       (clk),
    .reset_n   (reset_n),
    .start     (bist_start_q),
    .active    (bist_active),
    .done      (bist_next_done),
    .fail      (bist_next_fail),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_addr),
    .mem_wdata (bist_wdata),
    .mem_rdata (bist_rdata)
  );

  assign bist_rdata = {filter_rdata[1], filter_rdata[0], queue_rdata[1], queue_rdata[0]};

  // Memories
  mz_sram_256x128 u_queue_a (
    .clk         (clk),
    .ce          (queue_ce[0]),
    .we          (queue_we[0]),
    .addr        (queue_addr[0]),
    .wdata       (queue_wdata[0]),
    .rdata       (queue_rdata[0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  mz_sram_256x128 u_queue_b (
    .clk         (clk),
    .ce          (queue_ce[1]),
    .we          (queue_we[1]),
    .addr        (queue_addr[1]),
    .wdata       (queue_wdata[1]),
    .rdata       (queue_rdata[1]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  mz_sram_256x128 u_filter0 (
    .clk         (clk),
    .ce          (filter_ce[0]),
    .we          (filter_we[0]),
    .addr        (filter_addr[0]),
    .wdata       (filter_wdata[0]),
    .rdata       (filter_rdata[0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  mz_sram_256x128 u_filter1 (
    .clk         (clk),
    .ce          (filter_ce[1]),
    .we          (filter_we[1]),
    .addr        (filter_addr[1]),
    .wdata       (filter_wdata[1]),
    .rdata       (filter_rdata[1]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // Output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid      <= 1'b0;
      line_free      <= 1'b0;
      ids_valid      <= 1'b0;
      ret_free       <= 1'b0;
      res_valid      <= 1'b0;
      bist_done      <= 1'b0;
      bist_fail      <= '0;
      stat_merge     <= 1'b0;
      stat_merge_max <= '0;
    end else begin
      req_valid      <= req_next_valid;
      line_free      <= line_next_free;
      ids_valid      <= ids_next_valid;
      ret_free       <= ret_next_free;
      res_valid      <= res_next_valid;
      bist_done      <= bist_next_done;
      bist_fail      <= bist_next_fail;
      stat_merge     <= merge_stat;
      stat_merge_max <= merge_stat_max;
    end
  end

  always_ff @(posedge clk) begin
    req_query <= req_next_query;
    req_node  <= req_next_node;
    ids_query <= ids_next_query;
    ids_batch <= ids_next_batch;
    ids_id    <= ids_next_id;
    ids_last  <= ids_next_last;
    res_query <= res_next_query;
    res_word  <= res_next_word;
    res_last  <= res_next_last;
  end

endmodule
