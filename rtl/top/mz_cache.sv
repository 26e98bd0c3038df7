// Request coalescer and neighbor-list cache

module mz_cache (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // configuration
  input  logic [47:0]    base,
  input  logic           clear_start,
  output logic           clearing,

  // expansion requests, one port a slice, from the corridor registers
  input  logic [3:0]     req_valid,
  input  logic [11:0]    req_query,
  input  logic [127:0]   req_node,

  // line buffer free pulses, one a slice
  input  logic [3:0]     line_free,

  // line buses, side 0 for slices 0 and 1, side 1 for slices 2 and 3
  output logic [3:0]     line_valid,
  output logic [5:0]     line_query,
  output logic [1:0]     line_error,
  output logic [255:0]   line_ids,

  // AXI4 read manager
  output logic           m_axi_arvalid,
  input  logic           m_axi_arready,
  output logic [47:0]    m_axi_araddr,
  output logic [3:0]     m_axi_arid,
  output logic [7:0]     m_axi_arlen,
  output logic [2:0]     m_axi_arsize,
  output logic [1:0]     m_axi_arburst,
  input  logic           m_axi_rvalid,
  output logic           m_axi_rready,
  input  logic [511:0]   m_axi_rdata,
  input  logic [3:0]     m_axi_rid,
  input  logic [1:0]     m_axi_rresp,
  input  logic           m_axi_rlast,

  // statistics pulses
  output logic           stat_hit,
  output logic           stat_miss,
  output logic           stat_axi_error,

  // memory BIST of the four data macros and the tag macro
  input  logic           bist_start,
  output logic           bist_done,
  output logic [4:0]     bist_fail
);

  // Request states, encoded as in the request tables
  localparam logic [2:0] READY  = 3'd1;
  localparam logic [2:0] PARKED = 3'd2;
  localparam logic [2:0] WAIT   = 3'd4;
  localparam logic [2:0] ERROR  = 3'd5;
  localparam logic [2:0] STREAM = 3'd6;

  logic         data_bist_active;
  logic         tag_bist_active;
  logic         bist_active;

  assign bist_active = data_bist_active || tag_bist_active;

  // Line buffers of the slices
  logic [3:0]   buffer_free;
  logic [3:0]   stream_start_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_free <= '1;
    end else begin
      buffer_free <= (buffer_free & ~stream_start_slice) | line_free;
    end
  end

  // Stream engines, side 0 for slices 0 and 1
  logic [1:0]   stream_start;
  logic [1:0]   stream_active;
  logic [1:0]   stream_hold;
  logic [13:0]  stream_index;
  logic [1:0]   stream_slice;
  logic [5:0]   stream_query;
  logic [1:0]   stream_done;
  logic [1:0]   stream_late;
  logic [1:0]   read_request;
  logic [3:0]   read_macro;
  logic [15:0]  read_row;
  logic [1:0]   read_grant;
  logic [1:0]   line_first;
  logic [511:0] data_rdata;

  logic         lookup_valid;
  logic [1:0]   lookup_slice;
  logic [2:0]   lookup_query;
  logic [31:0]  lookup_node;
  logic         lookup_failed;
  logic         lookup_own_read;
  logic         lookup_merged;
  logic         lookup_can_stream;
  logic         start_error;

  for (genvar side = 0; side < 2; side++) begin : g_side
    mz_cache_stream u_stream (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .start        (stream_start[side]),
      .start_error  (start_error),
      .start_slice  (lookup_slice[0]),
      .start_query  (lookup_query),
      .start_index  (lookup_node[6:0]),
      .active       (stream_active[side]),
      .hold         (stream_hold[side]),
      .index        (stream_index[7*side +: 7]),
      .slice        (stream_slice[side]),
      .query        (stream_query[3*side +: 3]),
      .read_request (read_request[side]),
      .read_macro   (read_macro[2*side +: 2]),
      .read_row     (read_row[8*side +: 8]),
      .read_grant   (read_grant[side]),
      .data_rdata   (data_rdata),
      .done         (stream_done[side]),
      .start_late   (stream_late[side]),
      .line_valid   (line_valid[2*side +: 2]),
      .line_query   (line_query[3*side +: 3]),
      .line_error   (line_error[side]),
      .line_ids     (line_ids[128*side +: 128]),
      .line_first   (line_first[side])
    );
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      stream_start_slice[slice] = stream_start[slice / 2] && lookup_slice == 2'(slice);
    end
  end

  // Miss table and AXI reads
  logic         index_hit;
  logic [3:0]   index_read;
  logic         index_done;
  logic         index_held;
  logic         index_same_node;
  logic         add_waiter;
  logic         drop_waiter;
  logic [15:0]  read_held;
  logic [15:0]  read_free;
  logic         entry_free;
  logic [3:0]   free_read;
  logic         allocate;
  logic         invalidate_request;
  logic [6:0]   invalidate_index;
  logic         fill_last;
  logic         validate;
  logic [31:0]  validate_node;
  logic         fill_write;
  logic [7:0]   fill_row;
  logic [511:0] fill_data;
  logic [15:0]  read_done;
  logic [15:0]  read_failed;

  mz_cache_misses u_misses (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .base_line          (base[47:7]),
    .clear_start        (clear_start),
    .bist_active        (bist_active),
    .lookup_node        (lookup_node),
    .index_hit          (index_hit),
    .index_read         (index_read),
    .index_done         (index_done),
    .index_held         (index_held),
    .index_same_node    (index_same_node),
    .entry_free         (entry_free),
    .free_read          (free_read),
    .allocate           (allocate),
    .allocate_stale     (clearing || clear_start),
    .add_waiter         (add_waiter),
    .drop_waiter        (drop_waiter),
    .invalidate_request (invalidate_request),
    .invalidate_index   (invalidate_index),
    .fill_last          (fill_last),
    .validate           (validate),
    .validate_node      (validate_node),
    .fill_write         (fill_write),
    .fill_row           (fill_row),
    .fill_data          (fill_data),
    .stream_hold        (stream_hold),
    .stream_index       (stream_index),
    .read_done          (read_done),
    .read_failed        (read_failed),
    .read_held          (read_held),
    .read_free          (read_free),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arid         (m_axi_arid),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rerror       (m_axi_rresp[1]),
    .m_axi_rlast        (m_axi_rlast),
    .stat_miss          (stat_miss),
    .stat_axi_error     (stat_axi_error)
  );

  assign m_axi_arlen   = 8'd1;
  assign m_axi_arsize  = 3'd6;
  assign m_axi_arburst = 2'd1;

  // Share the tag port, fill first and lookup last. Lookups are kept off the
  // port in the cycle of every last beat, also when the tag is not written,
  // because such a lookup would be compared in the release cycle of the read
  // and miss its release.
  logic         lookup_fire;
  logic         tag_port_busy;
  logic         clear_write;
  logic [6:0]   clear_index;
  logic         tag_ce;
  logic         tag_we;
  logic [6:0]   tag_addr;
  logic [63:0]  tag_wdata;
  logic [63:0]  tag_rdata;
  logic [6:0]   pick_index;

  assign clear_write   = clearing && !fill_last && !invalidate_request && !bist_active;
  assign tag_port_busy = fill_last || invalidate_request || clearing;

  always_comb begin
    tag_ce    = 1'b1;
    tag_we    = 1'b1;
    tag_addr  = clear_index;
    tag_wdata = '0;
    if (fill_last) begin
      tag_we    = validate;
      tag_ce    = validate;
      tag_addr  = validate_node[6:0];
      tag_wdata = {38'b0, 1'b1, validate_node[31:7]};
    end else if (invalidate_request) begin
      tag_addr = invalidate_index;
    end else if (!clearing) begin
      tag_ce   = lookup_fire;
      tag_we   = 1'b0;
      tag_addr = pick_index;
    end
  end

  // Clear every tag after reset and on request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clear_start) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clear_write) begin
      clear_index <= clear_index + 7'd1;
      if (clear_index == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  // Request tables, one a slice
  logic [3:0]   pick_valid;
  logic [11:0]  pick_query;
  logic [127:0] pick_node;
  logic [3:0]   pick_failed;
  logic [3:0]   pick_own_read;
  logic [3:0]   pick_merged;
  logic [3:0]   pick;
  logic [1:0]   pick_slice;
  logic [3:0]   after_slice;
  logic         result_valid;
  logic [2:0]   result_state;
  logic [3:0]   result_read;
  logic         result_merged;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    mz_cache_requests u_requests (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .req_valid         (req_valid[slice]),
      .req_query         (req_query[3*slice +: 3]),
      .req_node          (req_node[32*slice +: 32]),
      .can_stream        (buffer_free[slice] && !stream_active[slice / 2]),
      .pick_valid        (pick_valid[slice]),
      .pick_query        (pick_query[3*slice +: 3]),
      .pick_node         (pick_node[32*slice +: 32]),
      .pick_failed       (pick_failed[slice]),
      .pick_own_read     (pick_own_read[slice]),
      .pick_merged       (pick_merged[slice]),
      .pick              (pick[slice]),
      .pick_blocked      (lookup_fire || tag_port_busy || clear_start || bist_active),
      .result_valid      (result_valid && lookup_slice == 2'(slice)),
      .result_query      (lookup_query),
      .result_state      (result_state),
      .result_read       (result_read),
      .result_own_read   (allocate),
      .result_merged     (result_merged),
      .read_done         (read_done),
      .read_failed       (read_failed),
      .read_held         (read_held),
      .read_free         (read_free),
      .stream_done       (stream_done[slice / 2] && stream_slice[slice / 2] == slice[0]),
      .stream_query      (stream_query[3*(slice / 2) +: 3]),
      .stream_start_late (stream_late[slice / 2] && stream_slice[slice / 2] == slice[0]),
      .line_first        (line_first[slice / 2] && line_valid[slice]),
      .line_first_query  (line_query[3*(slice / 2) +: 3])
    );
  end

  // Pick a slice round robin and read its tag
  always_comb begin
    logic [3:0] above;
    logic [3:0] choose;
    above      = pick_valid & after_slice;
    choose     = (above != '0) ? above : pick_valid;
    pick_slice = '0;
    for (int slice = 3; slice >= 0; slice--) begin
      if (choose[slice]) begin
        pick_slice = 2'(slice);
      end
    end
  end

  assign lookup_fire = rst_n && |pick_valid && !tag_port_busy && !clear_start && !bist_active;
  assign pick_index  = pick_node[32*pick_slice +: 7];

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      pick[slice] = lookup_fire && pick_slice == 2'(slice);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_slice  <= '0;
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_fire;
      if (lookup_fire) begin
        for (int slice = 0; slice < 4; slice++) begin
          after_slice[slice] <= 2'(slice) > pick_slice;
        end
      end
    end
  end

  // Load the lookup stage in every cycle, since it is read only with a lookup in it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_slice    <= '0;
      lookup_query    <= '0;
      lookup_node     <= '0;
      lookup_failed   <= 1'b0;
      lookup_own_read <= 1'b0;
      lookup_merged   <= 1'b0;
    end else begin
      lookup_slice    <= pick_slice;
      lookup_query    <= pick_query[3*pick_slice +: 3];
      lookup_node     <= pick_node[32*pick_slice +: 32];
      lookup_failed   <= pick_failed[pick_slice];
      lookup_own_read <= pick_own_read[pick_slice];
      lookup_merged   <= pick_merged[pick_slice];
    end
  end

  // Compare the tag
  logic tag_hit;

  assign lookup_can_stream = buffer_free[lookup_slice] && !stream_active[lookup_slice[1]];
  assign tag_hit           = tag_rdata[25] && tag_rdata[24:0] == lookup_node[31:7];
  assign result_valid      = lookup_valid;
  assign result_read       = index_hit ? index_read : free_read;
  assign start_error       = lookup_failed;

  // Look up a held line like any other, and let lookups for other nodes of
  // its index wait
  logic held_same_node;

  assign held_same_node = index_hit && index_held && index_same_node;

  always_comb begin
    allocate      = 1'b0;
    add_waiter    = 1'b0;
    drop_waiter   = 1'b0;
    stream_start  = '0;
    result_state  = READY;
    result_merged = lookup_merged;
    if (lookup_failed) begin
      result_state  = lookup_can_stream ? STREAM : ERROR;
      result_merged = 1'b0;
    end else if (index_hit && !held_same_node) begin
      result_state  = WAIT;
      result_merged = index_same_node;
      add_waiter    = lookup_valid && index_same_node;
    end else if (tag_hit) begin
      result_state = lookup_can_stream ? STREAM : PARKED;
      if (lookup_can_stream) begin
        result_merged = 1'b0;
        drop_waiter   = lookup_valid && held_same_node && lookup_merged;
      end
    end else if (index_hit) begin
      result_state = READY;
    end else if (entry_free) begin
      result_state  = WAIT;
      result_merged = 1'b1;
      allocate      = lookup_valid;
    end
    if (lookup_valid && result_state == STREAM) begin
      stream_start[lookup_slice[1]] = 1'b1;
    end
  end

  // Count hits of lookups that issued no read of their own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_hit <= 1'b0;
    end else begin
      stat_hit <= lookup_valid && !lookup_failed && result_state == STREAM && !lookup_own_read;
    end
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
      reset_low <= rst_n ? 3'd0 : reset_low + 3'd1;
    end
  end

  // Check the lookup pipeline
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(lookup_valid && index_hit && index_done))
        else $error("cache: lookup joined a read in its last cycle");
      assert (!(lookup_valid && !lookup_failed && held_same_node && !tag_hit))
        else $error("cache: held line without a valid tag");
      assert (!(|(stream_start & stream_active)))
        else $error("cache: stream started on a busy side");
      assert (!(|(line_free & buffer_free)))
        else $error("cache: line_free for a free line buffer");
    end
  end

  // Data macros, line i in rows 2i and 2i+1
  logic [3:0]   data_bist_fail;
  logic         data_bist_done;
  logic         data_bist_ce;
  logic         data_bist_we;
  logic [7:0]   data_bist_addr;
  logic [127:0] data_bist_wdata;

  assign read_grant[0] = read_request[0] && !fill_write;
  assign read_grant[1] = read_request[1] && !fill_write &&
                         !(read_request[0] && read_macro[1:0] == read_macro[3:2]);

  for (genvar macro = 0; macro < 4; macro++) begin : g_data
    logic       read0;
    logic       read1;
    logic [7:0] addr;

    assign read0 = read_grant[0] && read_macro[1:0] == 2'(macro);
    assign read1 = read_grant[1] && read_macro[3:2] == 2'(macro);
    assign addr  = fill_write ? fill_row : (read0 ? read_row[7:0] : read_row[15:8]);

    mz_sram_256x128 u_data (
      .clk         (clk),
      .ce          (fill_write || read0 || read1),
      .we          (fill_write),
      .addr        (addr),
      .wdata       (fill_data[128*macro +: 128]),
      .rdata       (data_rdata[128*macro +: 128]),
      .bist_active (data_bist_active),
      .bist_ce     (data_bist_ce),
      .bist_we     (data_bist_we),
      .bist_addr   (data_bist_addr),
      .bist_wdata  (data_bist_wdata)
    );
  end

  // Tag macro, valid in bit 25 and node bits 31:7 below it
  logic        tag_bist_done;
  logic        tag_bist_fail;
  logic        tag_bist_ce;
  logic        tag_bist_we;
  logic [6:0]  tag_bist_addr;
  logic [63:0] tag_bist_wdata;

  mz_sram_128x64 u_tag (
    .clk         (clk),
    .ce          (tag_ce),
    .we          (tag_we),
    .addr        (tag_addr),
    .wdata       (tag_wdata),
    .rdata       (tag_rdata),
    .bist_active (tag_bist_active),
    .bist_ce     (tag_bist_ce),
    .bist_we     (tag_bist_we),
    .bist_addr   (tag_bist_addr),
    .bist_wdata  (tag_bist_wdata)
  );

  // March tests, one engine for the data macros and one for the tag
  mz_march #(
    .ADDR_BITS (8),
    .WIDTH     (128),
    .COUNT     (4)
  ) u_data_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .active    (data_bist_active),
    .done      (data_bist_done),
    .fail      (data_bist_fail),
    .mem_ce    (data_bist_ce),
    .mem_we    (data_bist_we),
    .mem_addr  (data_bist_addr),
    .mem_wdata (data_bist_wdata),
    .mem_rdata (data_rdata)
  );

  mz_march #(
    .ADDR_BITS (7),
    .WIDTH     (64),
    .COUNT     (1)
  ) u_tag_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .active    (tag_bist_active),
    .done      (tag_bist_done),
    .fail      (tag_bist_fail),
    .mem_ce    (tag_bist_ce),
    .mem_we    (tag_bist_we),
    .mem_addr  (tag_bist_addr),
    .mem_wdata (tag_bist_wdata),
    .mem_rdata (tag_rdata)
  );

  assign bist_done = data_bist_done && tag_bist_done;
  assign bist_fail = {tag_bist_fail, data_bist_fail};

endmodule
