// Query control

module slice_query_control (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             cmd_valid,
  input  logic [2:0]       cmd_query,
  input  logic [31:0]      cmd_entry,
  input  logic [6:0]       cmd_length,
  input  logic [6:0]       cmd_count,
  input  logic [7:0]       cmd_hop_limit,

  output logic             clear_valid,
  output logic [2:0]       clear_query,
  output logic [31:0]      clear_entry,
  input  logic             clear_taken,

  input  logic             filtered_valid,
  input  logic [2:0]       filtered_query,
  input  logic             opened_valid,
  input  logic [2:0]       opened_query,
  input  logic             error_valid,
  input  logic [2:0]       error_query,

  output logic             req_valid,
  output logic [2:0]       req_query,
  output logic [31:0]      req_node,

  input  logic             merge_busy,
  input  logic [2:0]       merge_query,
  input  logic             merge_done,
  input  logic             merge_batch,
  input  logic             merge_last,
  input  logic [6:0]       merge_length,
  input  logic             merge_pick_found,
  input  logic [31:0]      merge_pick,
  output logic [7:0]       mark_request,
  output logic [7:0]       last_batch,
  output logic [7:0]       hops_left,

  output logic [7:0]       end_pending,
  input  logic             drain_start,
  input  logic [2:0]       start_query,
  input  logic             drain_done,
  input  logic [2:0]       drain_query,

  output logic [7:0][6:0]  queue_length,
  output logic [7:0][6:0]  search_length,
  output logic [7:0][6:0]  result_count,
  output logic [7:0][7:0]  hops,
  output logic [7:0]       bank_select,
  output logic [7:0]       axi_error
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_CLEARING,
    PHASE_EXPAND,
    PHASE_END,
    PHASE_DRAIN
  } phase_t;

  phase_t [7:0]      phase;
  logic [7:0][31:0]  node;
  logic [7:0][7:0]   hop_limit;
  logic [7:0]        req_pending;
  logic [7:0]        filter_done;
  logic [7:0][2:0]   open_batches;
  logic [7:0]        opened;
  logic [7:0]        merged;

  logic [2:0] clear_pick;
  logic       clear_any;
  logic [2:0] req_pick;
  logic       req_any;

  // Pick the lowest query waiting for a filter clear
  always_comb begin
    clear_any  = 1'b0;
    clear_pick = '0;
    for (int query = 7; query >= 0; query--) begin
      if (phase[query] == PHASE_CLEAR) begin
        clear_any  = 1'b1;
        clear_pick = 3'(query);
      end
    end
  end

  assign clear_valid = clear_any;
  assign clear_query = clear_pick;
  assign clear_entry = node[clear_pick];

  // Pick the lowest query with an expansion request to send
  always_comb begin
    req_any  = 1'b0;
    req_pick = '0;
    for (int query = 7; query >= 0; query--) begin
      if (req_pending[query]) begin
        req_any  = 1'b1;
        req_pick = 3'(query);
      end
    end
  end

  assign req_valid = req_any;
  assign req_query = req_pick;
  assign req_node  = node[req_pick];

  // Derive merge and drain requests
  // A batch is the last of its expansion when the list is filtered and no other batch of it is open. An expansion that
  // ends with no open batch asks for a marking pass, which also covers a list whose last batch merged before the filter
  // finished.
  always_comb begin
    for (int query = 0; query < 8; query++) begin
      mark_request[query] = (phase[query] == PHASE_EXPAND) && filter_done[query] && (open_batches[query] == '0)
                            && !(merge_busy && (merge_query == 3'(query)));
      last_batch[query]   = filter_done[query] && (open_batches[query] == 3'd1);
      hops_left[query]    = hops[query] != hop_limit[query];
      end_pending[query]  = phase[query] == PHASE_END;
      opened[query]       = opened_valid && (opened_query == 3'(query));
      merged[query]       = merge_done && merge_batch && (merge_query == 3'(query));
    end
  end

  // Update each query's state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase        <= {8{PHASE_IDLE}};
      req_pending  <= '0;
      filter_done  <= '0;
      open_batches <= '0;
      axi_error    <= '0;
      bank_select  <= '0;
    end else begin
      for (int query = 0; query < 8; query++) begin
        if (cmd_valid && (cmd_query == 3'(query))) begin
          phase[query]        <= PHASE_CLEAR;
          req_pending[query]  <= 1'b0;
          filter_done[query]  <= 1'b0;
          open_batches[query] <= '0;
          axi_error[query]    <= 1'b0;
        end

        if (clear_taken && (clear_pick == 3'(query))) begin
          phase[query] <= PHASE_CLEARING;
        end

        if (filtered_valid && (filtered_query == 3'(query))) begin
          filter_done[query] <= 1'b1;
          if (phase[query] == PHASE_CLEARING) begin
            phase[query] <= PHASE_EXPAND;
          end
        end

        if (req_any && (req_pick == 3'(query))) begin
          req_pending[query] <= 1'b0;
        end

        if (opened[query] && !merged[query]) begin
          open_batches[query] <= open_batches[query] + 3'd1;
        end else if (merged[query] && !opened[query]) begin
          open_batches[query] <= open_batches[query] - 3'd1;
        end

        if (merge_done && (merge_query == 3'(query))) begin
          bank_select[query] <= !bank_select[query];
        end

        if (merge_done && merge_last && (merge_query == 3'(query))) begin
          if (merge_pick_found) begin
            req_pending[query] <= 1'b1;
            filter_done[query] <= 1'b0;
          end else begin
            phase[query] <= PHASE_END;
          end
        end

        if (error_valid && (error_query == 3'(query))) begin
          phase[query]     <= PHASE_END;
          axi_error[query] <= 1'b1;
        end

        if (drain_start && (start_query == 3'(query))) begin
          phase[query] <= PHASE_DRAIN;
        end

        if (drain_done && (drain_query == 3'(query))) begin
          phase[query] <= PHASE_IDLE;
        end
      end
    end
  end

  // Keep the parameters, counts and node of each query
  always_ff @(posedge clk) begin
    for (int query = 0; query < 8; query++) begin
      if (cmd_valid && (cmd_query == 3'(query))) begin
        node[query]          <= cmd_entry;
        search_length[query] <= cmd_length;
        result_count[query]  <= cmd_count;
        hop_limit[query]     <= cmd_hop_limit;
        hops[query]          <= '0;
        queue_length[query]  <= '0;
      end else if (merge_done && (merge_query == 3'(query))) begin
        queue_length[query] <= merge_length;
        if (merge_last && merge_pick_found) begin
          node[query] <= merge_pick;
          hops[query] <= hops[query] + 8'd1;
        end
      end
    end
  end

  // Check only after a whole reset. At power-up the reset pipeline can show a
  // short low pulse from its own random state, so the checks wait for four low
  // cycles in a row.
  bit [2:0] reset_low;
  logic     reset_seen;

  initial reset_low = 3'd0;

  assign reset_seen = (reset_low == 3'd4);

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_low <= reset_n ? 3'd0 : reset_low + 3'd1;
    end
  end

  // Check the event order
  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      if (cmd_valid) begin
        assert (phase[cmd_query] == PHASE_IDLE)
          else $error("command for busy query %0d", cmd_query);
      end
      if (merge_done && merge_batch) begin
        assert (open_batches[merge_query] != '0)
          else $error("merge of query %0d with no open batch", merge_query);
      end
    end
  end

endmodule
