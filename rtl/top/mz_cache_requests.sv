// Cache request table of one slice

module mz_cache_requests (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic [2:0]  req_query,
  input  logic [31:0] req_node,

  input  logic        can_stream,

  output logic        pick_valid,
  output logic [2:0]  pick_query,
  output logic [31:0] pick_node,
  output logic        pick_failed,
  output logic        pick_own_read,
  output logic        pick_merged,
  input  logic        pick,
  input  logic        pick_blocked,

  input  logic        result_valid,
  input  logic [2:0]  result_query,
  input  logic [2:0]  result_state,
  input  logic [3:0]  result_read,
  input  logic        result_own_read,
  input  logic        result_merged,

  input  logic [15:0] read_done,
  input  logic [15:0] read_failed,
  input  logic [15:0] read_held,
  input  logic [15:0] read_free,

  input  logic        stream_done,
  input  logic [2:0]  stream_query,
  input  logic        stream_start_late,

  input  logic        line_first,
  input  logic [2:0]  line_first_query
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] READY  = 3'd1;
  localparam logic [2:0] PARKED = 3'd2;
  localparam logic [2:0] LOOKUP = 3'd3;
  localparam logic [2:0] WAIT   = 3'd4;
  localparam logic [2:0] ERROR  = 3'd5;
  localparam logic [2:0] STREAM = 3'd6;

  logic [2:0]  state    [8];
  logic [3:0]  read     [8];
  logic        failed   [8];
  logic        own_read [8];
  logic        merged   [8];
  logic [31:0] node     [8];
  logic [7:0]  eligible;
  logic [7:0]  after_pick;

  // Store the node only when a request arrives
  logic node_clk;

  mz_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk) begin
    node[req_query] <= req_node;
  end

  // Find requests that may be looked up
  always_comb begin
    for (int query = 0; query < 8; query++) begin
      eligible[query] = (state[query] == READY) ||
                        (((state[query] == PARKED) || (state[query] == ERROR)) && can_stream);
    end
  end

  // Pick round robin, the lowest eligible query above the last pick first
  // The pick is one-hot, so the node and flags are an OR over the queries rather than a mux on an encoded query.
  logic [7:0] pick_onehot;

  always_comb begin
    logic [7:0] above;
    logic [7:0] choose;
    logic [7:0] lower;
    above      = eligible & after_pick;
    choose     = (above != '0) ? above : eligible;
    pick_valid = eligible != '0;
    lower      = '0;
    for (int query = 1; query < 8; query++) begin
      lower[query] = lower[query-1] || choose[query-1];
    end
    pick_onehot   = choose & ~lower;
    pick_query    = '0;
    pick_node     = '0;
    pick_failed   = 1'b0;
    pick_own_read = 1'b0;
    pick_merged   = 1'b0;
    for (int query = 0; query < 8; query++) begin
      if (pick_onehot[query]) begin
        pick_query = pick_query | 3'(query);
      end
      pick_node     = pick_node | ({32{pick_onehot[query]}} & node[query]);
      pick_failed   = pick_failed || (pick_onehot[query] && failed[query]);
      pick_own_read = pick_own_read || (pick_onehot[query] && own_read[query]);
      pick_merged   = pick_merged || (pick_onehot[query] && merged[query]);
    end
  end

  // Step each request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_pick <= '0;
      for (int query = 0; query < 8; query++) begin
        state[query]    <= IDLE;
        read[query]     <= '0;
        failed[query]   <= 1'b0;
        own_read[query] <= 1'b0;
        merged[query]   <= 1'b0;
      end
    end else begin
      if (pick) begin
        for (int query = 0; query < 8; query++) begin
          after_pick[query] <= 3'(query) > pick_query;
        end
      end
      for (int query = 0; query < 8; query++) begin
        case (state[query])
          IDLE: begin
            if (req_valid && req_query == 3'(query)) begin
              state[query]    <= READY;
              failed[query]   <= 1'b0;
              own_read[query] <= 1'b0;
              merged[query]   <= 1'b0;
            end
          end
          READY, PARKED, ERROR: begin
            if (pick && pick_query == 3'(query)) begin
              state[query] <= LOOKUP;
            end
          end
          LOOKUP: begin
            if (result_valid && result_query == 3'(query)) begin
              state[query]  <= result_state;
              read[query]   <= result_read;
              merged[query] <= result_merged;
              if (result_own_read) begin
                own_read[query] <= 1'b1;
              end
            end
          end
          WAIT: begin
            if (read_done[read[query]] && read_held[read[query]]) begin
              if (merged[query]) begin
                state[query] <= READY;
              end
            end else if (read_done[read[query]]) begin
              state[query]  <= (read_failed[read[query]] && merged[query]) ? ERROR : READY;
              failed[query] <= read_failed[read[query]] && merged[query];
              merged[query] <= 1'b0;
            end else if (read_free[read[query]]) begin
              state[query]  <= READY;
              merged[query] <= 1'b0;
            end
          end
          STREAM: begin
            if (stream_done && stream_query == 3'(query)) begin
              state[query] <= IDLE;
            end
          end
          default: begin
            state[query] <= IDLE;
          end
        endcase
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
      reset_low <= rst_n ? 3'd0 : reset_low + 3'd1;
    end
  end

  // Check the protocol of the request port
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!req_valid || state[req_query] == IDLE)
        else $error("cache: request for query %0d while one is outstanding", req_query);
      assert (!result_valid || state[result_query] == LOOKUP)
        else $error("cache: lookup result for query %0d that was not looked up", result_query);
    end
  end

  // Check the hit latency of a request that meets no contention. The age
  // counts from the cycle after the request arrives, so a line that starts
  // five cycles after the request at the port shows an age of 4.
  logic [3:0] age       [8];
  logic       contended [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int query = 0; query < 8; query++) begin
        age[query]       <= '0;
        contended[query] <= 1'b1;
      end
    end else begin
      for (int query = 0; query < 8; query++) begin
        if (req_valid && req_query == 3'(query)) begin
          age[query]       <= '0;
          contended[query] <= 1'b0;
        end else begin
          if (age[query] != 4'hf) begin
            age[query] <= age[query] + 4'd1;
          end
          if (state[query] == READY && !(pick && pick_query == 3'(query)) && pick_blocked) begin
            contended[query] <= 1'b1;
          end
          if (state[query] == LOOKUP && result_valid && result_query == 3'(query) &&
              result_state != STREAM) begin
            contended[query] <= 1'b1;
          end
          if (state[query] != READY && state[query] != LOOKUP && state[query] != STREAM &&
              state[query] != IDLE) begin
            contended[query] <= 1'b1;
          end
          if (stream_start_late && stream_query == 3'(query)) begin
            contended[query] <= 1'b1;
          end
        end
      end
    end
  end

  // Check only out of reset, so that an unknown reset after power-up skips the check
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!line_first || contended[line_first_query] || age[line_first_query] <= 4'd4)
        else $error("cache: hit without contention took %0d cycles", age[line_first_query] + 1);
    end
  end

endmodule
