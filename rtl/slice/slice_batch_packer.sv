// Batch packer

module slice_batch_packer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic        push_end,
  input  logic [2:0]  push_query,
  input  logic [31:0] push_id,
  output logic        room,
  output logic        opened_valid,
  output logic [2:0]  opened_query,

  output logic        ids_valid,
  output logic [2:0]  ids_query,
  output logic        ids_batch,
  output logic [31:0] ids_id,
  output logic        ids_last,
  input  logic        ids_credit,

  input  logic        returned_valid,
  input  logic [2:0]  returned_query,
  input  logic        returned_batch
);

  // Four buffers hold the batch being filled, the batch being sent and the two batches left of an expansion whose query
  // has both batch slots in flight.
  localparam int BUFFERS = 4;

  logic [BUFFERS-1:0]            used;
  logic [BUFFERS-1:0]            complete;
  logic [BUFFERS-1:0][2:0]       owner;
  logic [BUFFERS-1:0][3:0]       count;
  logic [BUFFERS-1:0][BUFFERS-1:0] older;
  logic [7:0][31:0]              slot_ids [BUFFERS];
  logic [BUFFERS-1:0]            buffer_clock;

  logic                          filling;
  logic [1:0]                    fill_index;
  logic [7:0][1:0]               in_flight;
  logic [1:0]                    credits;

  logic                          sending;
  logic [1:0]                    send_index;
  logic [2:0]                    send_beat;
  logic                          send_slot;

  // Find a free buffer
  logic       free_any;
  logic [1:0] free_index;
  logic [2:0] free_count;

  always_comb begin
    free_any   = 1'b0;
    free_index = '0;
    free_count = '0;
    for (int index = BUFFERS - 1; index >= 0; index--) begin
      if (!used[index]) begin
        free_any   = 1'b1;
        free_index = 2'(index);
        free_count = free_count + 3'd1;
      end
    end
  end

  // Leave room for the IDs still in the filter
  assign room = (free_count != '0) || (filling && (count[fill_index] <= 4'd5));

  // Place a pushed ID
  logic       allocate;
  logic [1:0] target;
  logic [3:0] target_count;

  always_comb begin
    allocate     = push_valid && !filling;
    target       = filling ? fill_index : free_index;
    target_count = filling ? count[fill_index] : 4'd0;
  end

  assign opened_valid = allocate;
  assign opened_query = push_query;

  // Pick the oldest complete buffer of a query with a free batch slot
  logic [BUFFERS-1:0] behind;
  logic               start;
  logic [1:0]         start_index;
  logic [2:0]         start_owner;
  logic               start_slot;
  logic [BUFFERS-1:0][1:0] owner_flight;

  always_comb begin
    for (int index = 0; index < BUFFERS; index++) begin
      owner_flight[index] = in_flight[owner[index]];
      behind[index]       = 1'b0;
      for (int other = 0; other < BUFFERS; other++) begin
        if (used[other] && older[other][index] && (owner[other] == owner[index])) begin
          behind[index] = 1'b1;
        end
      end
    end
    start       = 1'b0;
    start_index = '0;
    for (int index = BUFFERS - 1; index >= 0; index--) begin
      if (used[index] && complete[index] && !behind[index] && (owner_flight[index] != 2'b11)) begin
        start       = 1'b1;
        start_index = 2'(index);
      end
    end
    if (sending || (credits == '0)) begin
      start = 1'b0;
    end
    start_owner = owner[start_index];
    start_slot  = owner_flight[start_index][0];
  end

  // Mark the batch slot in flight one cycle after the start
  // The next start is at least eight cycles away, so the late mark is never missed.
  logic       flight_set;
  logic [2:0] flight_owner;
  logic       flight_slot;

  always_ff @(posedge clk) begin
    flight_owner <= start_owner;
    flight_slot  <= start_slot;
  end

  // Track buffers, ages and batch slots
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used      <= '0;
      complete  <= '0;
      filling   <= 1'b0;
      in_flight  <= '0;
      flight_set <= 1'b0;
      credits    <= 2'd2;
      sending   <= 1'b0;
      send_beat <= '0;
    end else begin
      if (allocate) begin
        used[free_index] <= 1'b1;
        owner[free_index] <= push_query;
        for (int other = 0; other < BUFFERS; other++) begin
          older[other][free_index] <= used[other];
          older[free_index][other] <= 1'b0;
        end
      end

      if (push_valid || (push_end && filling)) begin
        count[target] <= target_count + {3'b0, push_valid};
        filling       <= !push_end && (target_count != 4'd7);
        fill_index    <= target;
        if (push_end || (target_count == 4'd7)) begin
          complete[target] <= 1'b1;
        end
      end

      if (start) begin
        sending    <= 1'b1;
        send_index <= start_index;
        send_beat  <= '0;
        send_slot  <= start_slot;
      end else if (sending) begin
        send_beat <= send_beat + 3'd1;
        if (send_beat == 3'd7) begin
          sending              <= 1'b0;
          used[send_index]     <= 1'b0;
          complete[send_index] <= 1'b0;
        end
      end

      flight_set <= start;
      if (flight_set) begin
        in_flight[flight_owner][flight_slot] <= 1'b1;
      end

      if (returned_valid) begin
        in_flight[returned_query][returned_batch] <= 1'b0;
      end

      credits <= credits + {1'b0, ids_credit} - {1'b0, start};
    end
  end

  // Write IDs under one clock gate a buffer
  for (genvar index = 0; index < BUFFERS; index++) begin : g_buffer
    mz_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid && (target == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock[index])
    );

    logic [7:0][31:0] stored;

    always_ff @(posedge buffer_clock[index]) begin
      if (push_valid) begin
        stored[target_count[2:0]] <= push_id;
      end
    end

    assign slot_ids[index] = stored;
  end

  // Drive the batch beats
  always_comb begin
    ids_valid = sending;
    ids_query = owner[send_index];
    ids_batch = send_slot;
    ids_id    = (4'(send_beat) < count[send_index]) ? slot_ids[send_index][send_beat] : 32'hFFFF_FFFF;
    ids_last  = send_beat == 3'd7;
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

  // Check credits and slots
  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!(push_valid && !filling && !free_any))
        else $error("packer has no free buffer");
      assert (!(ids_credit && (credits == 2'd2) && !start))
        else $error("batch credit beyond two");
      if (returned_valid) begin
        assert (in_flight[returned_query][returned_batch])
          else $error("return for a batch slot not in flight");
      end
    end
  end

endmodule
