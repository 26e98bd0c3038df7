// Query port

module mz_query_port (
  input  logic         clk,
  input  logic         rst_n,

  // admission
  input  logic         run_enable,
  input  logic         hold_commands,
  output logic         query_active,

  // host commands and results
  input  logic         qcmd_valid,
  output logic         qcmd_ready,
  input  logic [63:0]  qcmd_data,
  output logic         qres_valid,
  input  logic         qres_ready,
  output logic [63:0]  qres_data,

  // commands to the corridors
  output logic [3:0]   cmd_valid,
  output logic [2:0]   cmd_query,
  output logic [31:0]  cmd_entry,
  output logic [6:0]   cmd_length,
  output logic [6:0]   cmd_count,
  output logic [7:0]   cmd_hop_limit,

  // result words from the corridors
  input  logic [3:0]   res_valid,
  input  logic [11:0]  res_query,
  input  logic [127:0] res_word,
  input  logic [3:0]   res_last,
  output logic [3:0]   res_credit
);

  localparam logic [3:0] STATUS_BUSY = 4'd1;
  localparam logic [3:0] STATUS_BAD  = 4'd2;

  localparam logic [1:0] PHASE_HEADER   = 2'd0;
  localparam logic [1:0] PHASE_DISTANCE = 2'd1;
  localparam logic [1:0] PHASE_ID       = 2'd2;

  localparam int SOURCES      = 5;
  localparam int ERROR_SOURCE = 4;

  // Port capture
  logic        port_valid;
  logic        port_ready;
  logic [58:0] port_data;
  logic        command_taken;

  always_ff @(posedge clk) begin
    port_valid <= qcmd_valid;
    port_data  <= qcmd_data[58:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= qcmd_ready;
    end
  end

  assign command_taken = port_valid && port_ready;

  // Command checks
  logic [31:0] port_entry;
  logic [4:0]  port_slot;
  logic [6:0]  port_length;
  logic [6:0]  port_count;
  logic        port_bad;

  assign port_entry  = port_data[31:0];
  assign port_slot   = port_data[36:32];
  assign port_length = port_data[43:37];
  assign port_count  = port_data[50:44];
  assign port_bad    = (port_length == 7'd0) || (port_length > 7'd64) || (port_count == 7'd0) || (port_count > port_length) || (port_entry == 32'hFFFF_FFFF);

  // Command register. The busy bit is taken in the cycle after the transfer,
  // so a slot whose result ended on the same edge counts as free and one that
  // ends later still counts as busy.
  logic        command_full;
  logic        command_bad;
  logic        command_busy;
  logic [31:0] busy;
  logic        result_finished;
  logic [4:0]  finished_slot;
  logic [31:0] command_entry;
  logic [4:0]  command_slot;
  logic [6:0]  command_length;
  logic [6:0]  command_count;
  logic [7:0]  command_hop_limit;

  always_ff @(posedge clk) begin
    if (command_taken) begin
      command_bad       <= port_bad;
      command_busy      <= busy[port_slot] && !(result_finished && (finished_slot == port_slot));
      command_entry     <= port_entry;
      command_slot      <= port_slot;
      command_length    <= port_length;
      command_count     <= port_count;
      command_hop_limit <= port_data[58:51];
    end
  end

  // Dispatch or reject
  logic        error_full;
  logic        error_push;
  logic [3:0]  error_status;
  logic        dispatch;
  logic        command_done;

  always_comb begin
    error_push   = 1'b0;
    dispatch     = 1'b0;
    error_status = STATUS_BAD;
    if (command_full && !hold_commands) begin
      if (command_bad) begin
        error_push = !error_full;
      end else if (command_busy) begin
        error_push   = !error_full;
        error_status = STATUS_BUSY;
      end else begin
        dispatch = 1'b1;
      end
    end
    command_done = error_push || dispatch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_full <= 1'b0;
    end else if (command_taken) begin
      command_full <= 1'b1;
    end else if (command_done) begin
      command_full <= 1'b0;
    end
  end

  // Keep the ready low for a cycle after each high cycle, because a command
  // taken in that cycle is seen only one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qcmd_ready <= 1'b0;
    end else begin
      qcmd_ready <= run_enable && !hold_commands && !qcmd_ready && !command_taken && !command_full;
    end
  end

  // Busy mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int slot = 0; slot < 32; slot++) begin
        if (dispatch && (command_slot == 5'(slot))) begin
          busy[slot] <= 1'b1;
        end else if (result_finished && (finished_slot == 5'(slot))) begin
          busy[slot] <= 1'b0;
        end
      end
    end
  end

  assign query_active = (|busy) || command_full || command_taken;

  // Command stage to the corridors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        cmd_valid[slice] <= dispatch && (command_slot[4:3] == 2'(slice));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      cmd_query     <= command_slot[2:0];
      cmd_entry     <= command_entry;
      cmd_length    <= command_length;
      cmd_count     <= command_count;
      cmd_hop_limit <= command_hop_limit;
    end
  end

  // Error result queue
  logic       error_empty;
  logic       error_pop;
  logic [8:0] error_head;

  mz_fifo #(
    .WIDTH (9),
    .DEPTH (4)
  ) u_error_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (error_push),
    .push_data ({error_status, command_slot}),
    .pop       (error_pop),
    .empty     (error_empty),
    .full      (error_full),
    .head      (error_head)
  );

  // Word buffers, four words a slice
  logic [3:0]  word_empty;
  logic [3:0]  word_pop;
  logic [35:0] word_head [4];

  for (genvar slice = 0; slice < 4; slice++) begin : g_word_buffer
    logic unused_full;

    mz_fifo #(
      .WIDTH (36),
      .DEPTH (4)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (res_valid[slice]),
      .push_data ({res_last[slice], res_query[3*slice +: 3], res_word[32*slice +: 32]}),
      .pop       (word_pop[slice]),
      .empty     (word_empty[slice]),
      .full      (unused_full),
      .head      (word_head[slice])
    );
  end

  // Return a word credit for each word taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_credit <= '0;
    end else begin
      res_credit <= word_pop;
    end
  end

  // Result ownership, one-hot over the four slices and the error queue
  logic [SOURCES-1:0]   owner;
  logic                 owner_valid;
  logic [SOURCES-1:0]   next_owner;
  logic [2:0]           priority_start;
  logic [2:0]           next_start;
  logic [SOURCES-1:0]   requests;
  logic [15:0]          requests_twice;

  assign requests       = {!error_empty, ~word_empty};
  assign requests_twice = {6'b0, requests, requests};
  assign owner_valid    = |owner;

  always_comb begin
    next_owner = '0;
    next_start = priority_start;
    for (int offset = SOURCES - 1; offset >= 0; offset--) begin
      if (requests_twice[int'(priority_start) + offset]) begin
        next_owner = '0;
        next_owner[(int'(priority_start) + offset) % SOURCES] = 1'b1;
        next_start = 3'((int'(priority_start) + offset + 1) % SOURCES);
      end
    end
  end

  // Beat assembly
  logic [1:0]  phase;
  logic [30:0] held_distance;
  logic        beat_load;
  logic [63:0] beat_data;
  logic        beat_ends_result;
  logic        owner_release;
  logic        qres_valid_last;
  logic        beat_last;
  logic        beat_frees_slot;
  logic [4:0]  beat_slot;
  logic [4:0]  header_slot;
  logic [35:0] owner_word;
  logic        owner_word_valid;
  logic        owner_word_last;
  logic [1:0]  owner_slice;
  logic        word_take;

  always_comb begin
    owner_word  = '0;
    owner_slice = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (owner[slice]) begin
        owner_word  = owner_word | word_head[slice];
        owner_slice = owner_slice | 2'(slice);
      end
    end
    owner_word_valid = |(owner[3:0] & ~word_empty);
    owner_word_last  = owner_word[35];
    header_slot      = {owner_slice, owner_word[34:32]};
  end

  always_comb begin
    beat_load        = 1'b0;
    beat_data        = '0;
    beat_ends_result = 1'b0;
    owner_release    = 1'b0;
    error_pop        = 1'b0;
    word_take        = 1'b0;
    if (owner[ERROR_SOURCE]) begin
      if (!qres_valid) begin
        beat_load        = 1'b1;
        beat_data        = {error_head[8:5], 39'b0, error_head[4:0], 16'b0};
        beat_ends_result = 1'b1;
        owner_release    = 1'b1;
        error_pop        = 1'b1;
      end
    end else if (owner_word_valid) begin
      case (phase)
        PHASE_HEADER: begin
          if (!qres_valid) begin
            beat_load        = 1'b1;
            beat_data        = {owner_word[19:16], 39'b0, header_slot, owner_word[15:8], 1'b0, owner_word[6:0]};
            beat_ends_result = owner_word_last;
            owner_release    = owner_word_last;
            word_take        = 1'b1;
          end
        end
        PHASE_DISTANCE: begin
          word_take = 1'b1;
        end
        default: begin
          if (!qres_valid) begin
            beat_load        = 1'b1;
            beat_data        = {1'b0, held_distance, owner_word[31:0]};
            beat_ends_result = owner_word_last;
            owner_release    = owner_word_last;
            word_take        = 1'b1;
          end
        end
      endcase
    end
  end

  assign word_pop = owner[3:0] & {4{word_take}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner          <= '0;
      priority_start <= '0;
      phase          <= PHASE_HEADER;
    end else begin
      if (!owner_valid) begin
        owner          <= next_owner;
        priority_start <= next_start;
        phase          <= PHASE_HEADER;
      end else if (owner_release) begin
        owner <= '0;
      end else if (owner_word_valid) begin
        if ((phase == PHASE_HEADER) && beat_load) begin
          phase <= PHASE_DISTANCE;
        end else if (phase == PHASE_DISTANCE) begin
          phase <= PHASE_ID;
        end else if ((phase == PHASE_ID) && beat_load) begin
          phase <= PHASE_DISTANCE;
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
      reset_low <= rst_n ? 3'd0 : reset_low + 3'd1;
    end
  end

  // Check the framing
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && owner_word_valid && (phase == PHASE_DISTANCE)) begin
      assert (!owner_word_last) else $error("mz_query_port: result ends on a distance word");
    end
  end

  // Take the distance word whenever the phase waits for it, the last load being the valid one
  always_ff @(posedge clk) begin
    if (phase == PHASE_DISTANCE) begin
      held_distance <= owner_word[30:0];
    end
  end

  // Result output register. The payload is loaded only while the valid is
  // low, so the ready input reaches the valid register alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qres_valid      <= 1'b0;
      qres_valid_last <= 1'b0;
    end else begin
      qres_valid_last <= qres_valid;
      if (qres_valid) begin
        qres_valid <= !qres_ready;
      end else begin
        qres_valid <= beat_load;
      end
    end
  end

  // Load the payload in every cycle with the valid low, so that the last load is the beat sent
  always_ff @(posedge clk) begin
    if (!qres_valid) begin
      qres_data <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_last       <= beat_ends_result;
      beat_frees_slot <= !owner[ERROR_SOURCE];
    end
    if (beat_load && (phase == PHASE_HEADER) && !owner[ERROR_SOURCE]) begin
      beat_slot <= header_slot;
    end
  end

  // Free the slot after the last beat of its result has left
  assign result_finished = qres_valid_last && !qres_valid && beat_last && beat_frees_slot;
  assign finished_slot   = beat_slot;

endmodule
