// Line stream engine of one side

module mz_cache_stream (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           start,
  input  logic           start_error,
  input  logic           start_slice,
  input  logic [2:0]     start_query,
  input  logic [6:0]     start_index,

  output logic           active,
  output logic           hold,
  output logic [6:0]     index,
  output logic           slice,
  output logic [2:0]     query,

  output logic           read_request,
  output logic [1:0]     read_macro,
  output logic [7:0]     read_row,
  input  logic           read_grant,
  input  logic [511:0]   data_rdata,

  output logic           done,
  output logic           start_late,

  output logic [1:0]     line_valid,
  output logic [2:0]     line_query,
  output logic           line_error,
  output logic [127:0]   line_ids,
  output logic           line_first
);

  logic       error;
  logic [2:0] beat;

  logic       pending;
  logic       pending_error;
  logic       pending_slice;
  logic [2:0] pending_query;
  logic [1:0] pending_macro;
  logic       pending_first;

  // Read beat b from macro b mod 4, row 2i + b/4
  assign hold         = active && !error;
  assign read_request = active && !error;
  assign read_macro   = beat[1:0];
  assign read_row     = {index, beat[2]};
  assign done         = active && (error || (read_grant && beat == 3'd7));
  assign start_late   = active && !error && !read_grant && beat == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      error  <= 1'b0;
      beat   <= '0;
      index  <= '0;
      slice  <= 1'b0;
      query  <= '0;
    end else if (start) begin
      active <= 1'b1;
      error  <= start_error;
      beat   <= '0;
      index  <= start_index;
      slice  <= start_slice;
      query  <= start_query;
    end else if (done) begin
      active <= 1'b0;
    end else if (read_grant) begin
      beat <= beat + 3'd1;
    end
  end

  // Follow each read to the line registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      pending_error <= 1'b0;
      pending_slice <= 1'b0;
      pending_query <= '0;
      pending_macro <= '0;
      pending_first <= 1'b0;
    end else begin
      pending       <= active && (error || read_grant);
      pending_error <= error;
      pending_slice <= slice;
      pending_query <= query;
      pending_macro <= beat[1:0];
      pending_first <= beat == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_query <= '0;
      line_error <= 1'b0;
      line_first <= 1'b0;
    end else begin
      line_valid <= {pending && pending_slice, pending && !pending_slice};
      line_first <= pending && pending_first && !pending_error;
      if (pending) begin
        line_query <= pending_query;
        line_error <= pending_error;
      end
    end
  end

  // Load the line data only with a beat
  logic ids_clk;

  mz_clock_gate u_ids_gate (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (ids_clk)
  );

  always_ff @(posedge ids_clk) begin
    line_ids <= pending_error ? '0 : data_rdata[128*pending_macro +: 128];
  end

endmodule
