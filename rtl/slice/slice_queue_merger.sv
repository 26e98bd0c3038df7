// Queue merger

module slice_queue_merger (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              batch_valid,
  input  logic [2:0]        batch_query,
  input  logic [7:0][63:0]  batch_keys,
  output logic              batch_take,

  input  logic [7:0]        mark_request,
  input  logic [7:0]        last_batch,
  input  logic [7:0]        hops_left,
  input  logic [7:0][6:0]   queue_length,
  input  logic [7:0][6:0]   search_length,
  input  logic [7:0]        bank_select,

  input  logic              drain_read,
  input  logic              drain_bank,
  input  logic [7:0]        drain_addr,
  output logic              drain_grant,

  output logic [1:0]        bank_ce,
  output logic [1:0]        bank_we,
  output logic [1:0][7:0]   bank_addr,
  output logic [1:0][127:0] bank_wdata,
  input  logic [1:0][127:0] bank_rdata,

  output logic              busy,
  output logic [2:0]        query,
  output logic              done,
  output logic              done_batch,
  output logic              done_last,
  output logic [6:0]        done_length,
  output logic              done_pick_found,
  output logic [31:0]       done_pick,

  output logic              stat_merge,
  output logic [7:0]        stat_merge_max
);

  localparam logic [63:0] NONE = '1;
  localparam int BUDGET = 36;

  // Merge state
  logic        read_bank;
  logic        mark_enable;
  logic [6:0]  limit;
  logic [7:0][63:0] batch;
  logic [7:0][63:0] window_key;
  logic [7:0]  window_expanded;
  logic [3:0]  window_count;
  logic [6:0]  queue_left;
  logic [6:0]  unread;
  logic [4:0]  read_row;
  logic        read_pending;
  logic        read_pair;
  logic [6:0]  out_count;
  logic        write_valid;
  logic        write_upper;
  logic [63:0] write_low;
  logic [63:0] write_high;
  logic [4:0]  write_row;
  logic        pick_found;
  logic [31:0] pick;
  logic [7:0]  cycles;
  logic        mark_low;
  logic        mark_high;

  // Choose the next merge, a drain read going first
  // A merge of another query may start in the cycle in which the last one reports, which holds no bank access. The same
  // query waits a cycle for its length and bank select. Query control never asks a marking pass for the query that is
  // merging, so only the batch needs the query compare.
  logic       start;
  logic       start_batch;
  logic [2:0] start_query;

  always_comb begin
    start_batch = batch_valid;
    start_query = batch_query;
    if (!batch_valid) begin
      for (int index = 7; index >= 0; index--) begin
        if (mark_request[index]) begin
          start_query = 3'(index);
        end
      end
    end
    start       = (!busy || done) && !drain_read
                  && ((batch_valid && (!busy || (batch_query != query))) || (!batch_valid && (mark_request != '0)));
    drain_grant = !busy && drain_read;
  end

  assign batch_take = start && start_batch;

  // Loop while output is short of 64 and either list has entries
  logic loop_run;
  logic heads_ready;
  logic step;

  always_comb begin
    loop_run    = busy && (out_count != 7'd64) && ((queue_left != '0) || !batch[0][63]);
    heads_ready = (window_count >= 4'd2) || ({3'b0, window_count} >= queue_left);
    step        = loop_run && heads_ready;
  end

  // Compare two keys as a tree of byte compares, to keep the loop short
  function automatic logic [1:0] key_order(input logic [63:0] left, input logic [63:0] right);
    logic [7:0] less;
    logic [7:0] equal;
    logic [3:0] pair_less;
    logic [3:0] pair_equal;
    logic [1:0] quad_less;
    logic [1:0] quad_equal;
    for (int group = 0; group < 8; group++) begin
      less[group]  = left[8*group +: 8] < right[8*group +: 8];
      equal[group] = left[8*group +: 8] == right[8*group +: 8];
    end
    for (int group = 0; group < 4; group++) begin
      pair_less[group]  = less[2*group+1] || (equal[2*group+1] && less[2*group]);
      pair_equal[group] = equal[2*group+1] && equal[2*group];
    end
    for (int group = 0; group < 2; group++) begin
      quad_less[group]  = pair_less[2*group+1] || (pair_equal[2*group+1] && pair_less[2*group]);
      quad_equal[group] = pair_equal[2*group+1] && pair_equal[2*group];
    end
    key_order = {quad_less[1] || (quad_equal[1] && quad_less[0]), quad_equal[1] && quad_equal[0]};
  endfunction

  // Take the two smallest heads and advance both lists
  // Equal keys are one ID, and the queue's copy is kept because it may be expanded.
  logic [63:0] queue_head0;
  logic [63:0] queue_head1;
  logic [63:0] batch_head0;
  logic [63:0] batch_head1;
  logic [63:0] out0;
  logic [63:0] out1;
  logic        out0_expanded;
  logic        out1_expanded;
  logic [1:0]  queue_advance;
  logic [1:0]  batch_advance;
  logic [1:0]  order00;
  logic [1:0]  order10;
  logic [1:0]  order01;
  logic [1:0]  order11;

  always_comb begin
    queue_head0 = window_key[0];
    queue_head1 = window_key[1];
    batch_head0 = batch[0];
    batch_head1 = batch[1];
    order00     = key_order(queue_head0, batch_head0);
    order10     = key_order(queue_head1, batch_head0);
    order01     = key_order(queue_head0, batch_head1);
    order11     = key_order(queue_head1, batch_head1);
    if (order00[1]) begin
      out0          = queue_head0;
      out0_expanded = window_expanded[0];
      if (order10[1]) begin
        out1          = queue_head1;
        out1_expanded = window_expanded[1];
        queue_advance = 2'd2;
        batch_advance = 2'd0;
      end else if (order10[0]) begin
        out1          = queue_head1;
        out1_expanded = window_expanded[1];
        queue_advance = 2'd2;
        batch_advance = 2'd1;
      end else begin
        out1          = batch_head0;
        out1_expanded = 1'b0;
        queue_advance = 2'd1;
        batch_advance = 2'd1;
      end
    end else if (order00[0]) begin
      out0          = queue_head0;
      out0_expanded = window_expanded[0];
      if (order11[1]) begin
        out1          = queue_head1;
        out1_expanded = window_expanded[1];
        queue_advance = 2'd2;
        batch_advance = 2'd1;
      end else if (order11[0]) begin
        out1          = queue_head1;
        out1_expanded = window_expanded[1];
        queue_advance = 2'd2;
        batch_advance = 2'd2;
      end else begin
        out1          = batch_head1;
        out1_expanded = 1'b0;
        queue_advance = 2'd1;
        batch_advance = 2'd2;
      end
    end else begin
      out0          = batch_head0;
      out0_expanded = 1'b0;
      if (order01[1]) begin
        out1          = queue_head0;
        out1_expanded = window_expanded[0];
        queue_advance = 2'd1;
        batch_advance = 2'd1;
      end else if (order01[0]) begin
        out1          = queue_head0;
        out1_expanded = window_expanded[0];
        queue_advance = 2'd1;
        batch_advance = 2'd2;
      end else begin
        out1          = batch_head1;
        out1_expanded = 1'b0;
        queue_advance = 2'd0;
        batch_advance = 2'd2;
      end
    end
  end

  // Append the row read last cycle, then shift out what the loop took
  // A row is read only while the window of eight can take it and the row in flight, so the loop never waits on the queue
  // after the first two cycles.
  logic        read_issue;
  logic [9:0][63:0] joined_key;
  logic [9:0]  joined_expanded;
  logic [3:0]  joined_count;
  logic [1:0]  taken;
  logic [63:0] row_low;
  logic [63:0] row_high;

  always_comb begin
    read_issue = loop_run && (unread != '0)
                 && ({1'b0, window_count} + {3'b0, read_pending, 1'b0} + 5'd2 <= 5'd8);
    row_low  = bank_rdata[read_bank][63:0];
    row_high = bank_rdata[read_bank][127:64];
    for (int index = 0; index < 10; index++) begin
      joined_key[index]      = NONE;
      joined_expanded[index] = 1'b0;
      if (index < 8) begin
        if (4'(index) < window_count) begin
          joined_key[index]      = window_key[index];
          joined_expanded[index] = window_expanded[index];
        end
      end
      if (read_pending && (4'(index) == window_count)) begin
        joined_key[index]      = {1'b0, row_low[62:0]};
        joined_expanded[index] = row_low[63];
      end
      if (read_pending && read_pair && (4'(index) == window_count + 4'd1)) begin
        joined_key[index]      = {1'b0, row_high[62:0]};
        joined_expanded[index] = row_high[63];
      end
    end
    joined_count = window_count + (read_pending ? (read_pair ? 4'd2 : 4'd1) : 4'd0);
    taken        = '0;
    if (step) begin
      taken = ({2'b0, queue_advance} < window_count) ? queue_advance : window_count[1:0];
    end
  end

  // Run the merge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy         <= 1'b0;
      read_pending <= 1'b0;
      write_valid  <= 1'b0;
    end else if (start) begin
      busy         <= 1'b1;
      read_pending <= 1'b0;
      write_valid  <= 1'b0;
    end else if (busy) begin
      read_pending <= read_issue;
      write_valid  <= step && !out0[63];
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      query        <= start_query;
      read_bank    <= bank_select[start_query];
      limit        <= search_length[start_query];
      done_batch   <= start_batch;
      done_last    <= !start_batch || last_batch[start_query];
      mark_enable  <= (!start_batch || last_batch[start_query]) && hops_left[start_query];
      batch        <= start_batch ? batch_keys : {8{NONE}};
      window_key   <= {8{NONE}};
      window_count <= '0;
      queue_left   <= queue_length[start_query];
      unread       <= queue_length[start_query];
      read_row     <= '0;
      out_count    <= '0;
      pick_found   <= 1'b0;
      cycles       <= '0;
    end else if (busy) begin
      if (cycles != 8'hFF) begin
        cycles <= cycles + 8'd1;
      end

      if (read_issue) begin
        read_row  <= read_row + 5'd1;
        read_pair <= unread >= 7'd2;
        unread    <= (unread >= 7'd2) ? unread - 7'd2 : '0;
      end

      for (int index = 0; index < 8; index++) begin
        case (taken)
          2'd1: begin
            window_key[index]      <= joined_key[index + 1];
            window_expanded[index] <= joined_expanded[index + 1];
          end
          2'd2: begin
            window_key[index]      <= joined_key[index + 2];
            window_expanded[index] <= joined_expanded[index + 2];
          end
          default: begin
            window_key[index]      <= joined_key[index];
            window_expanded[index] <= joined_expanded[index];
          end
        endcase
      end
      window_count <= joined_count - {2'b0, taken};
      queue_left   <= queue_left - {5'b0, taken};

      if (step) begin
        for (int index = 0; index < 8; index++) begin
          case (batch_advance)
            2'd1: batch[index] <= (index < 7) ? batch[(index + 1) % 8] : NONE;
            2'd2: batch[index] <= (index < 6) ? batch[(index + 2) % 8] : NONE;
            default: batch[index] <= batch[index];
          endcase
        end
        write_low   <= {out0_expanded, out0[62:0]};
        write_high  <= {out1_expanded, out1[62:0]};
        write_upper <= !out1[63];
        write_row   <= out_count[5:1];
        out_count   <= out_count + {6'b0, !out0[63]} + {6'b0, !out1[63]};
      end

      if (write_valid) begin
        pick_found <= pick_found || mark_low || mark_high;
      end
      if (write_valid && !pick_found) begin
        pick <= mark_low ? write_low[31:0] : write_high[31:0];
      end
    end
  end

  // Mark the next pick in the row being written
  always_comb begin
    mark_low  = mark_enable && !pick_found && !write_low[63] && ({1'b0, write_row, 1'b0} < limit);
    mark_high = mark_enable && !pick_found && !mark_low && write_upper && !write_high[63]
                && ({1'b0, write_row, 1'b1} < limit);
  end

  assign done            = busy && !loop_run && !write_valid;
  assign done_length     = out_count;
  assign done_pick_found = pick_found;
  assign done_pick       = pick;

  // Share the banks between merge reads, merge writes and drain reads
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_ce[bank]    = 1'b0;
      bank_we[bank]    = 1'b0;
      bank_addr[bank]  = drain_addr;
      bank_wdata[bank] = {write_high[63] || mark_high, write_high[62:0], write_low[63] || mark_low, write_low[62:0]};
      if (busy && read_issue && (read_bank == 1'(bank))) begin
        bank_ce[bank]   = 1'b1;
        bank_addr[bank] = {query, read_row};
      end else if (busy && write_valid && (read_bank != 1'(bank))) begin
        bank_ce[bank]   = 1'b1;
        bank_we[bank]   = 1'b1;
        bank_addr[bank] = {query, write_row};
      end else if (drain_grant && (drain_bank == 1'(bank))) begin
        bank_ce[bank]   = 1'b1;
      end
    end
  end

  // Count merged batches and the longest merge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_merge     <= 1'b0;
      stat_merge_max <= '0;
    end else begin
      stat_merge <= done && done_batch;
      if (done && (cycles > stat_merge_max)) begin
        stat_merge_max <= cycles;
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

  // Check the merge budget
  always_ff @(posedge clk) begin
    if (reset_n && reset_seen && done) begin
      assert (cycles <= 8'(BUDGET))
        else $error("merge of query %0d took %0d cycles", query, cycles);
    end
    if (reset_n && reset_seen && busy) begin
      assert (joined_count <= 4'd8)
        else $error("merge window overflow");
    end
  end

endmodule
