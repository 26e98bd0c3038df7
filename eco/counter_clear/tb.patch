--- a/tb/mazurka_tb.sv
+++ b/tb/mazurka_tb.sv
@@ -21,7 +21,9 @@
   localparam logic [7:0] REG_AXI_ERRORS = 8'h15;
   localparam logic [7:0] REG_MERGE_MAX = 8'h16;
   localparam logic [31:0] ID_VALUE = 32'h4D5A_4753;
-  localparam logic [7:0] UNMAPPED [5] = '{8'h02, 8'h03, 8'h09, 8'h17, 8'hFF};
+  localparam logic [7:0] UNMAPPED [6] = '{8'h02, 8'h03, 8'h09, 8'h0F, 8'h17, 8'hFF};
+  localparam logic [7:0] READ_ONLY [5] = '{REG_ID, REG_CORE, REG_STATUS, REG_BIST_FAIL, REG_MERGE_MAX};
+  localparam int REGISTERS = 14;
 
   logic         clk = 1'b0;
   logic         rst_n = 1'b0;
@@ -249,6 +251,12 @@
     return int'(word[63:32]);
   endfunction
 
+  function automatic int record_hops(int record);
+    logic [63:0] word;
+    word = record_word(record, 2);
+    return int'(word[15:8]);
+  endfunction
+
   function automatic int record_count(int record);
     logic [63:0] word;
     word = record_word(record, 0);
@@ -324,6 +332,18 @@
     core_reset = 1'b0;
   end
 
+  // Note the edges after the start and the end of a core reset
+  longint unsigned core_reset_start_cycle = 0;
+  longint unsigned core_reset_end_cycle = 0;
+
+  always @(negedge rst_n) begin
+    core_reset_start_cycle = cycle;
+  end
+
+  always @(posedge rst_n) begin
+    core_reset_end_cycle = cycle;
+  end
+
   // Watch qcmd_ready while a test expects it low, and after a BIST start
   bit ready_low_expected = 1'b0;
   string ready_low_reason = "";
@@ -440,6 +460,9 @@
                      slot, slot_id_count[slot], slot_zero_tags[slot]));
     end
     marking_total += record_marking(record);
+    finished_header.push_back(result_header_cycle);
+    finished_merges.push_back(record_batches(record) + record_marking(record));
+    finished_hops.push_back(record_hops(record));
     running[slot] = -1;
     slot_active[slot] = 1'b0;
     active_queries--;
@@ -595,6 +618,344 @@
     end
   endtask
 
