// Testbench shared state and graph

`timescale 1ns/1ps

package mz_tb_pkg;

  localparam logic [31:0] NO_NODE = 32'hFFFF_FFFF;
  localparam int RECORD_WORDS = 69;
  localparam int CASE_RECORDS = 128;
  localparam int CASE_WORDS = 1 + CASE_RECORDS * RECORD_WORDS;
  localparam int GRAPH_WORDS = 16384;

  // The two graphs lie at these bases, 128-byte aligned
  localparam logic [47:0] GRAPH_BASE [2] = '{48'h0123_4560_0000, 48'h0456_789A_0080};

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BUSY = 4'd1;
  localparam logic [3:0] STATUS_BAD = 4'd2;
  localparam logic [3:0] STATUS_AXI_ERROR = 4'd3;

  // Failures and progress
  int errors = 0;
  string test_name;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, message);
    $error("%s", message);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endfunction

  // Hashes shared with the reference model
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] distance(logic [31:0] key, logic [31:0] node);
    return mix(mix(node) ^ key) & 32'h7FFF_FFFF;
  endfunction

  // Visited-filter tag before a tag of 0 is replaced by 1
  function automatic logic [15:0] raw_tag(logic [31:0] node);
    logic [21:0] folded;
    folded = node[21:0] ^ {12'd0, node[31:22]};
    return folded[21:6];
  endfunction

  // Graph parameters and fixed nodes, loaded from the generated image
  logic [31:0] graph_seed [2];
  logic [31:0] graph_nodes = 32'd1;
  logic [1023:0] special_line [logic [31:0]];
  bit special_error [logic [31:0]];

  function automatic logic [31:0] random_node(logic [31:0] index);
    return index * 32'h9E37_79B1 + 32'h7F4A_7C15;
  endfunction

  function automatic logic [31:0] raw_neighbor(int graph, logic [31:0] node, logic [31:0] place);
    return mix(mix(node ^ graph_seed[graph]) + place * 32'h9E37_79B9);
  endfunction

  function automatic logic [31:0] neighbor(int graph, logic [31:0] node, int place);
    logic [31:0] value;
    value = raw_neighbor(graph, node, place);
    if (value[31:27] == 5'd0) begin
      return NO_NODE;
    end
    if (value[31:27] == 5'd1 && place > 0) begin
      value = raw_neighbor(graph, node, place - 1);
    end
    return random_node(value % graph_nodes);
  endfunction

  function automatic logic [1023:0] neighbor_line(int graph, logic [31:0] node);
    logic [1023:0] line;
    if (special_line.exists(node)) begin
      return special_line[node];
    end
    for (int place = 0; place < 32; place++) begin
      line[32*place +: 32] = neighbor(graph, node, place);
    end
    return line;
  endfunction

  function automatic bit node_error(logic [31:0] node);
    return special_error.exists(node);
  endfunction

  // Load the graph image and check the hashes against the model's values
  task automatic load_graph(string path);
    logic [63:0] image [0:GRAPH_WORDS-1];
    int count;
    int position;
    logic [31:0] node;
    logic [1023:0] line;

    for (int word = 0; word < GRAPH_WORDS; word++) begin
      image[word] = 'x;
    end
    $readmemh(path, image);
    if ($isunknown(image[0])) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    count = int'(image[0]);
    graph_seed[0] = image[1][31:0];
    graph_seed[1] = image[1][63:32];
    graph_nodes = image[2][31:0];

    for (int vector = 0; vector < 4; vector++) begin
      if (mix(image[4+vector][63:32]) !== image[4+vector][31:0]) begin
        fail($sformatf("mix of %h differs from the model", image[4+vector][63:32]));
      end
    end

    position = 16;
    for (int entry = 0; entry < count; entry++) begin
      node = image[position][31:0];
      if (image[position][32]) begin
        special_error[node] = 1'b1;
      end
      for (int place = 0; place < 32; place++) begin
        line[32*place +: 32] = image[position+1+place][31:0];
      end
      special_line[node] = line;
      position += 33;
    end

    for (int vector = 0; vector < 4; vector++) begin
      if (neighbor(0, image[8+vector][63:32], vector * 9) !== image[8+vector][31:0]) begin
        fail($sformatf("neighbor of %h differs from the model", image[8+vector][63:32]));
      end
      if (distance(32'hC0FF_EE00 + vector, image[12+vector][63:32]) !== image[12+vector][31:0]) begin
        fail($sformatf("distance of %h differs from the model", image[12+vector][63:32]));
      end
    end
  endtask

  // Clock and reset state seen by every agent
  longint unsigned cycle = 0;
  bit core_reset = 1'b0;
  int graph_in_use = 0;
  logic [47:0] base_in_use = '0;

  // Queries as the host sees them
  bit slot_active [32] = '{default: 1'b0};
  logic [31:0] slot_key [32] = '{default: '0};
  logic [31:0] slot_entry [32] = '{default: '0};
  int slot_batches [32] = '{default: 0};
  logic [31:0] slot_id_sum [32] = '{default: '0};
  int slot_id_count [32] = '{default: 0};
  int slot_zero_tags [32] = '{default: 0};
  longint unsigned slot_request_cycles [32][$];
  longint unsigned read_end_cycle [logic [31:0]];

  // Counts since the last core reset
  longint unsigned distance_transfers = 0;
  longint unsigned useful_distances = 0;
  longint unsigned reads_issued = 0;
  longint unsigned reads_failed = 0;
  longint unsigned bogus_returns = 0;
  longint unsigned returns_for_queries = 0;
  int active_queries = 0;
  longint unsigned slice_returns [4] = '{default: 0};

  // Agent settings, changed by the tests
  int read_latency_max = 100;
  int array_latency_max = 64;
  int arready_percent = 90;
  int rvalid_percent = 95;
  int dreq_ready_percent = 100;
  int dret_valid_percent = 100;
  int qres_ready_percent = 90;
  int command_gap_max = 8;
  bit qres_hold = 1'b0;
  bit hold_returns = 1'b0;
  bit send_bogus_return = 1'b0;
  bit stale_return_after_reset = 1'b0;
  bit hold_fill_enable = 1'b0;
  logic [31:0] hold_fill_node = '0;
  bit hold_fill_reached = 1'b0;
  bit hold_read_enable = 1'b0;
  logic [31:0] hold_read_node = '0;
  bit hold_read_reached = 1'b0;

  // Throughput window of the workload
  bit window_open = 1'b0;
  longint unsigned window_cycles = 0;
  longint unsigned window_distances = 0;
  longint unsigned window_useful = 0;
  int node_reads [logic [31:0]];

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic void clear_core_counts();
    distance_transfers = 0;
    useful_distances = 0;
    reads_issued = 0;
    reads_failed = 0;
    bogus_returns = 0;
    returns_for_queries = 0;
  endfunction

endpackage
