// Search slice

module search_slice #(
  parameter int RETURN_BATCHES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // query commands
  input  logic         cmd_valid,
  input  logic [2:0]   cmd_query,
  input  logic [31:0]  cmd_entry,
  input  logic [6:0]   cmd_length,
  input  logic [6:0]   cmd_count,
  input  logic [7:0]   cmd_hop_limit,

  // expansion requests
  output logic         req_valid,
  output logic [2:0]   req_query,
  output logic [31:0]  req_node,

  // neighbor lines
  input  logic         line_valid,
  input  logic [2:0]   line_query,
  input  logic         line_error,
  input  logic [127:0] line_ids,
  output logic         line_free,

  // unvisited IDs
  output logic         ids_valid,
  output logic [2:0]   ids_query,
  output logic         ids_batch,
  output logic [31:0]  ids_id,
  output logic         ids_last,
  input  logic         ids_credit,

  // distance returns
  input  logic         ret_valid,
  input  logic [2:0]   ret_query,
  input  logic         ret_batch,
  input  logic [31:0]  ret_id,
  input  logic [31:0]  ret_dist,
  input  logic         ret_last,
  output logic         ret_free,

  // results
  output logic         res_valid,
  output logic [2:0]   res_query,
  output logic [31:0]  res_word,
  output logic         res_last,
  input  logic         res_credit,

  // memory BIST
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,

  // statistics
  output logic         stat_merge,
  output logic [7:0]   stat_merge_max
);

endmodule
