// Corridor registers of one side's shared buses

module mz_side_bus (
  input  logic         clk,
  input  logic         rst_n,

  // line bus from the cache
  input  logic [1:0]   top_line_valid,
  input  logic [2:0]   top_line_query,
  input  logic         top_line_error,
  input  logic [127:0] top_line_ids,
  output logic [1:0]   line_valid,
  output logic [2:0]   line_query,
  output logic         line_error,
  output logic [127:0] line_ids,

  // return bus from the router
  input  logic [1:0]   top_ret_valid,
  input  logic [2:0]   top_ret_query,
  input  logic         top_ret_batch,
  input  logic [31:0]  top_ret_id,
  input  logic [31:0]  top_ret_distance,
  input  logic         top_ret_last,
  output logic [1:0]   ret_valid,
  output logic [2:0]   ret_query,
  output logic         ret_batch,
  output logic [31:0]  ret_id,
  output logic [31:0]  ret_distance,
  output logic         ret_last
);

  // One valid for each slice of the side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      ret_valid  <= '0;
    end else begin
      line_valid <= top_line_valid;
      ret_valid  <= top_ret_valid;
    end
  end

  // Shared payload
  always_ff @(posedge clk) begin
    line_query   <= top_line_query;
    line_error   <= top_line_error;
    line_ids     <= top_line_ids;
    ret_query    <= top_ret_query;
    ret_batch    <= top_ret_batch;
    ret_id       <= top_ret_id;
    ret_distance <= top_ret_distance;
    ret_last     <= top_ret_last;
  end

endmodule
