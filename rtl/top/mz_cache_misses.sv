// Cache miss table and AXI read manager

module mz_cache_misses (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic [40:0]    base_line,
  input  logic           clear_start,
  input  logic           bist_active,

  // lookup compare and allocation
  input  logic [31:0]    lookup_node,
  output logic           index_hit,
  output logic [3:0]     index_read,
  output logic           index_done,
  output logic           index_held,
  output logic           index_same_node,
  output logic           entry_free,
  output logic [3:0]     free_read,
  input  logic           allocate,
  input  logic           allocate_stale,
  input  logic           add_waiter,
  input  logic           drop_waiter,

  // tag writes
  output logic           invalidate_request,
  output logic [6:0]     invalidate_index,
  output logic           fill_last,
  output logic           validate,
  output logic [31:0]    validate_node,

  // data writes
  output logic           fill_write,
  output logic [7:0]     fill_row,
  output logic [511:0]   fill_data,

  // lines being streamed
  input  logic [1:0]     stream_hold,
  input  logic [13:0]    stream_index,

  // waiters
  output logic [15:0]    read_done,
  output logic [15:0]    read_failed,
  output logic [15:0]    read_held,
  output logic [15:0]    read_free,

  // AXI4 read manager
  output logic           m_axi_arvalid,
  input  logic           m_axi_arready,
  output logic [47:0]    m_axi_araddr,
  output logic [3:0]     m_axi_arid,
  input  logic           m_axi_rvalid,
  output logic           m_axi_rready,
  input  logic [511:0]   m_axi_rdata,
  input  logic [3:0]     m_axi_rid,
  input  logic           m_axi_rerror,
  input  logic           m_axi_rlast,

  output logic           stat_miss,
  output logic           stat_axi_error
);

  localparam logic [2:0] FREE  = 3'd0;
  localparam logic [2:0] ALLOC = 3'd1;
  localparam logic [2:0] ISSUE = 3'd2;
  localparam logic [2:0] OUT   = 3'd3;
  localparam logic [2:0] HELD  = 3'd4;

  logic [2:0]  state  [16];
  logic [5:0]  waiters [16];
  logic        second [16];
  logic        failed [16];
  logic        stale  [16];
  logic        done   [16];
  logic [31:0] node   [16];

  // Match the lookup's index, which has at most one read
  // The match is one-hot, so each field is an OR over the entries rather than a priority chain.
  logic [15:0] index_match;

  always_comb begin
    index_read      = '0;
    index_done      = 1'b0;
    index_held      = 1'b0;
    index_same_node = 1'b0;
    for (int read = 0; read < 16; read++) begin
      index_match[read] = (state[read] != FREE) && (node[read][6:0] == lookup_node[6:0]);
      if (index_match[read]) begin
        index_read = index_read | 4'(read);
      end
      index_done      = index_done || (index_match[read] && done[read]);
      index_held      = index_held || (index_match[read] && (state[read] == HELD));
      index_same_node = index_same_node || (index_match[read] && (node[read][31:7] == lookup_node[31:7]));
    end
    index_hit = index_match != '0;
  end

  // Find a free entry
  always_comb begin
    entry_free = 1'b0;
    free_read  = '0;
    for (int read = 15; read >= 0; read--) begin
      if (state[read] == FREE) begin
        entry_free = 1'b1;
        free_read  = 4'(read);
      end
    end
  end

  // Store the node of a new read
  logic node_clk;

  mz_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk) begin
    node[free_read] <= lookup_node;
  end

  // Pick a tag to invalidate
  logic [3:0] invalidate_read;

  always_comb begin
    invalidate_request = 1'b0;
    invalidate_read    = '0;
    for (int read = 15; read >= 0; read--) begin
      if (state[read] == ALLOC) begin
        invalidate_request = 1'b1;
        invalidate_read    = 4'(read);
      end
    end
  end

  assign invalidate_index = node[invalidate_read][6:0];

  // Hold a read while its index is being streamed, because the fill would
  // overwrite the line under the stream. The pick is registered one cycle
  // ahead of AR to keep the address adder off the compare path.
  logic       pick_valid;
  logic [3:0] pick_read;
  logic       issue_valid;
  logic [3:0] issue_read;
  logic       issue_load;
  logic       ar_load;

  always_comb begin
    logic held;
    pick_valid = 1'b0;
    pick_read  = '0;
    for (int read = 15; read >= 0; read--) begin
      held = (stream_hold[0] && stream_index[6:0]  == node[read][6:0]) ||
             (stream_hold[1] && stream_index[13:7] == node[read][6:0]);
      if (state[read] == ISSUE && !held) begin
        pick_valid = 1'b1;
        pick_read  = 4'(read);
      end
    end
  end

  assign ar_load    = !m_axi_arvalid || m_axi_arready;
  assign issue_load = (!issue_valid || ar_load) && pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_read  <= '0;
    end else if (!issue_valid || ar_load) begin
      issue_valid <= pick_valid;
      issue_read  <= pick_read;
    end
  end

  // Capture read beats
  logic       beat_valid;
  logic [3:0] beat_read;
  logic       beat_bad;
  logic       beat_last;
  logic       beat_clk;

  mz_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (m_axi_rvalid && m_axi_rready),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    fill_data <= m_axi_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      beat_valid   <= 1'b0;
      beat_read    <= '0;
      beat_bad     <= 1'b0;
      beat_last    <= 1'b0;
    end else begin
      m_axi_rready <= !bist_active;
      beat_valid   <= m_axi_rvalid && m_axi_rready;
      beat_read    <= m_axi_rid;
      beat_bad     <= m_axi_rerror;
      beat_last    <= m_axi_rlast;
    end
  end

  // Write the beat into its data row
  assign fill_write    = beat_valid;
  assign fill_row      = {node[beat_read][6:0], second[beat_read]};
  assign fill_last     = beat_valid && second[beat_read];
  assign validate      = fill_last && !failed[beat_read] && !beat_bad && !stale[beat_read];
  assign validate_node = node[beat_read];

  // Release waiters. A good line is held for the lookups merged into its
  // read until the last of them has started its stream, so that a lookup for
  // another node of the index cannot evict it first.
  always_comb begin
    for (int read = 0; read < 16; read++) begin
      read_done[read]   = done[read];
      read_failed[read] = failed[read];
      read_held[read]   = done[read] && !failed[read] && !stale[read] && !clear_start;
      read_free[read]   = state[read] == HELD &&
                          (clear_start || (drop_waiter && index_match[read] && waiters[read] == 6'd1));
    end
  end

  // Step each entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int read = 0; read < 16; read++) begin
        state[read]   <= FREE;
        waiters[read] <= '0;
        second[read]  <= 1'b0;
        failed[read] <= 1'b0;
        stale[read]  <= 1'b0;
        done[read]   <= 1'b0;
      end
    end else begin
      for (int read = 0; read < 16; read++) begin
        if (done[read]) begin
          state[read] <= read_held[read] ? HELD : FREE;
          done[read]  <= 1'b0;
        end
        if (read_free[read]) begin
          state[read] <= FREE;
        end
        if (clear_start && state[read] != FREE) begin
          stale[read] <= 1'b1;
        end
      end

      for (int read = 0; read < 16; read++) begin
        if (add_waiter && index_match[read]) begin
          waiters[read] <= waiters[read] + 6'd1;
        end
        if (drop_waiter && index_match[read]) begin
          waiters[read] <= waiters[read] - 6'd1;
        end
      end

      if (allocate) begin
        state[free_read]   <= ALLOC;
        waiters[free_read] <= 6'd1;
        second[free_read]  <= 1'b0;
        failed[free_read] <= 1'b0;
        stale[free_read]  <= allocate_stale;
        done[free_read]   <= 1'b0;
      end

      if (invalidate_request && !fill_last) begin
        state[invalidate_read] <= ISSUE;
      end

      if (issue_load) begin
        state[pick_read] <= OUT;
      end

      if (beat_valid) begin
        if (!second[beat_read]) begin
          second[beat_read] <= 1'b1;
          failed[beat_read] <= beat_bad;
        end else begin
          done[beat_read]   <= 1'b1;
          failed[beat_read] <= failed[beat_read] || beat_bad;
        end
      end
    end
  end

  // Drive the read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      m_axi_araddr  <= '0;
      m_axi_arid    <= '0;
    end else if (ar_load) begin
      m_axi_arvalid <= issue_valid;
      if (issue_valid) begin
        m_axi_araddr <= {base_line + {9'b0, node[issue_read]}, 7'b0};
        m_axi_arid   <= issue_read;
      end
    end
  end

  // Count reads and errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_miss      <= 1'b0;
      stat_axi_error <= 1'b0;
    end else begin
      stat_miss      <= m_axi_arvalid && m_axi_arready;
      stat_axi_error <= fill_last && (failed[beat_read] || beat_bad);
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

  // Check the read data channel
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ($onehot0(index_match))
        else $error("cache: two reads of one index");
      assert (!beat_valid || (state[beat_read] == OUT && !done[beat_read]))
        else $error("cache: read beat for ID %0d that is not outstanding", beat_read);
      assert (!beat_valid || beat_last == second[beat_read])
        else $error("cache: rlast on the wrong beat of ID %0d", beat_read);
      assert (!drop_waiter || (state[index_read] == HELD && waiters[index_read] != 0))
        else $error("cache: stream start for a line that is not held");
      assert (!add_waiter || (state[index_read] != HELD && state[index_read] != FREE))
        else $error("cache: lookup merged into a read that is not outstanding");
    end
  end

endmodule
