// Counter clear at full counters and at the exact cycle

`timescale 1ns/1ps

module mz_clear_tb;

  localparam logic [7:0] REG_CORE = 8'h01;
  localparam logic [7:0] REG_DISTANCES = 8'h10;
  localparam int COUNTERS = 6;
  localparam int DISTANCES = 0;
  localparam int MERGES = 1;
  localparam int HITS = 2;
  localparam int MISSES = 3;
  localparam int DROPPED = 4;
  localparam int AXI_ERRORS = 5;
  localparam int COUNT_WINDOW = 8;
  localparam logic [31:0] START_VALUE = 32'h0000_1000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         csr_clk = 1'b0;
  logic         csr_rst_n = 1'b0;
  logic [19:0]  scan_out;
  logic         qcmd_ready;
  logic         qres_valid;
  logic [63:0]  qres_data;
  logic         m_axi_arvalid;
  logic [47:0]  m_axi_araddr;
  logic [3:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rready;
  logic         dreq_valid;
  logic [5:0]   dreq_tag;
  logic [255:0] dreq_ids;
  logic         dret_valid = 1'b0;
  logic         dret_ready;
  logic [255:0] dret_dists = '0;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;

  int errors = 0;

  // Clocks at the bench's periods and phases
  initial begin
    forever #0.625 clk = ~clk;
  end

  initial begin
    #3.7;
    forever #5.0 csr_clk = ~csr_clk;
  end

  // Number the clk edges
  int edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  mazurka dut (
    .clk(clk),
    .rst_n(rst_n),
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out),
    .qcmd_valid(1'b0),
    .qcmd_ready(qcmd_ready),
    .qcmd_data(64'd0),
    .qres_valid(qres_valid),
    .qres_ready(1'b1),
    .qres_data(qres_data),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b0),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(512'd0),
    .m_axi_rid(4'd0),
    .m_axi_rresp(2'd0),
    .m_axi_rlast(1'b0),
    .dreq_valid(dreq_valid),
    .dreq_ready(1'b0),
    .dreq_tag(dreq_tag),
    .dreq_ids(dreq_ids),
    .dret_valid(dret_valid),
    .dret_ready(dret_ready),
    .dret_tag(6'd0),
    .dret_dists(dret_dists),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata)
  );

  // Reach the counters in the RTL or the netlist, through the include that
  // verify_clear.sh writes for the design
  logic [31:0] load_value;
  `include "clear_access.svh"

  // Load a counter through its flops at one edge
  task automatic load_counter(int counter, logic [31:0] value);
    @(negedge clk);
    load_value = value;
    force_load(counter);
    @(negedge clk);
    unforce_load(counter);
  endtask

  function automatic string counter_name(int counter);
    case (counter)
      DISTANCES: return "DISTANCES";
      MERGES: return "MERGES";
      HITS: return "HITS";
      MISSES: return "MISSES";
      DROPPED: return "DROPPED";
      default: return "AXI_ERRORS";
    endcase
  endfunction

  function automatic logic [31:0] counter_step(int counter);
    return counter == DISTANCES ? 32'd8 : 32'd1;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("clear: FAIL at %0t: %s", $realtime, message);
  endfunction

  // Register port, one access at a time
  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited;
    @(posedge csr_clk);
    #0.1;
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    waited = 0;
    do begin
      @(posedge csr_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 400);
    value = csr_rdata;
    if (waited == 400) begin
      fail($sformatf("no csr_ack for register %h", address));
    end
    #0.1;
    csr_req = 1'b0;
    @(posedge csr_clk);
  endtask

  task automatic csr_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    csr_access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h %s, expected %h", address, value, what, expected));
    end
  endtask

  task automatic clear(int counter, logic [31:0] data);
    logic [31:0] value;
    csr_access(1'b1, REG_DISTANCES + 8'(counter), data, value);
  endtask

  // Send a return with no outstanding tag, and give the edge that takes it.
  // dret_ready is high at most every other edge, so that edge can be later.
  task automatic stray_return(output int taken);
    int waited;
    waited = 0;
    @(negedge clk);
    while (dret_ready !== 1'b1 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (dret_ready !== 1'b1) begin
      fail("dret_ready stayed low for a stray return");
    end
    dret_valid = 1'b1;
    dret_dists = {8{32'h0BAD_F00D}};
    @(negedge clk);
    taken = edges;
    dret_valid = 1'b0;
  endtask

  // Load a counter's statistics pulse at edge edge_number, so that it counts once
  task automatic count_at(int counter, int edge_number);
    if (edges >= edge_number) begin
      fail($sformatf("pulse planned for edge %0d at edge %0d", edge_number, edges));
    end
    while (edges < edge_number - 1) begin
      @(negedge clk);
    end
    inject_pulse(counter);
    @(negedge clk);
    release_pulse(counter);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    wait_core_ready();
    repeat (200) @(posedge clk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      csr_access(1'b0, REG_CORE, 32'd0, value);
      tries++;
    end while (value !== 32'd0 && tries < 50);
    if (value !== 32'd0) begin
      fail($sformatf("CORE reads %h after the core reset", value));
    end
  endtask

  // Load every counter with all ones, read them, then clear them one at a time
  task automatic test_full_counters();
    logic [31:0] data [COUNTERS] = '{32'd0, 32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'h8000_0000, 32'd1, 32'h0000_0010};
    int errors_before = errors;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      load_counter(counter, 32'hFFFF_FFFF);
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (counter_state(counter) !== 32'hFFFF_FFFF) begin
        fail($sformatf("%s holds %h after its load", counter_name(counter), counter_state(counter)));
      end
      csr_expect(REG_DISTANCES + 8'(counter), 32'hFFFF_FFFF, "after its load");
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      clear(counter, data[counter]);
      for (int other = 0; other < COUNTERS; other++) begin
        csr_expect(REG_DISTANCES + 8'(other), other <= counter ? 32'd0 : 32'hFFFF_FFFF,
                   $sformatf("after the clear of %s with data %h", counter_name(counter), data[counter]));
      end
    end

    // Repeat in reverse order, so that a write that also clears a counter of
    // lower address finds it full
    for (int counter = 0; counter < COUNTERS; counter++) begin
      load_counter(counter, 32'hFFFF_FFFF);
    end
    for (int counter = COUNTERS - 1; counter >= 0; counter--) begin
      clear(counter, data[COUNTERS - 1 - counter]);
      for (int other = 0; other < COUNTERS; other++) begin
        csr_expect(REG_DISTANCES + 8'(other), other >= counter ? 32'd0 : 32'hFFFF_FFFF,
                   $sformatf("after the clear of %s in reverse order", counter_name(counter)));
      end
    end
    if (errors == errors_before) begin
      $display("clear: full counters read FFFFFFFF, and each clear left 0 in its own counter alone, in both orders");
    end
  endtask

  // Full counters wrap to zero (as in release 1.0)
  task automatic test_wrap();
    int taken;
    int errors_before = errors;
    load_counter(DISTANCES, 32'hFFFF_FFF8);
    load_counter(DROPPED, 32'hFFFF_FFFF);
    stray_return(taken);
    repeat (COUNT_WINDOW + 4) @(posedge clk);
    csr_expect(REG_DISTANCES + 8'(DISTANCES), 32'd0, "after a stray return from FFFFFFF8");
    csr_expect(REG_DISTANCES + 8'(DROPPED), 32'd0, "after a stray return from FFFFFFFF");
    if (errors == errors_before) begin
      $display("clear: DISTANCES and DROPPED wrapped to 0 on a stray return");
    end
  endtask

  // Edges from a statistics pulse or a return to the count, and from the
  // request to the take
  int latency [COUNTERS];
  int port_latency [COUNTERS];
  int take_offset;

  task automatic watch_count(int counter, logic [31:0] start, int injected, output int measured);
    measured = -1;
    while (edges < injected + 2 * COUNT_WINDOW && measured < 0) begin
      @(negedge clk);
      if (counter_state(counter) !== start) begin
        measured = edges - injected;
        if (counter_state(counter) !== start + counter_step(counter)) begin
          fail($sformatf("%s went from %h to %h on one event", counter_name(counter), start, counter_state(counter)));
        end
      end
    end
    if (measured < 0) begin
      fail($sformatf("%s did not count within %0d edges", counter_name(counter), 2 * COUNT_WINDOW));
    end
  endtask

  task automatic measure_latency(int counter);
    int injected;
    load_counter(counter, START_VALUE);
    injected = edges + 4;
    fork
      count_at(counter, injected);
    join_none
    while (edges < injected - 1) begin
      @(negedge clk);
    end
    watch_count(counter, START_VALUE, injected, latency[counter]);
    wait fork;
  endtask

  // Count a stray return in DISTANCES and DROPPED
  task automatic measure_port_latency();
    int taken;
    load_counter(DISTANCES, START_VALUE);
    load_counter(DROPPED, START_VALUE);
    stray_return(taken);
    fork
      watch_count(DISTANCES, START_VALUE, taken, port_latency[DISTANCES]);
      watch_count(DROPPED, START_VALUE, taken, port_latency[DROPPED]);
    join
  endtask

  // Measure the edges from a request to its take, at which core_ack rises.
  // The clocks keep one phase, so every request has the same offset.
  task automatic measure_take();
    int first;
    load_counter(HITS, START_VALUE);
    @(posedge csr_clk);
    first = edges + 9;
    fork
      clear(HITS, 32'd0);
    join_none
    take_offset = -1;
    while (edges < first + 200 && take_offset < 0) begin
      @(negedge clk);
      if (core_ack_state() === 1'b1) begin
        take_offset = edges - first;
      end
    end
    wait fork;
    if (take_offset < 0) begin
      fail("core_ack did not rise within 200 edges of the request");
    end
  endtask

  // Clear a counter with its count one edge before, at or one edge after the
  // take edge. The count of the take edge is lost, and the next edge counts.
  task automatic test_cycle(int counter, int offset);
    int first;
    int take;
    logic [31:0] before_take;
    logic [31:0] after_take;
    logic [31:0] after_next;
    logic [31:0] expected_before;
    logic [31:0] expected_next;
    logic [31:0] value;
    load_counter(counter, START_VALUE);

    // Plan on the csr_clk edge before the one that raises the request
    @(posedge csr_clk);
    first = edges + 9;
    take = first + take_offset;
    fork
      clear(counter, offset == 0 ? 32'd0 : offset < 0 ? 32'hFFFF_FFFF : 32'h1234_5678);
      count_at(counter, take + offset - latency[counter]);
      begin
        while (edges < take - 1) begin
          @(negedge clk);
        end
        before_take = counter_state(counter);
        if (core_ack_state() !== 1'b0) begin
          fail($sformatf("core_ack rose before edge %0d", take));
        end
        @(negedge clk);
        after_take = counter_state(counter);
        if (core_ack_state() !== 1'b1) begin
          fail($sformatf("core_ack did not rise at edge %0d", take));
        end
        @(negedge clk);
        after_next = counter_state(counter);
      end
    join
    expected_before = offset < 0 ? START_VALUE + counter_step(counter) : START_VALUE;
    expected_next = offset > 0 ? counter_step(counter) : 32'd0;
    if (before_take !== expected_before || after_take !== 32'd0 || after_next !== expected_next) begin
      fail($sformatf("%s with a count %0d edges from the take: %h, %h, %h around it, expected %h, 0, %h",
                     counter_name(counter), offset, before_take, after_take, after_next, expected_before,
                     expected_next));
    end
    repeat (COUNT_WINDOW) @(posedge clk);
    csr_expect(REG_DISTANCES + 8'(counter), expected_next,
               $sformatf("after a count %0d edges from its clear", offset));
  endtask

  // A clear requested in a core reset is taken after it. The counter is
  // loaded at the edge before the take, which the clear must undo.
  task automatic test_core_reset();
    int rise;
    int take;
    int reset_offset;
    int errors_before = errors;
    logic [31:0] before_take;
    for (int round = 0; round < 2; round++) begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (20) @(posedge clk);
      fork
        clear(HITS, 32'h0000_0001);
        begin
          repeat (100) @(posedge clk);
          #0.3;
          rst_n = 1'b1;
          rise = edges + 1;
          if (round == 0) begin
            reset_offset = -1;
            while (edges < rise + 200 && reset_offset < 0) begin
              @(negedge clk);
              if (core_ack_state() === 1'b1) begin
                reset_offset = edges - rise;
              end
            end
            if (reset_offset < 0) begin
              fail("core_ack did not rise within 200 edges of the end of the core reset");
            end
          end else begin
            take = rise + reset_offset;
            while (edges < take - 2) begin
              @(negedge clk);
            end
            load_value = 32'h0000_ABCD;
            force_load(HITS);
            @(negedge clk);
            unforce_load(HITS);
            before_take = counter_state(HITS);
            @(negedge clk);
            if (before_take !== 32'h0000_ABCD || core_ack_state() !== 1'b1 || counter_state(HITS) !== 32'd0) begin
              fail($sformatf("HITS %h before the take at %0d edges after the core reset and %h after it, core_ack %b",
                             before_take, reset_offset, counter_state(HITS), core_ack_state()));
            end
          end
        end
      join
    end
    csr_expect(REG_DISTANCES + 8'(HITS), 32'd0, "after a clear that waited for the core reset");
    if (errors == errors_before) begin
      $display("clear: a clear requested in a core reset was taken %0d edges after its end and cleared the counter",
               reset_offset);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    power_up();
    test_full_counters();
    test_wrap();

    measure_port_latency();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      measure_latency(counter);
    end
    $display("clear: edges from a stray return to its count: DISTANCES %0d, DROPPED %0d",
             port_latency[DISTANCES], port_latency[DROPPED]);
    $display("clear: edges from a statistics pulse to its count: %0d %0d %0d %0d %0d %0d in address order",
             latency[DISTANCES], latency[MERGES], latency[HITS], latency[MISSES], latency[DROPPED],
             latency[AXI_ERRORS]);
    if (port_latency[DISTANCES] > COUNT_WINDOW || port_latency[DROPPED] > COUNT_WINDOW) begin
      fail($sformatf("a return counts more than %0d edges after it", COUNT_WINDOW));
    end
    measure_take();
    $display("clear: a clear is taken %0d edges after the first edge of its request", take_offset);

    begin
      automatic int errors_before = errors;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        for (int offset = -1; offset <= 1; offset++) begin
          test_cycle(counter, offset);
        end
      end
      if (errors == errors_before) begin
        $display("clear: every counter cleared with its count one edge before, at and after the take");
      end
    end
    test_core_reset();

    if (errors == 0) begin
      $display("clear: TEST PASS");
    end else begin
      $display("clear: TEST FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("clear: TEST FAIL, watchdog");
    $finish;
  end

endmodule
