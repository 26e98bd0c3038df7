// Return sender of one side

module mz_return_sender (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // batch to send
  input  logic         load,
  input  logic         load_slice,
  input  logic [2:0]   load_query,
  input  logic         load_batch,
  input  logic [255:0] load_ids,
  input  logic [255:0] load_distances,
  output logic         free,

  // side's return bus
  output logic [1:0]   bus_valid,
  output logic [2:0]   bus_query,
  output logic         bus_batch,
  output logic [31:0]  bus_id,
  output logic [31:0]  bus_distance,
  output logic         bus_last
);

  logic         busy;
  logic [2:0]   beat;
  logic [255:0] id_shift;
  logic [247:0] distance_shift;
  logic         gated_clk;

  assign free = !busy || bus_last;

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

  // Step through the eight beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      beat      <= '0;
      bus_valid <= '0;
      bus_last  <= 1'b0;
    end else if (load && free) begin
      busy      <= 1'b1;
      beat      <= '0;
      bus_valid <= load_slice ? 2'b10 : 2'b01;
      bus_last  <= 1'b0;
    end else if (busy) begin
      beat     <= beat + 3'd1;
      bus_last <= (beat == 3'd6);
      if (bus_last) begin
        busy      <= 1'b0;
        bus_valid <= '0;
      end
    end
    if (rst_n && reset_seen) begin
      assert (!(load && !free)) else $error("mz_return_sender: load while busy");
    end
  end

  always_ff @(posedge clk) begin
    if (load && free) begin
      bus_query <= load_query;
      bus_batch <= load_batch;
    end
  end

  // Batch shift registers
  mz_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy || load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (load && free) begin
      id_shift <= load_ids;
      for (int lane = 0; lane < 8; lane++) begin
        distance_shift[31*lane +: 31] <= load_distances[32*lane +: 31];
      end
    end else begin
      id_shift       <= {32'b0, id_shift[255:32]};
      distance_shift <= {31'b0, distance_shift[247:31]};
    end
  end

  // Drop bit 31 of every distance, where the slice keeps its expanded flag
  assign bus_id       = id_shift[31:0];
  assign bus_distance = {1'b0, distance_shift[30:0]};

endmodule
