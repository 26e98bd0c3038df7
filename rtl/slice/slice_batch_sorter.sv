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

  function automatic batch_t exchange(input batch_t keys, input int low, input int high);
    exchange = keys;
    if (keys[high] < keys[low]) begin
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
  logic [STAGES:1]      ready;
  logic [STAGES:1]      stage_clock;
  logic [STAGES:1]      advance;
  batch_t               last_stage;

  assign last_stage = stage[STAGES];

  // Move batches down the pipeline
  always_comb begin
    ready[STAGES] = !valid[STAGES] || out_take;
    for (int index = STAGES - 1; index >= 1; index--) begin
      ready[index] = !valid[index] || ready[index+1];
    end
    advance[1] = in_valid && ready[1];
    for (int index = 2; index <= STAGES; index++) begin
      advance[index] = valid[index-1] && ready[index];
    end
  end

  assign in_take = advance[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      for (int index = 1; index <= STAGES; index++) begin
        if (advance[index]) begin
          valid[index] <= 1'b1;
        end else if (ready[index]) begin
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

  // Check that no ID comes twice in a batch
  // A repeat would need eight new IDs of its set between the two copies in one list, so it falls in another batch.
  always_ff @(posedge clk) begin
    if (reset_n && out_valid) begin
      for (int lane = 1; lane < 8; lane++) begin
        assert (last_stage[lane][63] || (last_stage[lane] != last_stage[lane-1]))
          else $error("batch of query %0d holds an ID twice", out_query);
      end
    end
  end

endmodule
