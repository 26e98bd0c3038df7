// Visited filter

module slice_visited_filter (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              held,
  input  logic [2:0]        held_query,
  input  logic [3:0]        beats,
  input  logic [31:0][31:0] ids,
  output logic              release_line,

  input  logic              clear_valid,
  input  logic [2:0]        clear_query,
  input  logic [31:0]       clear_entry,
  output logic              clear_taken,

  input  logic              packer_room,
  output logic              push_valid,
  output logic              push_end,
  output logic [2:0]        push_query,
  output logic [31:0]       push_id,

  output logic [1:0]        bank_ce,
  output logic [1:0]        bank_we,
  output logic [1:0][7:0]   bank_addr,
  output logic [1:0][127:0] bank_wdata,
  input  logic [1:0][127:0] bank_rdata
);

  localparam logic [31:0] NO_NODE = 32'hFFFF_FFFF;

  // Filter clear
  logic        clearing;
  logic [2:0]  clear_row_query;
  logic [4:0]  clear_row;
  logic [31:0] clear_node;
  logic        clear_last;

  // Lookup stages
  logic [4:0]  position;
  logic        s1_valid;
  logic        s1_read;
  logic        s1_bank;
  logic [7:0]  s1_addr;
  logic [15:0] s1_tag;
  logic [31:0] s1_id;
  logic [2:0]  s1_query;
  logic        s1_last;
  logic        s2_valid;
  logic        s2_write;
  logic        s2_bank;
  logic [7:0]  s2_addr;
  logic [127:0] s2_row;
  logic [31:0] s2_id;
  logic [2:0]  s2_query;
  logic        s2_last;

  function automatic logic [21:0] hash_mix(input logic [31:0] id);
    hash_mix = id[21:0] ^ {12'b0, id[31:22]};
  endfunction

  function automatic logic [15:0] hash_tag(input logic [15:0] high);
    hash_tag = (high == '0) ? 16'd1 : high;
  endfunction

  function automatic logic [5:0] hash_index(input logic [5:0] low, input logic [5:0] top);
    hash_index = low ^ top;
  endfunction

  // Hold the beat of the line that the position is in
  // The beat is loaded one cycle ahead, so the head ID comes from a four-way select rather than from all 32 IDs.
  logic [3:0][31:0] head_beat;
  logic             head_loaded;
  logic [2:0]       load_beat;
  logic             load_next;
  logic [3:0][31:0] load_ids;

  always_comb begin
    load_beat = head_loaded ? position[4:2] + 3'd1 : position[4:2];
    load_next = !head_loaded || (issue && (position[1:0] == 2'd3));
    load_ids  = '0;
    for (int beat = 0; beat < 8; beat++) begin
      if (load_beat == 3'(beat)) begin
        load_ids = ids[4*beat +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_loaded <= 1'b0;
    end else if (release_line) begin
      head_loaded <= 1'b0;
    end else if (load_next) begin
      head_loaded <= {1'b0, load_beat} < beats;
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      head_beat <= load_ids;
    end
  end

  // Hash the ID at the head of the line
  // The head waits while the last stage writes its bank, because each bank has a single port.
  // The row written by the ID just ahead is taken from the bypass instead of the read data.
  logic [31:0] head_id;
  logic [21:0] head_mixed;
  logic [15:0] head_tag;
  logic [5:0]  head_index;
  logic        head_pad;
  logic        head_ready;
  logic        head_conflict;
  logic        issue;
  logic        pipe_empty;

  always_comb begin
    head_id       = head_beat[position[1:0]];
    head_mixed    = hash_mix(head_id);
    head_tag      = hash_tag(head_mixed[21:6]);
    head_index    = hash_index(head_mixed[5:0], head_mixed[21:16]);
    head_pad      = head_id == NO_NODE;
    head_ready    = held && head_loaded && !clearing;
    head_conflict = s2_valid && s2_write && (s2_bank == head_index[5]) && !head_pad;
    pipe_empty    = !s1_valid && !s2_valid;
    clear_taken   = clear_valid && !clearing && pipe_empty && (position == '0) && packer_room;
    issue         = head_ready && packer_room && !head_conflict && !clear_taken;
  end

  assign release_line = issue && (position == 5'd31);

  // Clear 32 rows in both banks, with the entry's tag already in its set
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing  <= 1'b0;
      clear_row <= '0;
    end else if (clear_taken) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 5'd1;
      if (clear_last) begin
        clearing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_taken) begin
      clear_row_query <= clear_query;
      clear_node      <= clear_entry;
    end
  end

  assign clear_last = clearing && (clear_row == 5'd31);

  // Step through the line
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= '0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      if (issue) begin
        position <= position + 5'd1;
      end
      s1_valid <= issue;
      s2_valid <= s1_valid;
    end
  end

  // Load the first stage in every cycle, since it is read only after an issue
  always_ff @(posedge clk) begin
    s1_read  <= !head_pad;
    s1_bank  <= head_index[5];
    s1_addr  <= {held_query, head_index[4:0]};
    s1_tag   <= head_tag;
    s1_id    <= head_id;
    s1_query <= held_query;
    s1_last  <= position == 5'd31;
  end

  // Compare the set with the tag
  logic [127:0] set_row;
  logic         seen;

  always_comb begin
    set_row = bank_rdata[s1_bank];
    if (s2_valid && s2_write && (s2_bank == s1_bank) && (s2_addr == s1_addr)) begin
      set_row = s2_row;
    end
    seen = 1'b0;
    for (int way = 0; way < 8; way++) begin
      if (set_row[16*way +: 16] == s1_tag) begin
        seen = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_write <= s1_read && !seen;
      s2_bank  <= s1_bank;
      s2_addr  <= s1_addr;
      s2_row   <= {set_row[111:0], s1_tag};
      s2_id    <= s1_id;
      s2_query <= s1_query;
      s2_last  <= s1_last;
    end
  end

  // Send new IDs and the end of each list to the packer
  always_comb begin
    push_valid = s2_valid && s2_write;
    push_end   = s2_valid && s2_last;
    push_query = s2_query;
    push_id    = s2_id;
    if (clear_last) begin
      push_valid = 1'b1;
      push_end   = 1'b1;
      push_query = clear_row_query;
      push_id    = clear_node;
    end
  end

  // Drive the banks
  logic [21:0] clear_mixed;
  logic [15:0] clear_tag;
  logic [5:0]  clear_index;

  always_comb begin
    clear_mixed = hash_mix(clear_node);
    clear_tag   = hash_tag(clear_mixed[21:6]);
    clear_index = hash_index(clear_mixed[5:0], clear_mixed[21:16]);
    for (int bank = 0; bank < 2; bank++) begin
      bank_ce[bank]    = 1'b0;
      bank_we[bank]    = 1'b0;
      bank_addr[bank]  = {held_query, head_index[4:0]};
      bank_wdata[bank] = s2_row;
      if (clearing) begin
        bank_ce[bank]    = 1'b1;
        bank_we[bank]    = 1'b1;
        bank_addr[bank]  = {clear_row_query, clear_row};
        bank_wdata[bank] = '0;
        if ((clear_index[5] == 1'(bank)) && (clear_index[4:0] == clear_row)) begin
          bank_wdata[bank] = {112'b0, clear_tag};
        end
      end else if (s2_valid && s2_write && (s2_bank == 1'(bank))) begin
        bank_ce[bank]   = 1'b1;
        bank_we[bank]   = 1'b1;
        bank_addr[bank] = s2_addr;
      end else if (issue && !head_pad && (head_index[5] == 1'(bank))) begin
        bank_ce[bank]   = 1'b1;
        bank_addr[bank] = {held_query, head_index[4:0]};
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

  // Check that a clear never meets a lookup
  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!(clearing && (s1_valid || s2_valid || issue)))
        else $error("filter clear overlaps a lookup");
    end
  end

endmodule
