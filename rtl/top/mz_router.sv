// Return router

module mz_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // distance returns
  input  logic         dret_valid,
  output logic         dret_ready,
  input  logic [5:0]   dret_tag,
  input  logic [255:0] dret_dists,

  // batches sent on the request port
  input  logic         sent_valid,
  input  logic [5:0]   sent_tag,

  // ID table read port
  output logic         table_arrival,
  output logic         table_read,
  output logic [5:0]   table_address,
  input  logic [255:0] table_data,

  // return buffer credits from the corridors
  input  logic [3:0]   ret_free,

  // return buses, side 0 for slices 0 and 1, side 1 for slices 2 and 3
  output logic [3:0]   bus_valid,
  output logic [5:0]   bus_query,
  output logic [1:0]   bus_batch,
  output logic [63:0]  bus_id,
  output logic [63:0]  bus_distance,
  output logic [1:0]   bus_last,

  // statistics pulses
  output logic         stat_accepted,
  output logic         stat_dropped
);

  // Port capture
  logic         arrival_valid;
  logic         arrival_ready;
  logic [5:0]   arrival_tag;
  logic [255:0] arrival_distances;
  logic         arrival;

  always_ff @(posedge clk) begin
    arrival_valid     <= dret_valid;
    arrival_tag       <= dret_tag;
    arrival_distances <= dret_dists;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_ready <= 1'b0;
    end else begin
      arrival_ready <= dret_ready;
    end
  end

  assign arrival = arrival_valid && arrival_ready;

  // Outstanding tags
  logic [63:0] outstanding;
  logic        take;

  assign take = arrival && outstanding[arrival_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int tag = 0; tag < 64; tag++) begin
        if (sent_valid && (sent_tag == 6'(tag))) begin
          outstanding[tag] <= 1'b1;
        end else if (take && (arrival_tag == 6'(tag))) begin
          outstanding[tag] <= 1'b0;
        end
      end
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

  // Check the tags
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(sent_valid && outstanding[sent_tag])) else $error("mz_router: tag sent twice");
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_accepted <= 1'b0;
      stat_dropped  <= 1'b0;
    end else begin
      stat_accepted <= arrival;
      stat_dropped  <= arrival && !outstanding[arrival_tag];
    end
  end

  // Read the IDs of the tag
  assign table_arrival = arrival;
  assign table_read    = take;
  assign table_address = arrival_tag;

  // Read stage, waiting one cycle for the table
  logic         read_valid;
  logic [5:0]   read_tag;
  logic [255:0] read_distances;
  logic         read_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= take;
    end
  end

  mz_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    read_tag       <= arrival_tag;
    read_distances <= arrival_distances;
  end

  // Return credits, zero after reset
  logic [2:0] credit [4];
  logic [3:0] credit_used;

  for (genvar slice = 0; slice < 4; slice++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[slice] <= '0;
      end else begin
        if (ret_free[slice] && !credit_used[slice]) begin
          credit[slice] <= credit[slice] + 3'd1;
        end else if (credit_used[slice] && !ret_free[slice]) begin
          credit[slice] <= credit[slice] - 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(credit_used[slice] && (credit[slice] == 3'd0))) else $error("mz_router: return without a credit");
        assert (!(ret_free[slice] && !credit_used[slice] && (credit[slice] == 3'd7))) else $error("mz_router: credit overflow");
      end
    end
  end

  // Skid register for one return that cannot go on yet
  logic         skid_valid;
  logic [5:0]   skid_tag;
  logic [255:0] skid_ids;
  logic [255:0] skid_distances;
  logic         skid_gated_clk;

  // Send on the read stage or the skid register
  logic [1:0]   sender_free;
  logic [1:0]   sender_load;
  logic [5:0]   load_tag;
  logic [255:0] load_ids;
  logic [255:0] load_distances;
  logic         read_goes;
  logic         skid_goes;
  logic         skid_load;

  always_comb begin
    read_goes = read_valid && sender_free[read_tag[5]] && (credit[read_tag[5:4]] != 3'd0);
    skid_goes = skid_valid && sender_free[skid_tag[5]] && (credit[skid_tag[5:4]] != 3'd0);
    skid_load = read_valid && !read_goes;
    if (read_valid) begin
      load_tag       = read_tag;
      load_ids       = table_data;
      load_distances = read_distances;
    end else begin
      load_tag       = skid_tag;
      load_ids       = skid_ids;
      load_distances = skid_distances;
    end
    sender_load = '0;
    credit_used = '0;
    if (read_goes || (skid_goes && !read_valid)) begin
      sender_load[load_tag[5]]   = 1'b1;
      credit_used[load_tag[5:4]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end else if (skid_goes && !read_valid) begin
      skid_valid <= 1'b0;
    end
    if (rst_n && reset_seen) begin
      assert (!(read_valid && skid_valid)) else $error("mz_router: skid register full on arrival");
    end
  end

  mz_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_gated_clk)
  );

  always_ff @(posedge skid_gated_clk) begin
    skid_tag       <= read_tag;
    skid_ids       <= table_data;
    skid_distances <= read_distances;
  end

  // Take a new return only when none is in flight and the skid register
  // will be empty, because each return can end in the skid register.
  logic skid_next;

  assign skid_next = skid_load || (skid_valid && !(skid_goes && !read_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dret_ready <= 1'b0;
    end else begin
      dret_ready <= !dret_ready && !arrival && !read_valid && !skid_next;
    end
  end

  // Side senders
  for (genvar side = 0; side < 2; side++) begin : g_sender
    mz_return_sender u_sender (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .load           (sender_load[side]),
      .load_slice     (load_tag[4]),
      .load_query     (load_tag[3:1]),
      .load_batch     (load_tag[0]),
      .load_ids       (load_ids),
      .load_distances (load_distances),
      .free           (sender_free[side]),
      .bus_valid      (bus_valid[2*side +: 2]),
      .bus_query      (bus_query[3*side +: 3]),
      .bus_batch      (bus_batch[side]),
      .bus_id         (bus_id[32*side +: 32]),
      .bus_distance   (bus_distance[32*side +: 32]),
      .bus_last       (bus_last[side])
    );
  end

endmodule
