// Memory network agent

`timescale 1ns/1ps

module mz_tb_memory
  import mz_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [47:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    logic [3:0]    id;
    logic [31:0]   node;
    logic [1023:0] line;
    longint unsigned due;
    int            beat;
    logic [1:0]    error_beats;
    bit            held;
  } read_t;

  read_t reads [$];
  int active_beat = -1;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
    active_beat = -1;
  end

  // Check and take one read request
  function automatic void take_request();
    read_t read;
    logic [47:0] offset;
    offset = araddr - base_in_use;

    if (arlen !== 8'd1 || arsize !== 3'd6 || arburst !== 2'd1) begin
      fail($sformatf("read of %h has arlen %0d arsize %0d arburst %0d", araddr, arlen, arsize, arburst));
    end
    if (araddr[6:0] !== 7'd0 || offset[47:39] !== '0) begin
      fail($sformatf("read address %h is not a node of base %h", araddr, base_in_use));
      return;
    end

    read.id = arid;
    read.node = offset[38:7];
    read.line = neighbor_line(graph_in_use, read.node);
    read.due = cycle + $urandom_range(read_latency_max, 1);
    read.beat = 0;
    read.error_beats = 2'b00;
    read.held = 1'b0;
    if (read.node == NO_NODE) begin
      fail("read of node 0xFFFF_FFFF");
    end
    if (node_error(read.node)) begin
      read.error_beats = 2'($urandom_range(3, 1));
      read.line = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      reads_failed++;
    end

    // One read a node, and one a cache index
    foreach (reads[position]) begin
      if (reads[position].node == read.node) begin
        fail($sformatf("second read of node %h while one is outstanding", read.node));
      end else if (reads[position].node[6:0] == read.node[6:0]) begin
        fail($sformatf("read of node %h while node %h of the same index is outstanding",
                       read.node, reads[position].node));
      end
    end

    if (hold_read_enable && read.node == hold_read_node) begin
      hold_read_reached = 1'b1;
    end
    reads.push_back(read);
    reads_issued++;
    if (node_reads.exists(read.node)) begin
      node_reads[read.node]++;
    end else begin
      node_reads[read.node] = 1;
    end
  endfunction

  // Pick the next beat: due, first of its ID, at random among those
  function automatic int pick_beat();
    int ready [$];
    bit id_seen [16];
    foreach (reads[position]) begin
      if (!id_seen[reads[position].id]) begin
        id_seen[reads[position].id] = 1'b1;
        if (reads[position].due <= cycle && !reads[position].held
            && !(hold_read_enable && reads[position].node == hold_read_node && reads[position].beat == 0)) begin
          ready.push_back(position);
        end
      end
    end
    if (ready.size() == 0) begin
      return -1;
    end
    return ready[$urandom_range(ready.size() - 1, 0)];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads.delete();
      active_beat = -1;
      rvalid <= 1'b0;
      arready <= 1'b0;
    end else begin
      // Take a request
      if (arvalid && arready) begin
        take_request();
      end

      // Finish a beat
      if (rvalid && rready) begin
        reads[active_beat].beat++;
        if (reads[active_beat].beat == 2) begin
          read_end_cycle[reads[active_beat].node] = cycle;
          reads.delete(active_beat);
        end else if (hold_fill_enable && reads[active_beat].node == hold_fill_node) begin
          reads[active_beat].held = 1'b1;
          hold_fill_reached = 1'b1;
        end
        active_beat = -1;
      end

      // Offer the next beat
      if (active_beat < 0 && chance(rvalid_percent)) begin
        active_beat = pick_beat();
      end
      if (active_beat >= 0) begin
        rvalid <= 1'b1;
        rid <= reads[active_beat].id;
        rlast <= reads[active_beat].beat == 1;
        rdata <= reads[active_beat].line[512*reads[active_beat].beat +: 512];
        rresp <= reads[active_beat].error_beats[reads[active_beat].beat] ? 2'b10 : 2'b00;
      end else begin
        rvalid <= 1'b0;
        rdata <= {16{$urandom}};
        rlast <= 1'b0;
      end

      arready <= chance(arready_percent);
    end
  end

endmodule
