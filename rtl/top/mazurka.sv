// Mazurka-GSS top level

module mazurka (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         csr_clk,
  input  logic         csr_rst_n,

  // scan
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // query commands and results
  input  logic         qcmd_valid,
  output logic         qcmd_ready,
  input  logic [63:0]  qcmd_data,
  output logic         qres_valid,
  input  logic         qres_ready,
  output logic [63:0]  qres_data,

  // AXI4 read manager
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [47:0]  m_axi_araddr,
  output logic [3:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [3:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // distance requests and returns
  output logic         dreq_valid,
  input  logic         dreq_ready,
  output logic [5:0]   dreq_tag,
  output logic [255:0] dreq_ids,
  input  logic         dret_valid,
  output logic         dret_ready,
  input  logic [5:0]   dret_tag,
  input  logic [255:0] dret_dists,

  // register port
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata
);


  // Reset synchronizers
  logic core_rst_n;
  logic csr_rst_sync_n;
  logic csr_rst_core_n;

  mz_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst_n     (core_rst_n)
  );

  mz_reset_sync u_csr_reset_sync (
    .clk       (csr_clk),
    .rst_pin_n (csr_rst_n),
    .rst_n     (csr_rst_sync_n)
  );

  mz_reset_sync u_csr_reset_core_sync (
    .clk       (clk),
    .rst_pin_n (csr_rst_n),
    .rst_n     (csr_rst_core_n)
  );

  // Top side of the corridors
  logic [3:0]   top_cmd_valid;
  logic [2:0]   top_cmd_query;
  logic [31:0]  top_cmd_entry;
  logic [6:0]   top_cmd_length;
  logic [6:0]   top_cmd_count;
  logic [7:0]   top_cmd_hop_limit;
  logic [3:0]   top_ids_credit;
  logic [3:0]   top_res_credit;
  logic         bist_start;

  logic [3:0]   top_req_valid;
  logic [11:0]  top_req_query;
  logic [127:0] top_req_node;
  logic [3:0]   top_line_free;
  logic [3:0]   top_ids_valid;
  logic [11:0]  top_ids_query;
  logic [3:0]   top_ids_batch;
  logic [127:0] top_ids_id;
  logic [3:0]   top_ids_last;
  logic [3:0]   top_ret_free;
  logic [3:0]   top_res_valid;
  logic [11:0]  top_res_query;
  logic [127:0] top_res_word;
  logic [3:0]   top_res_last;
  logic [3:0]   top_bist_done;
  logic [15:0]  top_bist_fail;
  logic [3:0]   top_stat_merge;
  logic [31:0]  top_stat_merge_max;

  // Shared buses of the two sides
  logic [3:0]   cache_line_valid;
  logic [5:0]   cache_line_query;
  logic [1:0]   cache_line_error;
  logic [255:0] cache_line_ids;
  logic [3:0]   router_ret_valid;
  logic [5:0]   router_ret_query;
  logic [1:0]   router_ret_batch;
  logic [63:0]  router_ret_id;
  logic [63:0]  router_ret_distance;
  logic [1:0]   router_ret_last;

  logic [3:0]   line_valid;
  logic [5:0]   line_query;
  logic [1:0]   line_error;
  logic [255:0] line_ids;
  logic [3:0]   ret_valid;
  logic [5:0]   ret_query;
  logic [1:0]   ret_batch;
  logic [63:0]  ret_id;
  logic [63:0]  ret_distance;
  logic [1:0]   ret_last;

  for (genvar side = 0; side < 2; side++) begin : g_side
    mz_side_bus u_side_bus (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .top_line_valid   (cache_line_valid[2*side +: 2]),
      .top_line_query   (cache_line_query[3*side +: 3]),
      .top_line_error   (cache_line_error[side]),
      .top_line_ids     (cache_line_ids[128*side +: 128]),
      .line_valid       (line_valid[2*side +: 2]),
      .line_query       (line_query[3*side +: 3]),
      .line_error       (line_error[side]),
      .line_ids         (line_ids[128*side +: 128]),
      .top_ret_valid    (router_ret_valid[2*side +: 2]),
      .top_ret_query    (router_ret_query[3*side +: 3]),
      .top_ret_batch    (router_ret_batch[side]),
      .top_ret_id       (router_ret_id[32*side +: 32]),
      .top_ret_distance (router_ret_distance[32*side +: 32]),
      .top_ret_last     (router_ret_last[side]),
      .ret_valid        (ret_valid[2*side +: 2]),
      .ret_query        (ret_query[3*side +: 3]),
      .ret_batch        (ret_batch[side]),
      .ret_id           (ret_id[32*side +: 32]),
      .ret_distance     (ret_distance[32*side +: 32]),
      .ret_last         (ret_last[side])
    );
  end

  // Slice side of the corridors
  logic [3:0]   slice_rst_n;
  logic [3:0]   slice_cmd_valid;
  logic [11:0]  slice_cmd_query;
  logic [127:0] slice_cmd_entry;
  logic [27:0]  slice_cmd_length;
  logic [27:0]  slice_cmd_count;
  logic [31:0]  slice_cmd_hop_limit;
  logic [3:0]   slice_ids_credit;
  logic [3:0]   slice_res_credit;
  logic [3:0]   slice_bist_start;
  logic [3:0]   slice_req_valid;
  logic [11:0]  slice_req_query;
  logic [127:0] slice_req_node;
  logic [3:0]   slice_line_free;
  logic [3:0]   slice_ids_valid;
  logic [11:0]  slice_ids_query;
  logic [3:0]   slice_ids_batch;
  logic [127:0] slice_ids_id;
  logic [3:0]   slice_ids_last;
  logic [3:0]   slice_ret_free;
  logic [3:0]   slice_res_valid;
  logic [11:0]  slice_res_query;
  logic [127:0] slice_res_word;
  logic [3:0]   slice_res_last;
  logic [3:0]   slice_bist_done;
  logic [15:0]  slice_bist_fail;
  logic [3:0]   slice_stat_merge;
  logic [31:0]  slice_stat_merge_max;

  // Corridor registers
  for (genvar slice = 0; slice < 4; slice++) begin : g_corridor
    mz_corridor u_corridor (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .slice_rst_n        (slice_rst_n[slice]),
      .top_cmd_valid      (top_cmd_valid[slice]),
      .top_cmd_query      (top_cmd_query),
      .top_cmd_entry      (top_cmd_entry),
      .top_cmd_length     (top_cmd_length),
      .top_cmd_count      (top_cmd_count),
      .top_cmd_hop_limit  (top_cmd_hop_limit),
      .top_ids_credit     (top_ids_credit[slice]),
      .top_res_credit     (top_res_credit[slice]),
      .top_bist_start     (bist_start),
      .cmd_valid          (slice_cmd_valid[slice]),
      .cmd_query          (slice_cmd_query[3*slice +: 3]),
      .cmd_entry          (slice_cmd_entry[32*slice +: 32]),
      .cmd_length         (slice_cmd_length[7*slice +: 7]),
      .cmd_count          (slice_cmd_count[7*slice +: 7]),
      .cmd_hop_limit      (slice_cmd_hop_limit[8*slice +: 8]),
      .ids_credit         (slice_ids_credit[slice]),
      .res_credit         (slice_res_credit[slice]),
      .bist_start         (slice_bist_start[slice]),
      .req_valid          (slice_req_valid[slice]),
      .req_query          (slice_req_query[3*slice +: 3]),
      .req_node           (slice_req_node[32*slice +: 32]),
      .line_free          (slice_line_free[slice]),
      .ids_valid          (slice_ids_valid[slice]),
      .ids_query          (slice_ids_query[3*slice +: 3]),
      .ids_batch          (slice_ids_batch[slice]),
      .ids_id             (slice_ids_id[32*slice +: 32]),
      .ids_last           (slice_ids_last[slice]),
      .ret_free           (slice_ret_free[slice]),
      .res_valid          (slice_res_valid[slice]),
      .res_query          (slice_res_query[3*slice +: 3]),
      .res_word           (slice_res_word[32*slice +: 32]),
      .res_last           (slice_res_last[slice]),
      .bist_done          (slice_bist_done[slice]),
      .bist_fail          (slice_bist_fail[4*slice +: 4]),
      .stat_merge         (slice_stat_merge[slice]),
      .stat_merge_max     (slice_stat_merge_max[8*slice +: 8]),
      .top_req_valid      (top_req_valid[slice]),
      .top_req_query      (top_req_query[3*slice +: 3]),
      .top_req_node       (top_req_node[32*slice +: 32]),
      .top_line_free      (top_line_free[slice]),
      .top_ids_valid      (top_ids_valid[slice]),
      .top_ids_query      (top_ids_query[3*slice +: 3]),
      .top_ids_batch      (top_ids_batch[slice]),
      .top_ids_id         (top_ids_id[32*slice +: 32]),
      .top_ids_last       (top_ids_last[slice]),
      .top_ret_free       (top_ret_free[slice]),
      .top_res_valid      (top_res_valid[slice]),
      .top_res_query      (top_res_query[3*slice +: 3]),
      .top_res_word       (top_res_word[32*slice +: 32]),
      .top_res_last       (top_res_last[slice]),
      .top_bist_done      (top_bist_done[slice]),
      .top_bist_fail      (top_bist_fail[4*slice +: 4]),
      .top_stat_merge     (top_stat_merge[slice]),
      .top_stat_merge_max (top_stat_merge_max[8*slice +: 8])
    );
  end

  // Scan pipes between the west edge and each slice
  // The chains of the east slices cross the whole die, so every slice chain gets two registers on each side of the
  // slice, placed along the corridor.
  logic [15:0] slice_scan_in;
  logic [15:0] slice_scan_out;

  for (genvar slice = 0; slice < 4; slice++) begin : g_scan
    mz_scan_pipe #(
      .WIDTH (4)
    ) u_scan_pipe_in (
      .clk (clk),
      .d   (scan_in[4*slice +: 4]),
      .q   (slice_scan_in[4*slice +: 4])
    );

    mz_scan_pipe #(
      .WIDTH (4)
    ) u_scan_pipe_out (
      .clk (clk),
      .d   (slice_scan_out[4*slice +: 4]),
      .q   (scan_out[4*slice +: 4])
    );
  end

  // Slices, west to east
  search_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[3:0]),
    .scan_out       (slice_scan_out[3:0]),
    .cmd_valid      (slice_cmd_valid[0]),
    .cmd_query      (slice_cmd_query[2:0]),
    .cmd_entry      (slice_cmd_entry[31:0]),
    .cmd_length     (slice_cmd_length[6:0]),
    .cmd_count      (slice_cmd_count[6:0]),
    .cmd_hop_limit  (slice_cmd_hop_limit[7:0]),
    .req_valid      (slice_req_valid[0]),
    .req_query      (slice_req_query[2:0]),
    .req_node       (slice_req_node[31:0]),
    .line_valid     (line_valid[0]),
    .line_query     (line_query[2:0]),
    .line_error     (line_error[0]),
    .line_ids       (line_ids[127:0]),
    .line_free      (slice_line_free[0]),
    .ids_valid      (slice_ids_valid[0]),
    .ids_query      (slice_ids_query[2:0]),
    .ids_batch      (slice_ids_batch[0]),
    .ids_id         (slice_ids_id[31:0]),
    .ids_last       (slice_ids_last[0]),
    .ids_credit     (slice_ids_credit[0]),
    .ret_valid      (ret_valid[0]),
    .ret_query      (ret_query[2:0]),
    .ret_batch      (ret_batch[0]),
    .ret_id         (ret_id[31:0]),
    .ret_dist       (ret_distance[31:0]),
    .ret_last       (ret_last[0]),
    .ret_free       (slice_ret_free[0]),
    .res_valid      (slice_res_valid[0]),
    .res_query      (slice_res_query[2:0]),
    .res_word       (slice_res_word[31:0]),
    .res_last       (slice_res_last[0]),
    .res_credit     (slice_res_credit[0]),
    .bist_start     (slice_bist_start[0]),
    .bist_done      (slice_bist_done[0]),
    .bist_fail      (slice_bist_fail[3:0]),
    .stat_merge     (slice_stat_merge[0]),
    .stat_merge_max (slice_stat_merge_max[7:0])
  );

  search_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[7:4]),
    .scan_out       (slice_scan_out[7:4]),
    .cmd_valid      (slice_cmd_valid[1]),
    .cmd_query      (slice_cmd_query[5:3]),
    .cmd_entry      (slice_cmd_entry[63:32]),
    .cmd_length     (slice_cmd_length[13:7]),
    .cmd_count      (slice_cmd_count[13:7]),
    .cmd_hop_limit  (slice_cmd_hop_limit[15:8]),
    .req_valid      (slice_req_valid[1]),
    .req_query      (slice_req_query[5:3]),
    .req_node       (slice_req_node[63:32]),
    .line_valid     (line_valid[1]),
    .line_query     (line_query[2:0]),
    .line_error     (line_error[0]),
    .line_ids       (line_ids[127:0]),
    .line_free      (slice_line_free[1]),
    .ids_valid      (slice_ids_valid[1]),
    .ids_query      (slice_ids_query[5:3]),
    .ids_batch      (slice_ids_batch[1]),
    .ids_id         (slice_ids_id[63:32]),
    .ids_last       (slice_ids_last[1]),
    .ids_credit     (slice_ids_credit[1]),
    .ret_valid      (ret_valid[1]),
    .ret_query      (ret_query[2:0]),
    .ret_batch      (ret_batch[0]),
    .ret_id         (ret_id[31:0]),
    .ret_dist       (ret_distance[31:0]),
    .ret_last       (ret_last[0]),
    .ret_free       (slice_ret_free[1]),
    .res_valid      (slice_res_valid[1]),
    .res_query      (slice_res_query[5:3]),
    .res_word       (slice_res_word[63:32]),
    .res_last       (slice_res_last[1]),
    .res_credit     (slice_res_credit[1]),
    .bist_start     (slice_bist_start[1]),
    .bist_done      (slice_bist_done[1]),
    .bist_fail      (slice_bist_fail[7:4]),
    .stat_merge     (slice_stat_merge[1]),
    .stat_merge_max (slice_stat_merge_max[15:8])
  );

  search_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[11:8]),
    .scan_out       (slice_scan_out[11:8]),
    .cmd_valid      (slice_cmd_valid[2]),
    .cmd_query      (slice_cmd_query[8:6]),
    .cmd_entry      (slice_cmd_entry[95:64]),
    .cmd_length     (slice_cmd_length[20:14]),
    .cmd_count      (slice_cmd_count[20:14]),
    .cmd_hop_limit  (slice_cmd_hop_limit[23:16]),
    .req_valid      (slice_req_valid[2]),
    .req_query      (slice_req_query[8:6]),
    .req_node       (slice_req_node[95:64]),
    .line_valid     (line_valid[2]),
    .line_query     (line_query[5:3]),
    .line_error     (line_error[1]),
    .line_ids       (line_ids[255:128]),
    .line_free      (slice_line_free[2]),
    .ids_valid      (slice_ids_valid[2]),
    .ids_query      (slice_ids_query[8:6]),
    .ids_batch      (slice_ids_batch[2]),
    .ids_id         (slice_ids_id[95:64]),
    .ids_last       (slice_ids_last[2]),
    .ids_credit     (slice_ids_credit[2]),
    .ret_valid      (ret_valid[2]),
    .ret_query      (ret_query[5:3]),
    .ret_batch      (ret_batch[1]),
    .ret_id         (ret_id[63:32]),
    .ret_dist       (ret_distance[63:32]),
    .ret_last       (ret_last[1]),
    .ret_free       (slice_ret_free[2]),
    .res_valid      (slice_res_valid[2]),
    .res_query      (slice_res_query[8:6]),
    .res_word       (slice_res_word[95:64]),
    .res_last       (slice_res_last[2]),
    .res_credit     (slice_res_credit[2]),
    .bist_start     (slice_bist_start[2]),
    .bist_done      (slice_bist_done[2]),
    .bist_fail      (slice_bist_fail[11:8]),
    .stat_merge     (slice_stat_merge[2]),
    .stat_merge_max (slice_stat_merge_max[23:16])
  );

  search_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[15:12]),
    .scan_out       (slice_scan_out[15:12]),
    .cmd_valid      (slice_cmd_valid[3]),
    .cmd_query      (slice_cmd_query[11:9]),
    .cmd_entry      (slice_cmd_entry[127:96]),
    .cmd_length     (slice_cmd_length[27:21]),
    .cmd_count      (slice_cmd_count[27:21]),
    .cmd_hop_limit  (slice_cmd_hop_limit[31:24]),
    .req_valid      (slice_req_valid[3]),
    .req_query      (slice_req_query[11:9]),
    .req_node       (slice_req_node[127:96]),
    .line_valid     (line_valid[3]),
    .line_query     (line_query[5:3]),
    .line_error     (line_error[1]),
    .line_ids       (line_ids[255:128]),
    .line_free      (slice_line_free[3]),
    .ids_valid      (slice_ids_valid[3]),
    .ids_query      (slice_ids_query[11:9]),
    .ids_batch      (slice_ids_batch[3]),
    .ids_id         (slice_ids_id[127:96]),
    .ids_last       (slice_ids_last[3]),
    .ids_credit     (slice_ids_credit[3]),
    .ret_valid      (ret_valid[3]),
    .ret_query      (ret_query[5:3]),
    .ret_batch      (ret_batch[1]),
    .ret_id         (ret_id[63:32]),
    .ret_dist       (ret_distance[63:32]),
    .ret_last       (ret_last[1]),
    .ret_free       (slice_ret_free[3]),
    .res_valid      (slice_res_valid[3]),
    .res_query      (slice_res_query[11:9]),
    .res_word       (slice_res_word[127:96]),
    .res_last       (slice_res_last[3]),
    .res_credit     (slice_res_credit[3]),
    .bist_start     (slice_bist_start[3]),
    .bist_done      (slice_bist_done[3]),
    .bist_fail      (slice_bist_fail[15:12]),
    .stat_merge     (slice_stat_merge[3]),
    .stat_merge_max (slice_stat_merge_max[31:24])
  );

  // Top's own scan chains are stitched by the flow
  assign scan_out[19:16] = '0;

  // Register port
  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  mz_csr_bridge u_csr_bridge (
    .csr_clk        (csr_clk),
    .csr_rst_n      (csr_rst_sync_n),
    .csr_req        (csr_req),
    .csr_ack        (csr_ack),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .csr_rst_core_n (csr_rst_core_n),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  // Core registers
  logic        run_enable;
  logic [47:0] base;
  logic        bist_request;
  logic        clear_request;
  logic        hold_request;
  logic        query_active;
  logic        clear_busy;
  logic        bist_busy;
  logic        bist_finished;
  logic [21:0] bist_result;
  logic        stat_accepted;
  logic        stat_dropped;
  logic        stat_hit;
  logic        stat_miss;
  logic        stat_axi_error;

  mz_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .run_enable     (run_enable),
    .base           (base),
    .bist_request   (bist_request),
    .clear_request  (clear_request),
    .hold_request   (hold_request),
    .query_active   (query_active),
    .clear_busy     (clear_busy),
    .bist_busy      (bist_busy),
    .bist_finished  (bist_finished),
    .bist_result    (bist_result),
    .stat_accepted  (stat_accepted),
    .stat_merge     (top_stat_merge),
    .stat_merge_max (top_stat_merge_max),
    .stat_hit       (stat_hit),
    .stat_miss      (stat_miss),
    .stat_axi_error (stat_axi_error),
    .stat_dropped   (stat_dropped)
  );

  // Memory BIST and cache clear control
  logic       clear_start;
  logic       clearing;
  logic       cache_bist_done;
  logic [4:0] cache_bist_fail;
  logic       table_bist_done;
  logic       table_bist_fail;

  mz_bist_ctrl u_bist_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bist_request  (bist_request),
    .clear_request (clear_request),
    .bist_start    (bist_start),
    .slice_done    (top_bist_done),
    .slice_fail    (top_bist_fail),
    .cache_done    (cache_bist_done),
    .cache_fail    (cache_bist_fail),
    .table_done    (table_bist_done),
    .table_fail    (table_bist_fail),
    .clear_start   (clear_start),
    .clearing      (clearing),
    .bist_busy     (bist_busy),
    .clear_busy    (clear_busy),
    .bist_finished (bist_finished),
    .bist_result   (bist_result)
  );

  // Query port
  mz_query_port u_query_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run_enable    (run_enable),
    .hold_commands (clear_busy || bist_busy || hold_request),
    .query_active  (query_active),
    .qcmd_valid    (qcmd_valid),
    .qcmd_ready    (qcmd_ready),
    .qcmd_data     (qcmd_data),
    .qres_valid    (qres_valid),
    .qres_ready    (qres_ready),
    .qres_data     (qres_data),
    .cmd_valid     (top_cmd_valid),
    .cmd_query     (top_cmd_query),
    .cmd_entry     (top_cmd_entry),
    .cmd_length    (top_cmd_length),
    .cmd_count     (top_cmd_count),
    .cmd_hop_limit (top_cmd_hop_limit),
    .res_valid     (top_res_valid),
    .res_query     (top_res_query),
    .res_word      (top_res_word),
    .res_last      (top_res_last),
    .res_credit    (top_res_credit)
  );

  // Batch issuer, return router and their ID table
  logic         table_arrival;
  logic         table_read;
  logic [5:0]   table_read_address;
  logic [255:0] table_read_data;
  logic         table_write;
  logic [5:0]   table_write_address;
  logic [255:0] table_write_data;
  logic         sent_valid;
  logic [5:0]   sent_tag;

  mz_issuer u_issuer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ids_valid     (top_ids_valid),
    .ids_query     (top_ids_query),
    .ids_batch     (top_ids_batch),
    .ids_id        (top_ids_id),
    .ids_last      (top_ids_last),
    .ids_credit    (top_ids_credit),
    .table_taken   (table_arrival),
    .table_write   (table_write),
    .table_address (table_write_address),
    .table_data    (table_write_data),
    .dreq_valid    (dreq_valid),
    .dreq_ready    (dreq_ready),
    .dreq_tag      (dreq_tag),
    .dreq_ids      (dreq_ids),
    .sent_valid    (sent_valid),
    .sent_tag      (sent_tag)
  );

  mz_router u_router (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .dret_valid    (dret_valid),
    .dret_ready    (dret_ready),
    .dret_tag      (dret_tag),
    .dret_dists    (dret_dists),
    .sent_valid    (sent_valid),
    .sent_tag      (sent_tag),
    .table_arrival (table_arrival),
    .table_read    (table_read),
    .table_address (table_read_address),
    .table_data    (table_read_data),
    .ret_free      (top_ret_free),
    .bus_valid     (router_ret_valid),
    .bus_query     (router_ret_query),
    .bus_batch     (router_ret_batch),
    .bus_id        (router_ret_id),
    .bus_distance  (router_ret_distance),
    .bus_last      (router_ret_last),
    .stat_accepted (stat_accepted),
    .stat_dropped  (stat_dropped)
  );

  mz_id_table u_id_table (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .read          (table_read),
    .read_address  (table_read_address),
    .read_data     (table_read_data),
    .write         (table_write),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .bist_start    (bist_start),
    .bist_done     (table_bist_done),
    .bist_fail     (table_bist_fail)
  );

  // Request coalescer and cache
  mz_cache u_cache (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .base           (base),
    .clear_start    (clear_start),
    .clearing       (clearing),
    .req_valid      (top_req_valid),
    .req_query      (top_req_query),
    .req_node       (top_req_node),
    .line_free      (top_line_free),
    .line_valid     (cache_line_valid),
    .line_query     (cache_line_query),
    .line_error     (cache_line_error),
    .line_ids       (cache_line_ids),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .stat_hit       (stat_hit),
    .stat_miss      (stat_miss),
    .stat_axi_error (stat_axi_error),
    .bist_start     (bist_start),
    .bist_done      (cache_bist_done),
    .bist_fail      (cache_bist_fail)
  );

endmodule
