// Line buffer

module slice_line_buffer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             line_valid,
  input  logic [2:0]       line_query,
  input  logic             line_error,
  input  logic [127:0]     line_ids,
  output logic             line_free,

  output logic             error_valid,
  output logic [2:0]       error_query,

  output logic             held,
  output logic [2:0]       held_query,
  output logic [3:0]       beats,
  output logic [31:0][31:0] ids,
  input  logic             release_line
);

  logic [7:0]       beat_clock;

  // Count the beats of the line being held
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held  <= 1'b0;
      beats <= '0;
    end else begin
      if (line_valid && !line_error) begin
        held  <= 1'b1;
        beats <= beats + 4'd1;
      end
      if (release_line) begin
        held  <= 1'b0;
        beats <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid && !line_error && (beats == '0)) begin
      held_query <= line_query;
    end
  end

  // Free the buffer after the filter has read the line, or at once on an error
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_free   <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      line_free   <= release_line || (line_valid && line_error);
      error_valid <= line_valid && line_error;
    end
  end

  always_ff @(posedge clk) begin
    error_query <= line_query;
  end

  // Store each beat under its own clock gate
  for (genvar beat = 0; beat < 8; beat++) begin : g_beat
    mz_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_valid && !line_error && (beats == 4'(beat))),
      .test_enable (scan_en),
      .gated_clk   (beat_clock[beat])
    );

    logic [3:0][31:0] beat_ids;

    always_ff @(posedge beat_clock[beat]) begin
      beat_ids <= line_ids;
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign ids[4*beat+lane] = beat_ids[lane];
    end
  end

endmodule
