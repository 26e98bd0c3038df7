// Return buffer

module slice_return_buffer #(
  parameter int RETURN_BATCHES = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             ret_valid,
  input  logic [2:0]       ret_query,
  input  logic             ret_batch,
  input  logic [31:0]      ret_id,
  input  logic [30:0]      ret_dist,
  input  logic             ret_last,
  output logic             ret_free,

  output logic             returned_valid,
  output logic [2:0]       returned_query,
  output logic             returned_batch,

  output logic             out_valid,
  output logic [2:0]       out_query,
  output logic [7:0][63:0] out_keys,
  input  logic             out_take
);

  localparam int INDEX_BITS = (RETURN_BATCHES > 2) ? 2 : 1;

  logic [RETURN_BATCHES-1:0]       used;
  logic [RETURN_BATCHES-1:0][2:0]  owner;
  logic [7:0][63:0]                entries [RETURN_BATCHES];
  logic [RETURN_BATCHES-1:0]       buffer_clock;

  logic                  receiving;
  logic [INDEX_BITS-1:0] receive_index;
  logic [2:0]            receive_beat;
  logic [2:0]            free_pending;

  // Choose a free buffer for the first beat
  logic                  free_any;
  logic [INDEX_BITS-1:0] free_index;
  logic [INDEX_BITS-1:0] write_index;

  always_comb begin
    free_any   = 1'b0;
    free_index = '0;
    for (int index = RETURN_BATCHES - 1; index >= 0; index--) begin
      if (!used[index]) begin
        free_any   = 1'b1;
        free_index = INDEX_BITS'(index);
      end
    end
    write_index = receiving ? receive_index : free_index;
  end

  // Offer the lowest full buffer to the sorter
  logic [INDEX_BITS-1:0] out_index;

  always_comb begin
    out_valid = 1'b0;
    out_index = '0;
    for (int index = RETURN_BATCHES - 1; index >= 0; index--) begin
      if (used[index] && !(receiving && (receive_index == INDEX_BITS'(index)))) begin
        out_valid = 1'b1;
        out_index = INDEX_BITS'(index);
      end
    end
    out_query = owner[out_index];
    out_keys = entries[out_index];
  end

  // Track the buffers and the free pulses owed to the top
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used         <= '0;
      receiving    <= 1'b0;
      receive_beat <= '0;
      free_pending <= 3'(RETURN_BATCHES);
    end else begin
      if (ret_valid) begin
        used[write_index] <= 1'b1;
        receive_beat      <= receive_beat + 3'd1;
        receiving         <= !ret_last;
        receive_index     <= write_index;
        if (!receiving) begin
          owner[write_index] <= ret_query;
        end
        if (ret_last) begin
          receive_beat <= '0;
        end
      end

      if (out_take) begin
        used[out_index] <= 1'b0;
      end

      free_pending <= free_pending - {2'b0, (free_pending != '0) && !out_take};
    end
  end

  // Free a buffer in the cycle of its take, and send the pulses owed after reset in the other cycles
  assign ret_free = out_take || (free_pending != '0);

  assign returned_valid = ret_valid && ret_last;
  assign returned_query = ret_query;
  assign returned_batch = ret_batch;

  // Write entries under one clock gate a buffer
  for (genvar index = 0; index < RETURN_BATCHES; index++) begin : g_buffer
    mz_clock_gate u_gate (
      .clk         (clk),
      .enable      (ret_valid && (write_index == INDEX_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock[index])
    );

    logic [7:0][63:0] stored;

    // Store padding as the largest key, so that it sorts last
    always_ff @(posedge buffer_clock[index]) begin
      if (ret_valid) begin
        stored[receive_beat] <= (ret_id == 32'hFFFF_FFFF) ? '1 : {1'b0, ret_dist, ret_id};
      end
    end

    assign entries[index] = stored;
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

  // Check the credit protocol
  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      if (ret_valid && !receiving) begin
        assert (free_any)
          else $error("return with no free buffer");
      end
      if (ret_valid && receiving) begin
        assert ((ret_query == owner[receive_index]) && (receive_beat != '0))
          else $error("return beats out of order");
      end
      assert (!(ret_last && ret_valid && (receive_beat != 3'd7)))
        else $error("return of other than eight beats");
    end
  end

endmodule
