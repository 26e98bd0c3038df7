// Corridor registers of one slice

module mz_corridor (
  input  logic         clk,
  input  logic         rst_n,
  output logic         slice_rst_n,

  // top side, toward the slice
  input  logic         top_cmd_valid,
  input  logic [2:0]   top_cmd_query,
  input  logic [31:0]  top_cmd_entry,
  input  logic [6:0]   top_cmd_length,
  input  logic [6:0]   top_cmd_count,
  input  logic [7:0]   top_cmd_hop_limit,
  input  logic         top_ids_credit,
  input  logic         top_res_credit,
  input  logic         top_bist_start,

  // slice side, toward the slice
  output logic         cmd_valid,
  output logic [2:0]   cmd_query,
  output logic [31:0]  cmd_entry,
  output logic [6:0]   cmd_length,
  output logic [6:0]   cmd_count,
  output logic [7:0]   cmd_hop_limit,
  output logic         ids_credit,
  output logic         res_credit,
  output logic         bist_start,

  // slice side, from the slice
  input  logic         req_valid,
  input  logic [2:0]   req_query,
  input  logic [31:0]  req_node,
  input  logic         line_free,
  input  logic         ids_valid,
  input  logic [2:0]   ids_query,
  input  logic         ids_batch,
  input  logic [31:0]  ids_id,
  input  logic         ids_last,
  input  logic         ret_free,
  input  logic         res_valid,
  input  logic [2:0]   res_query,
  input  logic [31:0]  res_word,
  input  logic         res_last,
  input  logic         bist_done,
  input  logic [3:0]   bist_fail,
  input  logic         stat_merge,
  input  logic [7:0]   stat_merge_max,

  // top side, from the slice
  output logic         top_req_valid,
  output logic [2:0]   top_req_query,
  output logic [31:0]  top_req_node,
  output logic         top_line_free,
  output logic         top_ids_valid,
  output logic [2:0]   top_ids_query,
  output logic         top_ids_batch,
  output logic [31:0]  top_ids_id,
  output logic         top_ids_last,
  output logic         top_ret_free,
  output logic         top_res_valid,
  output logic [2:0]   top_res_query,
  output logic [31:0]  top_res_word,
  output logic         top_res_last,
  output logic         top_bist_done,
  output logic [3:0]   top_bist_fail,
  output logic         top_stat_merge,
  output logic [7:0]   top_stat_merge_max
);

  // Slice reset stage
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // Valids and pulses toward the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid  <= 1'b0;
      ids_credit <= 1'b0;
      res_credit <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      cmd_valid  <= top_cmd_valid;
      ids_credit <= top_ids_credit;
      res_credit <= top_res_credit;
      bist_start <= top_bist_start;
    end
  end

  // Payload toward the slice
  always_ff @(posedge clk) begin
    cmd_query     <= top_cmd_query;
    cmd_entry     <= top_cmd_entry;
    cmd_length    <= top_cmd_length;
    cmd_count     <= top_cmd_count;
    cmd_hop_limit <= top_cmd_hop_limit;
  end

  // Valids and pulses from the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_req_valid  <= 1'b0;
      top_line_free  <= 1'b0;
      top_ids_valid  <= 1'b0;
      top_ret_free   <= 1'b0;
      top_res_valid  <= 1'b0;
      top_bist_done  <= 1'b0;
      top_stat_merge <= 1'b0;
    end else begin
      top_req_valid  <= req_valid;
      top_line_free  <= line_free;
      top_ids_valid  <= ids_valid;
      top_ret_free   <= ret_free;
      top_res_valid  <= res_valid;
      top_bist_done  <= bist_done;
      top_stat_merge <= stat_merge;
    end
  end

  // Payload from the slice
  always_ff @(posedge clk) begin
    top_req_query      <= req_query;
    top_req_node       <= req_node;
    top_ids_query      <= ids_query;
    top_ids_batch      <= ids_batch;
    top_ids_id         <= ids_id;
    top_ids_last       <= ids_last;
    top_res_query      <= res_query;
    top_res_word       <= res_word;
    top_res_last       <= res_last;
    top_bist_fail      <= bist_fail;
    top_stat_merge_max <= stat_merge_max;
  end

endmodule