+  // Counter clears of release 1.1. A write to a counter is taken at one clk
+  // edge, from the first after the rise of csr_req to the last before the rise
+  // of csr_ack, and an event counts at most COUNT_WINDOW edges after its own, so
+  // a read after a clear is held between the counts that these edges allow.
+  localparam int COUNT_WINDOW = 8;
+  localparam int COUNTERS = 6;
+  localparam int COUNTER_DISTANCES = 0;
+  localparam int COUNTER_MERGES = 1;
+  localparam int COUNTER_HITS = 2;
+  localparam int COUNTER_MISSES = 3;
+  localparam int COUNTER_DROPPED = 4;
+  localparam int COUNTER_AXI_ERRORS = 5;
+  localparam int HISTORY = 4096;
+
+  function automatic logic [7:0] counter_address(int counter);
+    return REG_DISTANCES + 8'(counter);
+  endfunction
+
+  function automatic string counter_name(int counter);
+    case (counter)
+      COUNTER_DISTANCES: return "DISTANCES";
+      COUNTER_MERGES: return "MERGES";
+      COUNTER_HITS: return "HITS";
+      COUNTER_MISSES: return "MISSES";
+      COUNTER_DROPPED: return "DROPPED";
+      default: return "AXI_ERRORS";
+    endcase
+  endfunction
+
+  // Note the edges after the rises of csr_ack and csr_rst_n
+  longint unsigned csr_ack_rise_cycle = 0;
+  longint unsigned csr_reset_end_cycle = 0;
+
+  always @(posedge csr_ack) begin
+    csr_ack_rise_cycle = cycle;
+  end
+
+  always @(posedge csr_rst_n) begin
+    csr_reset_end_cycle = cycle;
+  end
+
+  // Count events at the ports since the core reset
+  longint unsigned port_distances = 0;
+  longint unsigned port_reads = 0;
+  longint unsigned port_failed_reads = 0;
+  bit read_failing [16] = '{default: 1'b0};
+
+  always @(posedge clk) begin
+    if (rst_n) begin
+      if (dret_valid && dret_ready) begin
+        port_distances += 8;
+      end
+      if (m_axi_arvalid && m_axi_arready) begin
+        port_reads++;
+      end
+      if (m_axi_rvalid && m_axi_rready) begin
+        if (m_axi_rresp[1]) begin
+          read_failing[m_axi_rid] = 1'b1;
+        end
+        if (m_axi_rlast) begin
+          port_failed_reads += longint'(read_failing[m_axi_rid]);
+          read_failing[m_axi_rid] = 1'b0;
+        end
+      end
+    end
+  end
+
+  // Keep the finished queries' header edges, merges and lookups
+  longint unsigned finished_header [$];
+  int finished_merges [$];
+  int finished_hops [$];
+
+  typedef struct {
+    bit valid;
+    bit maybe_not_done;
+    longint unsigned first;
+    longint unsigned last;
+    longint unsigned cleared;
+    longint unsigned kept;
+  } clear_window_t;
+
+  // Keep the last clear of each counter and the one before it
+  clear_window_t clear_windows [COUNTERS];
+  clear_window_t earlier_windows [COUNTERS];
+
+  always @(negedge rst_n) begin
+    port_distances = 0;
+    port_reads = 0;
+    port_failed_reads = 0;
+    read_failing = '{default: 1'b0};
+    finished_header.delete();
+    finished_merges.delete();
+    finished_hops.delete();
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      clear_windows[counter].valid = 1'b0;
+      earlier_windows[counter].valid = 1'b0;
+    end
+  end
+
+  // Total the events, with returns for queries standing for merges
+  function automatic longint unsigned event_total(int counter);
+    case (counter)
+      COUNTER_DISTANCES: return port_distances;
+      COUNTER_MERGES: return returns_for_queries;
+      COUNTER_MISSES: return port_reads;
+      COUNTER_DROPPED: return bogus_returns;
+      COUNTER_AXI_ERRORS: return port_failed_reads;
+      default: return 0;
+    endcase
+  endfunction
+
+  // Store the totals of each edge
+  longint unsigned event_history [COUNTERS][HISTORY];
+
+  always @(negedge clk) begin
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      event_history[counter][(cycle - 1) % HISTORY] = event_total(counter);
+    end
+  end
+
+  // Look up the events up to an edge
+  function automatic longint unsigned total_at(int counter, longint edge_index);
+    if (edge_index < longint'(core_reset_start_cycle)) begin
+      return 0;
+    end
+    if (edge_index >= longint'(cycle) || longint'(cycle) - edge_index >= HISTORY) begin
+      fail($sformatf("edge %0d is outside the event history at cycle %0d", edge_index, cycle));
+      return 0;
+    end
+    return event_history[counter][edge_index % HISTORY];
+  endfunction
+
+  // Record the edges that can take a clear
+  function automatic void record_clear(int counter, longint unsigned first, longint unsigned last,
+                                       bit maybe_not_done);
+    clear_window_t window;
+    window.valid = 1'b1;
+    window.maybe_not_done = maybe_not_done;
+    window.first = first;
+    window.last = last;
+    window.cleared = total_at(counter, longint'(first) - COUNT_WINDOW);
+    window.kept = total_at(counter, longint'(last) - 1);
+    earlier_windows[counter] = clear_windows[counter];
+    clear_windows[counter] = window;
+  endfunction
+
+  // Bound a read taken from edge read_first to read_last - 1
+  function automatic void read_bounds(int counter, clear_window_t window, longint unsigned read_first,
+                                      longint unsigned read_last, output longint unsigned least,
+                                      output longint unsigned greatest);
+    longint unsigned cleared;
+    longint unsigned kept;
+    longint limit;
+    longint unsigned settled_total;
+    bit settled;
+    cleared = window.valid ? window.cleared : 0;
+    kept = window.valid ? window.kept : 0;
+    limit = window.valid ? longint'(window.first) - COUNT_WINDOW : -1;
+    least = 0;
+    greatest = 0;
+    case (counter)
+      COUNTER_MERGES, COUNTER_HITS: begin
+        // Merges and lookups of a query end before its result header, so a
+        // query whose header left by the limit counts nothing after the clear
+        foreach (finished_header[position]) begin
+          if (longint'(finished_header[position]) > limit) begin
+            greatest += counter == COUNTER_MERGES ? finished_merges[position] : finished_hops[position];
+          end
+        end
+        foreach (running[slot]) begin
+          if (running[slot] >= 0) begin
+            greatest += counter == COUNTER_MERGES ? record_batches(running[slot]) + record_marking(running[slot])
+                                                  : record_hops(running[slot]);
+          end
+        end
+
+        // Take the returns as merged once no query is left
+        settled = active_queries == 0 && pending_total() == 0 && result_beats == 0;
+        foreach (finished_header[position]) begin
+          settled &= finished_header[position] + COUNT_WINDOW <= read_first;
+        end
+        if (counter == COUNTER_MERGES && settled) begin
+          settled_total = total_at(counter, longint'(read_first) - COUNT_WINDOW);
+          least = settled_total > kept ? settled_total - kept : 0;
+        end
+      end
+      default: begin
+        settled_total = total_at(counter, longint'(read_first) - COUNT_WINDOW);
+        least = settled_total > kept ? settled_total - kept : 0;
+        greatest = total_at(counter, longint'(read_last) - 1) - cleared;
+      end
+    endcase
+  endfunction
+
+  // Check a read against the last clear. One cut by a register-port reset
+  // may not have been done, so the clear before it also stands.
+  task automatic check_counter_read(int counter, logic [31:0] value, string when);
+    longint unsigned least;
+    longint unsigned greatest;
+    longint unsigned earlier_least;
+    longint unsigned earlier_greatest;
+    clear_window_t window;
+    window = clear_windows[counter];
+    read_bounds(counter, window, csr_start_cycle, csr_ack_rise_cycle, least, greatest);
+    if (longint'(value) >= least && longint'(value) <= greatest) begin
+      if (window.valid) begin
+        note($sformatf("%s reads %0d %s, within %0d to %0d after its clear", counter_name(counter), value, when,
+                       least, greatest));
+      end
+    end else if (window.valid && window.maybe_not_done) begin
+      read_bounds(counter, earlier_windows[counter], csr_start_cycle, csr_ack_rise_cycle, earlier_least,
+                  earlier_greatest);
+      if (longint'(value) >= earlier_least && longint'(value) <= earlier_greatest) begin
+        note($sformatf("%s reads %0d %s, within %0d to %0d, so the clear cut by the register-port reset was not done",
+                       counter_name(counter), value, when, earlier_least, earlier_greatest));
+      end else begin
+        fail($sformatf("%s reads %0d %s, outside %0d to %0d if its clear was done and %0d to %0d if not",
+                       counter_name(counter), value, when, least, greatest, earlier_least, earlier_greatest));
+      end
+    end else if (window.valid) begin
+      fail($sformatf("%s reads %0d %s, outside %0d to %0d after its clear", counter_name(counter), value, when,
+                     least, greatest));
+    end else begin
+      fail($sformatf("%s reads %0d %s, outside %0d to %0d since the core reset", counter_name(counter), value,
+                     when, least, greatest));
+    end
+  endtask
+
+  // Clear a counter, after the end of a core reset that the write waited for
+  task automatic clear_counter(int counter, logic [31:0] data, output bit done);
+    logic [31:0] value;
+    longint unsigned first;
+    csr_access(1'b1, counter_address(counter), data, value, done);
+    first = csr_start_cycle;
+    if (core_reset_end_cycle > first) begin
+      first = core_reset_end_cycle;
+    end
+    if (done) begin
+      record_clear(counter, first, csr_ack_rise_cycle, 1'b0);
+    end
+  endtask
+
+  task automatic clear_and_read(int counter, logic [31:0] data, string when);
+    logic [31:0] value;
+    bit done;
+    clear_counter(counter, data, done);
+    csr_read(counter_address(counter), value);
+    check_counter_read(counter, value, when);
+  endtask
+
+  // Clear the counters while queries run, and read each back. DISTANCES and
+  // MERGES count most often, so they are cleared most.
+  bit traffic_clears_on = 1'b0;
+  bit traffic_clears_running = 1'b0;
+
+  task automatic clear_in_traffic();
+    int order [8] = '{COUNTER_DISTANCES, COUNTER_MERGES, COUNTER_HITS, COUNTER_DISTANCES, COUNTER_MISSES,
+                      COUNTER_MERGES, COUNTER_DROPPED, COUNTER_AXI_ERRORS};
+    int clears [COUNTERS] = '{default: 0};
+    int step;
+    int counter;
+    logic [31:0] data;
+    logic [31:0] value;
+    bit done;
+    longint unsigned strays;
+    step = 0;
+    traffic_clears_running = 1'b1;
+    while (traffic_clears_on && accepted_count < records * 3 / 4) begin
+      repeat ($urandom_range(120, 20)) @(posedge clk);
+      if (active_queries == 0) begin
+        continue;
+      end
+      counter = order[step % 8];
+      case (step % 3)
+        0: data = 32'd0;
+        1: data = 32'hFFFF_FFFF;
+        default: data = $urandom;
+      endcase
+
+      // Send a stray return after a clear of DROPPED, while a slot is free for its tag
+      if (counter == COUNTER_DROPPED && active_queries < 24) begin
+        clear_counter(counter, data, done);
+        strays = bogus_returns;
+        send_bogus_return = 1'b1;
+        for (int waited = 0; waited < 200 && bogus_returns == strays; waited++) begin
+          @(posedge clk);
+        end
+        repeat (COUNT_WINDOW + 2) @(posedge clk);
+        csr_read(counter_address(counter), value);
+        check_counter_read(counter, value, "after its clear and a stray return in traffic");
+      end else begin
+        clear_and_read(counter, data, "right after its clear in traffic");
+      end
+      clears[counter]++;
+      step++;
+    end
+    note($sformatf("clears in traffic: DISTANCES %0d, MERGES %0d, HITS %0d, MISSES %0d, DROPPED %0d, AXI_ERRORS %0d",
+                   clears[COUNTER_DISTANCES], clears[COUNTER_MERGES], clears[COUNTER_HITS],
+                   clears[COUNTER_MISSES], clears[COUNTER_DROPPED], clears[COUNTER_AXI_ERRORS]));
+    if (step == 0) begin
+      fail("no counter was cleared while queries ran");
+    end
+    traffic_clears_running = 1'b0;
+  endtask
+
+  // Clear the counters one at a time with no traffic, reading all after each
+  task automatic clear_one_by_one(bit forward, logic [31:0] data);
+    logic [31:0] previous [COUNTERS];
+    logic [31:0] merge_max;
+    logic [31:0] status;
+    logic [31:0] value;
+    bit cleared [COUNTERS] = '{default: 1'b0};
+    bit done;
+    int counter;
+    repeat (20) @(posedge clk);
+    for (int other = 0; other < COUNTERS; other++) begin
+      csr_read(counter_address(other), previous[other]);
+      if (previous[other] == 0) begin
+        fail($sformatf("%s reads 0 before the clears, so they cannot show which counter a write changes",
+                       counter_name(other)));
+      end
+    end
+    csr_read(REG_MERGE_MAX, merge_max);
+    csr_read(REG_STATUS, status);
+    for (int position = 0; position < COUNTERS; position++) begin
+      counter = forward ? position : COUNTERS - 1 - position;
+      clear_counter(counter, data, done);
+      cleared[counter] = 1'b1;
+      for (int other = 0; other < COUNTERS; other++) begin
+        csr_expect(counter_address(other), cleared[other] ? 32'd0 : previous[other]);
+      end
+      csr_expect(REG_MERGE_MAX, merge_max);
+      csr_expect(REG_STATUS, status);
+    end
+    note($sformatf("counters cleared one by one %s with data %h, the others and MERGE_MAX %0d kept",
+                   forward ? "in address order" : "in reverse order", data, merge_max));
+  endtask
+
   // Resets
   task automatic core_reset_pulse(int cycles);
     #(period_ns * ($urandom_range(90, 10) / 100.0));
@@ -718,26 +1079,43 @@
     note($sformatf("phase %0d done, %0d results checked so far", phase, results_count));
   endtask
 
-  // Compare the counters with what the agents saw
+  // Compare the counters with what the agents saw, or with their last clears
   task automatic check_counters();
-    logic [31:0] value;
-    logic [31:0] merges;
+    logic [31:0] value [COUNTERS];
     repeat (20) @(posedge clk);
-    csr_expect(REG_DISTANCES, 32'(distance_transfers * 8));
-    csr_expect(REG_MISSES, 32'(reads_issued));
-    csr_expect(REG_AXI_ERRORS, 32'(reads_failed));
-    csr_expect(REG_DROPPED, 32'(bogus_returns));
-    csr_read(REG_MERGES, merges);
-    if (merges != 32'(returns_for_queries) && merges != 32'(returns_for_queries + marking_total)) begin
-      fail($sformatf("MERGES reads %0d, returns %0d, marking passes %0d", merges, returns_for_queries,
-                     marking_total));
+    check_counter(COUNTER_DISTANCES, 32'(distance_transfers * 8), value[COUNTER_DISTANCES]);
+    check_counter(COUNTER_MISSES, 32'(reads_issued), value[COUNTER_MISSES]);
+    check_counter(COUNTER_AXI_ERRORS, 32'(reads_failed), value[COUNTER_AXI_ERRORS]);
+    check_counter(COUNTER_DROPPED, 32'(bogus_returns), value[COUNTER_DROPPED]);
+    csr_read(REG_MERGES, value[COUNTER_MERGES]);
+    if (clear_windows[COUNTER_MERGES].valid) begin
+      check_counter_read(COUNTER_MERGES, value[COUNTER_MERGES], "at the end of the run");
+    end else if (value[COUNTER_MERGES] != 32'(returns_for_queries)
+                 && value[COUNTER_MERGES] != 32'(returns_for_queries + marking_total)) begin
+      fail($sformatf("MERGES reads %0d, returns %0d, marking passes %0d", value[COUNTER_MERGES],
+                     returns_for_queries, marking_total));
     end
-    csr_read(REG_HITS, value);
+    csr_read(REG_HITS, value[COUNTER_HITS]);
+    check_counter_read(COUNTER_HITS, value[COUNTER_HITS], "at the end of the run");
     note($sformatf("counters: distances %0d, merges %0d, hits %0d, misses %0d, dropped %0d, AXI errors %0d",
-                   distance_transfers * 8, merges, value, reads_issued, bogus_returns, reads_failed));
+                   value[COUNTER_DISTANCES], value[COUNTER_MERGES], value[COUNTER_HITS], value[COUNTER_MISSES],
+                   value[COUNTER_DROPPED], value[COUNTER_AXI_ERRORS]));
     csr_expect(REG_STATUS, 32'd0, 32'h7);
   endtask
 
+  // Compare a counter with the agents' count, or with its last clear
+  task automatic check_counter(int counter, logic [31:0] expected, output logic [31:0] value);
+    csr_read(counter_address(counter), value);
+    if (!clear_windows[counter].valid) begin
+      if (value !== expected) begin
+        fail($sformatf("register %h reads %h, expected %h under mask ffffffff", counter_address(counter), value,
+                       expected));
+      end
+    end else begin
+      check_counter_read(counter, value, "at the end of the run");
+    end
+  endtask
+
   // Sustained workload
   task automatic test_workload();
     logic [31:0] merge_max;
@@ -903,6 +1281,38 @@
         fail($sformatf("node %h was read again instead of a hit on its line", first));
       end
       csr_expect(REG_HITS, hits_before + 1);
+      note("HITS cleared after that hit, with no traffic");
+      clear_and_read(COUNTER_HITS, $urandom, "after its clear with no traffic");
+    end
+    check_counters();
+
+    // Clear DROPPED from within a core reset. The write waits for its end, and
+    // the stale return after it may count before or after the clear.
+    note("DROPPED cleared during a core reset, with a stale return after it");
+    stale_return_after_reset = 1'b1;
+    fork
+      core_reset_pulse(120);
+      begin
+        bit done;
+        realtime rise_time;
+        wait (!rst_n);
+        repeat (20) @(posedge clk);
+        clear_counter(COUNTER_DROPPED, 32'hFFFF_FFFF, done);
+        rise_time = $realtime;
+        if (!done || csr_ack_rise_cycle <= core_reset_end_cycle) begin
+          fail($sformatf("clear of DROPPED started in a core reset acknowledged at cycle %0d, the reset ended at %0d",
+                         csr_ack_rise_cycle, core_reset_end_cycle));
+        end else begin
+          note($sformatf("clear of DROPPED requested in the core reset, taken from cycle %0d, acknowledged at %0d",
+                         clear_windows[COUNTER_DROPPED].first, csr_ack_rise_cycle));
+        end
+      end
+    join
+    stale_return_after_reset = 1'b0;
+    wait_core_ready();
+    repeat (50) @(posedge clk);
+    if (bogus_returns != 1) begin
+      fail($sformatf("%0d stale returns taken after the last core reset, expected 1", bogus_returns));
     end
     check_counters();
   endtask
@@ -966,7 +1376,42 @@
       note($sformatf("S3 register-port reset: run enable and base kept, %0d reads at the base after it",
                      reads_issued - reads_after_reset));
     end
-    run_phase(1);
+
+    // Cut clears by register-port resets, which leave them done or not done
+    fork
+      run_phase(1);
+    join_none
+    wait (active_queries > 0);
+    for (int round = 0; round < 2; round++) begin
+      int counter;
+      string timing;
+      counter = round == 0 ? COUNTER_MISSES : COUNTER_DISTANCES;
+      timing = round == 0 ? "at the start of" : "late in";
+      note($sformatf("register-port reset %s a clear of %s, %0d queries active", timing, counter_name(counter),
+                     active_queries));
+      fork
+        begin
+          csr_access(1'b1, counter_address(counter), $urandom, value, done);
+          if (done) begin
+            fail($sformatf("clear of %s acknowledged across a register-port reset", counter_name(counter)));
+          end
+        end
+        begin
+          wait (csr_req);
+          repeat (round == 0 ? 0 : 4) @(posedge csr_clk);
+          #1.3;
+          csr_rst_n = 1'b0;
+          repeat (6) @(posedge csr_clk);
+          #3.1;
+          csr_rst_n = 1'b1;
+        end
+      join
+      repeat (2) @(posedge clk);
+      record_clear(counter, csr_start_cycle, csr_reset_end_cycle, 1'b1);
+      wait (!csr_busy);
+      csr_expect(REG_CTRL, 32'd1);
+    end
+    wait_idle();
     check_counters();
   endtask
 
@@ -1262,7 +1707,13 @@
     note("AXI error responses, three queries on one failing node");
     read_latency_max = 250;
     command_gap_max = 0;
-    run_phase(0);
+    fork
+      run_phase(0);
+      begin
+        wait (reads_failed > 0);
+        clear_and_read(COUNTER_AXI_ERRORS, $urandom, "right after its clear with an error read in flight");
+      end
+    join
     read_latency_max = 100;
     command_gap_max = 8;
 
@@ -1343,16 +1794,56 @@
     wait (command_taken);
     wait_idle();
 
+    check_counters();
+
+    // Set STATUS bit 5 by a refused BIST start, so that the writes below must keep it
     note("unmapped addresses and read-only registers");
-    foreach (UNMAPPED[position]) begin
-      csr_write_register(UNMAPPED[position], $urandom);
-      csr_expect(UNMAPPED[position], 32'd0);
+    csr_write_register(REG_CTRL, 32'd3);
+    begin
+      logic [7:0] addresses [REGISTERS];
+      logic [31:0] previous [REGISTERS];
+      logic [31:0] value;
+      addresses = '{REG_ID, REG_CORE, REG_CTRL, REG_STATUS, REG_BASE_LO, REG_BASE_HI, REG_BIST_FAIL, REG_DISTANCES,
+                    REG_MERGES, REG_HITS, REG_MISSES, REG_DROPPED, REG_AXI_ERRORS, REG_MERGE_MAX};
+      foreach (addresses[position]) begin
+        csr_read(addresses[position], previous[position]);
+      end
+      if (previous[3] !== 32'h20 || previous[13] == 0) begin
+        fail($sformatf("STATUS %h and MERGE_MAX %0d before the read-only writes, expected 20 and above 0",
+                       previous[3], previous[13]));
+      end
+      foreach (UNMAPPED[position]) begin
+        csr_write_register(UNMAPPED[position], $urandom);
+        csr_expect(UNMAPPED[position], 32'd0);
+      end
+      csr_write_register(REG_ID, 32'd0);
+      csr_expect(REG_ID, ID_VALUE);
+      csr_write_register(REG_BIST_FAIL, 32'hFFFF_FFFF);
+      csr_expect(REG_BIST_FAIL, 32'd0);
+      foreach (READ_ONLY[position]) begin
+        csr_write_register(READ_ONLY[position], 32'd0);
+        csr_write_register(READ_ONLY[position], 32'hFFFF_FFFF);
+        csr_write_register(READ_ONLY[position], $urandom);
+      end
+      foreach (addresses[position]) begin
+        csr_read(addresses[position], value);
+        if (value !== previous[position]) begin
+          fail($sformatf("register %h reads %h after the writes to read-only and unmapped registers, before %h",
+                         addresses[position], value, previous[position]));
+        end
+      end
+      note($sformatf("writes to %0d read-only and %0d unmapped addresses changed no register, MERGE_MAX %0d",
+                     $size(READ_ONLY), $size(UNMAPPED), previous[13]));
     end
-    csr_write_register(REG_ID, 32'd0);
-    csr_expect(REG_ID, ID_VALUE);
-    csr_write_register(REG_DISTANCES, 32'd0);
-    csr_write_register(REG_BIST_FAIL, 32'hFFFF_FFFF);
-    csr_expect(REG_BIST_FAIL, 32'd0);
+
+    note("counters cleared one by one in address order, with write data 0");
+    clear_one_by_one(1'b1, 32'd0);
+    note("short results again with a stray return, so that every counter counts");
+    send_bogus_return = 1'b1;
+    run_phase(3);
+    note("counters cleared one by one in reverse order, with write data all ones");
+    clear_one_by_one(1'b0, 32'hFFFF_FFFF);
+    csr_write_register(REG_CTRL, 32'd1);
     check_counters();
   endtask
 
@@ -1409,6 +1900,15 @@
     end
     busy_read_cycle = cycle;
     if (!fault_run) begin
+      note("DISTANCES and MERGES cleared while BIST runs");
+      clear_and_read(COUNTER_DISTANCES, 32'd0, "after its clear in BIST");
+      clear_and_read(COUNTER_MERGES, $urandom, "after its clear in BIST");
+      csr_expect(REG_DISTANCES, 32'd0);
+      csr_expect(REG_MERGES, 32'd0);
+      csr_read(REG_STATUS, value);
+      if (value[2] !== 1'b1 || (value & 32'h3B) !== 32'd0) begin
+        fail($sformatf("STATUS %h after the clears in BIST, expected BIST running and nothing else", value));
+      end
       csr_write_register(REG_CTRL, 32'd1);
       fork
         send_phase(1);
@@ -1486,7 +1986,13 @@
     qres_ready_percent = $urandom_range(100, 40);
     command_gap_max = $urandom_range(20, 0);
     power_up();
+    traffic_clears_on = 1'b1;
+    fork
+      clear_in_traffic();
+    join_none
     run_phase(0);
+    traffic_clears_on = 1'b0;
+    wait (!traffic_clears_running);
     check_counters();
   endtask
 
