// Dot-product array agent

`timescale 1ns/1ps

module mz_tb_array
  import mz_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dreq_valid,
  output logic         dreq_ready,
  input  logic [5:0]   dreq_tag,
  input  logic [255:0] dreq_ids,
  output logic         dret_valid,
  input  logic         dret_ready,
  output logic [5:0]   dret_tag,
  output logic [255:0] dret_dists
);

  typedef struct {
    logic [5:0]      tag;
    logic [255:0]    ids;
    longint unsigned due;
  } batch_t;

  batch_t batches [$];
  bit outstanding [64] = '{default: 1'b0};
  int active = -1;
  bit active_bogus = 1'b0;
  logic [5:0] last_tag = '0;
  bit stale_pending = 1'b0;

  // Distances accepted in each bin of 64 cycles, for the busiest window
  localparam int BIN_CYCLES = 64;
  int bin_counts [$];

  initial begin
    dreq_ready = 1'b0;
    dret_valid = 1'b0;
    dret_tag = '0;
    dret_dists = '0;
    active = -1;
    active_bogus = 1'b0;
  end

  // Check and take one request
  function automatic void take_request();
    batch_t batch;
    int slot;
    bit padding;
    slot = int'(dreq_tag[5:1]);

    if (outstanding[dreq_tag]) begin
      fail($sformatf("request with tag %0d while that tag is outstanding", dreq_tag));
    end
    if (!slot_active[slot]) begin
      fail($sformatf("request with tag %0d for slot %0d, which has no query", dreq_tag, slot));
    end

    // Padding only at the end, after at least one ID
    padding = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      if (dreq_ids[32*lane +: 32] == NO_NODE) begin
        padding = 1'b1;
      end else if (padding) begin
        fail($sformatf("request with tag %0d has an ID after padding: %h", dreq_tag, dreq_ids));
      end
    end
    if (dreq_ids[31:0] == NO_NODE) begin
      fail($sformatf("request with tag %0d holds only padding", dreq_tag));
    end

    // The first batch of a query is its entry node and seven pads
    if (slot_active[slot] && slot_batches[slot] == 0 && dreq_ids !== {{7{NO_NODE}}, slot_entry[slot]}) begin
      fail($sformatf("first request of slot %0d is %h, not entry node %h and seven pads", slot, dreq_ids,
                     slot_entry[slot]));
    end

    // Sum the requested IDs for the comparison with the model
    for (int lane = 0; lane < 8; lane++) begin
      if (dreq_ids[32*lane +: 32] != NO_NODE) begin
        slot_id_sum[slot] += mix(dreq_ids[32*lane +: 32] + 32'(lane));
        slot_id_count[slot]++;
        slot_zero_tags[slot] += raw_tag(dreq_ids[32*lane +: 32]) == 16'd0;
      end
    end

    batch.tag = dreq_tag;
    batch.ids = dreq_ids;
    batch.due = cycle + $urandom_range(array_latency_max, 1);
    batches.push_back(batch);
    outstanding[dreq_tag] = 1'b1;
    slot_batches[slot]++;
    slot_request_cycles[slot].push_back(cycle);
  endfunction

  function automatic logic [255:0] batch_distances(logic [5:0] tag, logic [255:0] ids);
    logic [255:0] dists;
    logic [31:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      value = distance(slot_key[tag[5:1]], ids[32*lane +: 32]);
      dists[32*lane +: 32] = {1'($urandom), value[30:0]};
      if (ids[32*lane +: 32] == NO_NODE) begin
        dists[32*lane +: 32] = $urandom;
      end
    end
    return dists;
  endfunction

  // Pick a due batch at random, so that returns leave out of order
  function automatic int pick_batch();
    int ready [$];
    foreach (batches[position]) begin
      if (batches[position].due <= cycle) begin
        ready.push_back(position);
      end
    end
    if (ready.size() == 0) begin
      return -1;
    end
    return ready[$urandom_range(ready.size() - 1, 0)];
  endfunction

  // Choose a tag that no query can have outstanding
  function automatic logic [5:0] idle_tag();
    for (int slot = 0; slot < 32; slot++) begin
      if (!slot_active[slot]) begin
        return {5'(slot), 1'($urandom)};
      end
    end
    fail("no idle slot for a stray return");
    return '0;
  endfunction

  function automatic int useful_lanes(logic [255:0] ids);
    int count;
    count = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (ids[32*lane +: 32] != NO_NODE) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_tag = batches.size() > 0 ? batches[0].tag : 6'($urandom);
      stale_pending = stale_return_after_reset;
      batches.delete();
      outstanding = '{default: 1'b0};
      active = -1;
      active_bogus = 1'b0;
      dret_valid <= 1'b0;
      dreq_ready <= 1'b0;
    end else begin
      // Take a request
      if (dreq_valid && dreq_ready) begin
        take_request();
      end

      // Count a return
      if (dret_valid && dret_ready) begin
        distance_transfers++;
        if (bin_counts.size() == 0 || cycle / BIN_CYCLES >= bin_counts.size()) begin
          while (bin_counts.size() <= cycle / BIN_CYCLES) begin
            bin_counts.push_back(0);
          end
        end
        bin_counts[cycle / BIN_CYCLES] += 8;
        if (active_bogus) begin
          bogus_returns++;
        end else begin
          outstanding[batches[active].tag] = 1'b0;
          slice_returns[batches[active].tag[5:4]]++;
          useful_distances += useful_lanes(batches[active].ids);
          returns_for_queries++;
          if (window_open) begin
            window_useful += useful_lanes(batches[active].ids);
          end
          batches.delete(active);
        end
        if (window_open) begin
          window_distances += 8;
        end
        active = -1;
        active_bogus = 1'b0;
      end

      // Offer the next return, a stray one first when a test asks
      if (active < 0 && !active_bogus) begin
        if (stale_pending) begin
          stale_pending = 1'b0;
          active_bogus = 1'b1;
          dret_valid <= 1'b1;
          dret_tag <= last_tag;
          dret_dists <= {8{$urandom}};
          note($sformatf("stray return with stale tag %0d in the first cycle after reset", last_tag));
        end else if (send_bogus_return) begin
          send_bogus_return = 1'b0;
          active_bogus = 1'b1;
          dret_valid <= 1'b1;
          dret_tag <= idle_tag();
          dret_dists <= {8{$urandom}};
        end else if (!hold_returns && chance(dret_valid_percent)) begin
          active = pick_batch();
          if (active >= 0) begin
            dret_valid <= 1'b1;
            dret_tag <= batches[active].tag;
            dret_dists <= batch_distances(batches[active].tag, batches[active].ids);
          end else begin
            dret_valid <= 1'b0;
          end
        end else begin
          dret_valid <= 1'b0;
        end
      end

      if (window_open) begin
        window_cycles++;
      end
      dreq_ready <= chance(dreq_ready_percent);
    end
  end

  // Report the busiest window of eight bin_counts
  task automatic busiest_window(output longint unsigned start_cycle, output longint unsigned end_cycle,
                                output int count);
    int sum;
    count = -1;
    start_cycle = 0;
    end_cycle = 0;
    for (int first = 0; first + 8 <= bin_counts.size(); first++) begin
      sum = 0;
      for (int position = first; position < first + 8; position++) begin
        sum += bin_counts[position];
      end
      if (sum > count) begin
        count = sum;
        start_cycle = longint'(first) * BIN_CYCLES;
        end_cycle = longint'(first + 8) * BIN_CYCLES;
      end
    end
  endtask

endmodule
