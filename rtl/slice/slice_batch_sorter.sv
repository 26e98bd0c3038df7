// Batch sorter

module slice_batch_sorter (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [2:0]       in_query,
  input  logic [7:0][63:0] in_keys,
  output logic             in_take,

  output logic             out_valid,
  output logic [2:0]       out_query,
  output logic [7:0][63:0] out_keys,
  input  logic             out_take
);

  typedef logic [7:0][63:0] batch_t;

  // Compare two keys as a tree of byte compares
  // A plain 64-bit less-than is built as a long carry chain, which does not fit one stage with its exchange.
  function automatic logic key_less(input logic [63:0] left, input logic [63:0] right);
    logic [7:0] less;
    logic [7:0] equal;
    logic [3:0] pair_less;
    logic [3:0] pair_equal;
    logic [1:0] quad_less;
    logic       upper_equal;
    for (int group = 0; group < 8; group++) begin
      less[group]  = left[8*group +: 8] < right[8*group +: 8];
      equal[group] = left[8*group +: 8] == right[8*group +: 8];
    end
    for (int group = 0; group < 4; group++) begin
      pair_less[group]  = less[2*group+1] || (equal[2*group+1] && less[2*group]);
      pair_equal[group] = equal[2*group+1] && equal[2*group];
    end
    for (int group = 0; group < 2; group++) begin
      quad_less[group] = pair_less[2*group+1] || (pair_equal[2*group+1] && pair_less[2*group]);
    end
    upper_equal = pair_equal[3] && pair_equal[2];
    key_less    = quad_less[1] || (upper_equal && quad_less[0]);
  endfunction

  function automatic batch_t exchange(input batch_t keys, input int low, input int high);
    exchange = keys;
    if (key_less(keys[high], keys[low])) begin
      exchange[low]  = keys[high];
      exchange[high] = keys[low];
    end
  endfunction

  // Odd-even merge sort of eight, one layer a stage
  function automatic batch_t sort_layer(input batch_t keys, input int layer);
    sort_layer = keys;
    case (layer)
      1: begin
        sort_layer = exchange(sort_layer, 0, 1);
        sort_layer = exchange(sort_layer, 2, 3);
        sort_layer = exchange(sort_layer, 4, 5);
        sort_layer = exchange(sort_layer, 6, 7);
      end
      2: begin
        sort_layer = exchange(sort_layer, 0, 2);
        sort_layer = exchange(sort_layer, 1, 3);
        sort_layer = exchange(sort_layer, 4, 6);
        sort_layer = exchange(sort_layer, 5, 7);
      end
      3: begin
        sort_layer = exchange(sort_layer, 1, 2);
        sort_layer = exchange(sort_layer, 5, 6);
      end
      4: begin
        sort_layer = exchange(sort_layer, 0, 4);
        sort_layer = exchange(sort_layer, 1, 5);
        sort_layer = exchange(sort_layer, 2, 6);
        sort_layer = exchange(sort_layer, 3, 7);
      end
      5: begin
        sort_layer = exchange(sort_layer, 2, 4);
        sort_layer = exchange(sort_layer, 3, 5);
      end
      default: begin
        sort_layer = exchange(sort_layer, 1, 2);
        sort_layer = exchange(sort_layer, 3, 4);
        sort_layer = exchange(sort_layer, 5, 6);
      end
    endcase
  endfunction

  localparam int STAGES = 6;

  logic [STAGES:1]      valid;
  logic [STAGES:1][2:0] query;
  batch_t               stage [1:STAGES];
  logic [STAGES:1]      leave;
  logic [STAGES:1]      stage_clock;
  logic [STAGES:1]      advance;
  batch_t               last_stage;

  assign last_stage = stage[STAGES];

  // Move batches down the pipeline
  // A batch moves on only into a stage that is empty now, so the take of the merger reaches the last stage alone. A
  // batch comes about every 35 cycles, and the bubbles cost nothing.
  always_comb begin
    advance[1] = in_valid && !valid[1];
    for (int index = 2; index <= STAGES; index++) begin
      advance[index] = valid[index-1] && !valid[index];
    end
    for (int index = 1; index < STAGES; index++) begin
      leave[index] = advance[index+1];
    end
    leave[STAGES] = out_take;
  end

  assign in_take = advance[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      for (int index = 1; index <= STAGES; index++) begin
        if (advance[index]) begin
          valid[index] <= 1'b1;
        end else if (leave[index]) begin
          valid[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance[1]) begin
      query[1] <= in_query;
    end
    for (int index = 2; index <= STAGES; index++) begin
      if (advance[index]) begin
        query[index] <= query[index-1];
      end
    end
  end

  // Hold each stage's keys under its own clock gate
  for (genvar index = 1; index <= STAGES; index++) begin : g_stage
    mz_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance[index]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[index])
    );

    batch_t keys;

    if (index == 1) begin : g_first
      always_ff @(posedge stage_clock[index]) begin
        keys <= sort_layer(in_keys, 1);
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[index]) begin
        keys <= sort_layer(stage[index-1], index);
      end
    end

    assign stage[index] = keys;
  end

  assign out_valid = valid[STAGES];
  assign out_query = query[STAGES];
  assign out_keys  = last_stage;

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

  // Check that no ID comes twice in a batch
  // A repeat would need eight new IDs of its set between the two copies in one list, so it falls in another batch.
  always_ff @(posedge clk) begin
    if (reset_n && reset_seen && out_valid) begin
      for (int lane = 1; lane < 8; lane++) begin
        assert (last_stage[lane][63] || (last_stage[lane] != last_stage[lane-1]))
          else $error("batch of query %0d holds an ID twice", out_query);
      end
    end
  end

endmodule
