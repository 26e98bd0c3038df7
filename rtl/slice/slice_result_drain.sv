// Result drain

module slice_result_drain (
  input  logic              clk,
  input  logic              reset_n,

  input  logic [7:0]        end_pending,
  input  logic [7:0][6:0]   queue_length,
  input  logic [7:0][6:0]   result_count,
  input  logic [7:0][7:0]   hops,
  input  logic [7:0]        bank_select,
  input  logic [7:0]        axi_error,
  output logic              drain_start,
  output logic [2:0]        start_query,
  output logic              drain_done,
  output logic [2:0]        drain_query,

  output logic              drain_read,
  output logic              drain_bank,
  output logic [7:0]        drain_addr,
  input  logic              drain_grant,
  input  logic [1:0][127:0] bank_rdata,

  output logic              res_valid,
  output logic [2:0]        res_query,
  output logic [31:0]       res_word,
  output logic              res_last,
  input  logic              res_credit
);

  localparam logic [3:0] STATUS_OK        = 4'd0;
  localparam logic [3:0] STATUS_AXI_ERROR = 4'd3;

  logic         active;
  logic         sizing;
  logic         header;
  logic [6:0]   total;
  logic [6:0]   entry;
  logic         id_word;
  logic         row_valid;
  logic         read_wait;
  logic [62:0]  row_low;
  logic [62:0]  row_high;
  logic [2:0]   credits;

  // Pick the lowest query that has ended
  logic       pick_any;
  logic [2:0] pick;

  always_comb begin
    pick_any = 1'b0;
    pick     = '0;
    for (int index = 7; index >= 0; index--) begin
      if (end_pending[index]) begin
        pick_any = 1'b1;
        pick     = 3'(index);
      end
    end
  end

  assign drain_start = !active && pick_any;
  assign start_query = pick;

  // Form the next word
  logic [62:0] row_entry;
  logic        word_ready;

  always_comb begin
    row_entry  = entry[0] ? row_high : row_low;
    word_ready = (header && !sizing) || row_valid;
    res_valid  = active && word_ready && (credits != '0);
    res_query  = drain_query;
    if (header) begin
      res_word = {12'b0, axi_error[drain_query] ? STATUS_AXI_ERROR : STATUS_OK,
                  hops[drain_query], 1'b0, total};
      res_last = total == '0;
    end else if (!id_word) begin
      res_word = {1'b0, row_entry[62:32]};
      res_last = 1'b0;
    end else begin
      res_word = row_entry[31:0];
      res_last = entry == total - 7'd1;
    end
  end

  assign drain_done = res_valid && res_last;

  // Read a row whenever the buffer is empty
  assign drain_read = active && !sizing && !row_valid && !read_wait && (entry < total);
  assign drain_bank = bank_select[drain_query];
  assign drain_addr = {drain_query, entry[5:1]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active    <= 1'b0;
      sizing    <= 1'b0;
      credits   <= 3'd4;
      row_valid <= 1'b0;
      read_wait <= 1'b0;
    end else begin
      credits <= credits + {2'b0, res_credit} - {2'b0, res_valid};

      sizing <= drain_start;
      if (drain_start) begin
        active    <= 1'b1;
        row_valid <= 1'b0;
        read_wait <= 1'b0;
      end

      if (drain_grant) begin
        read_wait <= 1'b1;
      end
      if (read_wait) begin
        read_wait <= 1'b0;
        row_valid <= 1'b1;
      end

      if (res_valid && !header && id_word && (entry[0] || res_last)) begin
        row_valid <= 1'b0;
      end
      if (drain_done) begin
        active <= 1'b0;
      end
    end
  end

  // Size the result in the cycle after the start, from the registered query
  always_ff @(posedge clk) begin
    if (sizing) begin
      total <= axi_error[drain_query] ? '0
               : (result_count[drain_query] < queue_length[drain_query]) ? result_count[drain_query]
               : queue_length[drain_query];
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_query <= pick;
      header      <= 1'b1;
      entry       <= '0;
      id_word     <= 1'b0;
    end else if (res_valid) begin
      if (header) begin
        header <= 1'b0;
      end else begin
        id_word <= !id_word;
        if (id_word) begin
          entry <= entry + 7'd1;
        end
      end
    end
    if (read_wait) begin
      row_low  <= bank_rdata[drain_bank][62:0];
      row_high <= bank_rdata[drain_bank][126:64];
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

  // Check the word credits
  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!(res_credit && (credits == 3'd4) && !res_valid))
        else $error("result credit beyond four");
    end
  end

endmodule
