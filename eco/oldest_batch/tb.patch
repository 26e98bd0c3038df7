--- a/tb/mazurka_tb.sv
+++ b/tb/mazurka_tb.sv
@@ -311,8 +311,10 @@
   // The bench's own search of a command, as the Mazurka-GSS interface
   // specification gives it in section Search, for the commands that the
   // fairness phase makes up. It gives words 2 on of a record as the case files
-  // hold them, and whether the search ends with the merge of its last returned
-  // batch. Every run compares it with the model's records of its queries.
+  // hold them, whether the search ends with the merge of its last returned
+  // batch, and the batches of each expansion that requests any, in order (the
+  // entry node's first). Every run compares it with the model's records of its
+  // queries.
   localparam int QUEUE_ENTRIES = 64;
   localparam int NEIGHBOR_IDS = 32;
 
@@ -326,7 +328,8 @@
   endfunction
 
   function automatic void predict_search(input logic [63:0] command, input logic [31:0] key, input int graph,
-                                         output logic [63:0] words [RECORD_WORDS], output bit ends_on_return);
+                                         output logic [63:0] words [RECORD_WORDS], output bit ends_on_return,
+                                         output int expansion_batches [$]);
     logic [31:0] entry;
     int slot;
     int length;
@@ -367,6 +370,7 @@
     end
     words[0] = command;
     ends_on_return = 1'b0;
+    expansion_batches.delete();
     if (length == 0 || length > QUEUE_ENTRIES || count == 0 || count > length || entry == NO_NODE) begin
       words[2] = {STATUS_BAD, 39'd0, 5'(slot), 16'd0};
       return;
@@ -398,6 +402,7 @@
           zero_tags += int'(raw_tag(fresh[position]) == 16'd0);
         end
         batches += (fresh_count + 7) / 8;
+        expansion_batches.push_back((fresh_count + 7) / 8);
         merged_length = queue_length;
         for (int position = 0; position < queue_length; position++) begin
           merged[position] = queue[position];
@@ -560,14 +565,136 @@
   longint unsigned fair_header_cycle [32] = '{default: 0};
   bit fairness_failed = 1'b0;
 
-  // The fairness phase counts its cycles from its start, and the run from 0
+  // The fairness and batch phases count their cycles from their start, and the run from 0
   longint unsigned phase_start_cycle = 0;
+  string phase_name = "fairness phase";
 
   function automatic string cycle_text(longint unsigned edge_index);
     if (phase_start_cycle == 0) begin
       return $sformatf("cycle %0d", edge_index);
     end
-    return $sformatf("cycle %0d of the fairness phase (%0d of the run)", edge_index - phase_start_cycle, edge_index);
+    if (edge_index < phase_start_cycle) begin
+      return $sformatf("cycle %0d of the run", edge_index);
+    end
+    return $sformatf("cycle %0d of the %s (%0d of the run)", edge_index - phase_start_cycle, phase_name, edge_index);
+  endfunction
+
+  // Fairness of batches. A query waits for its next batch when it has sent a
+  // batch of its current expansion, has at most one batch outstanding at the
+  // array (sent on dreq_* and not yet returned on dret_*, so a tag is free),
+  // and still has batches of that expansion to send. It may then be passed by
+  // at most BATCH_OVERTAKE_LIMIT requests of other slots of its slice before
+  // its own next batch goes. A request's tag {slot, batch} names its slot, slot
+  // s lies on slice s/8, and the bench's search, checked against the model's
+  // record, gives the batches of each expansion. An expansion's batches all go
+  // before the next expansion's, which waits for their merges, so the count of
+  // a query's requests tells its expansion. Requests on the edge at which the
+  // wait starts are not counted. Returns whose tag is not outstanding (stray
+  // and stale ones) free nothing.
+  localparam int BATCH_OVERTAKE_LIMIT = 16;
+  int batch_plan [32][$];
+  bit batch_planned [32] = '{default: 1'b0};
+  int batch_expansion [32] = '{default: 0};
+  int batch_sent [32] = '{default: 0};
+  int batch_outstanding [32] = '{default: 0};
+  bit batch_tag_out [64] = '{default: 1'b0};
+  bit batch_waiting [32] = '{default: 1'b0};
+  longint unsigned batch_wait_cycle [32] = '{default: 0};
+  int batch_overtakes [32] = '{default: 0};
+  bit batch_reported [32] = '{default: 1'b0};
+  bit batch_failed = 1'b0;
+  int batch_waits = 0;
+  int batch_unplanned = 0;
+  int batch_most = 0;
+  int batch_most_slot = -1;
+  longint unsigned batch_most_cycle = 0;
+  int batch_phase_most = 0;
+
+  // Take the plan of a query that starts, when the bench's search agrees with its record
+  function automatic void batch_plan_start(int slot, int plan [$], bit agrees);
+    batch_plan[slot] = plan;
+    batch_planned[slot] = agrees;
+    batch_expansion[slot] = 0;
+    batch_sent[slot] = 0;
+    batch_waiting[slot] = 1'b0;
+    batch_reported[slot] = 1'b0;
+  endfunction
+
+  // Start a wait when its conditions hold
+  function automatic void batch_wait_check(int slot);
+    if (!batch_waiting[slot] && batch_planned[slot] && batch_expansion[slot] < batch_plan[slot].size()
+        && batch_sent[slot] >= 1 && batch_sent[slot] < batch_plan[slot][batch_expansion[slot]]
+        && batch_outstanding[slot] <= 1) begin
+      batch_waiting[slot] = 1'b1;
+      batch_wait_cycle[slot] = cycle;
+      batch_overtakes[slot] = 0;
+      batch_waits++;
+    end
+  endfunction
+
+  // Follow the returns and requests of one edge
+  function automatic void batch_watch_edge();
+    int slot;
+    if (!rst_n) begin
+      return;
+    end
+    if (dret_valid === 1'b1 && dret_ready === 1'b1 && batch_tag_out[dret_tag]) begin
+      slot = int'(dret_tag[5:1]);
+      batch_tag_out[dret_tag] = 1'b0;
+      batch_outstanding[slot]--;
+      batch_wait_check(slot);
+    end
+    if (dreq_valid === 1'b1 && dreq_ready === 1'b1) begin
+      slot = int'(dreq_tag[5:1]);
+
+      // A request of another slot of the slice passes each waiting query
+      for (int other = slot / 8 * 8; other < slot / 8 * 8 + 8; other++) begin
+        if (other != slot && batch_waiting[other] && batch_wait_cycle[other] < cycle) begin
+          batch_overtakes[other]++;
+          if (batch_overtakes[other] > batch_most || batch_most_slot < 0) begin
+            batch_most = batch_overtakes[other];
+            batch_most_slot = other;
+            batch_most_cycle = batch_wait_cycle[other];
+          end
+          if (batch_overtakes[other] > batch_phase_most) begin
+            batch_phase_most = batch_overtakes[other];
+          end
+          if (batch_overtakes[other] > BATCH_OVERTAKE_LIMIT && !batch_reported[other]) begin
+            batch_reported[other] = 1'b1;
+            batch_failed = 1'b1;
+            fail($sformatf("slot %0d of slice %0d passed by %0d requests of other slots of its slice in %s, above %0d: it has waited since %s with %0d of the %0d batches of its expansion sent and %0d outstanding",
+                           other, other / 8, batch_overtakes[other], cycle_text(cycle), BATCH_OVERTAKE_LIMIT,
+                           cycle_text(batch_wait_cycle[other]), batch_sent[other],
+                           batch_plan[other][batch_expansion[other]], batch_outstanding[other]));
+          end
+        end
+      end
+
+      // The slot's own request ends its wait and moves it on in its plan
+      batch_waiting[slot] = 1'b0;
+      if (!batch_tag_out[dreq_tag]) begin
+        batch_tag_out[dreq_tag] = 1'b1;
+        batch_outstanding[slot]++;
+      end
+      if (batch_planned[slot] && batch_expansion[slot] < batch_plan[slot].size()) begin
+        batch_sent[slot]++;
+        if (batch_sent[slot] == batch_plan[slot][batch_expansion[slot]]) begin
+          batch_expansion[slot]++;
+          batch_sent[slot] = 0;
+        end
+        batch_wait_check(slot);
+      end else begin
+        batch_unplanned++;
+      end
+    end
+  endfunction
+
+  function automatic void batch_summary();
+    note($sformatf("batch overtaking: %0d waits for a next batch checked, most requests of other slots of the slice during one %0d%s, limit %0d; %0d requests outside a checked plan",
+                   batch_waits, batch_most,
+                   batch_most_slot < 0 ? "" : $sformatf(" (slot %0d, waiting from %s)", batch_most_slot,
+                                                        cycle_text(batch_most_cycle)),
+                   BATCH_OVERTAKE_LIMIT, batch_unplanned));
   endfunction
 
   // Start the watch of a query, and check the bench's search against the
@@ -576,8 +703,10 @@
   function automatic void fairness_start(int slot, int record);
     logic [63:0] words [RECORD_WORDS];
     bit ends_on_return;
+    int expansion_batches [$];
     int differs;
-    predict_search(record_command(record), record_key(record), record_graph(record), words, ends_on_return);
+    predict_search(record_command(record), record_key(record), record_graph(record), words, ends_on_return,
+                   expansion_batches);
     differs = first_difference(record, words);
     if (differs >= 0) begin
       fail($sformatf("the bench's search of command %h gives word %0d %h, the model %h", record_command(record),
@@ -589,6 +718,7 @@
     fair_reported[slot] = 1'b0;
     fair_need[slot] = record_batches(record);
     fair_overtakes[slot] = 0;
+    batch_plan_start(slot, expansion_batches, differs < 0);
   endfunction
 
   // At most one command is taken in a cycle, so one start a cycle keeps up
@@ -645,6 +775,7 @@
     note($sformatf("overtaking: %0d queries checked from their last return, most results of other slots after one %0d%s, limit %0d; %0d not checked because their search ends after a lookup",
                    fair_checked, fair_most, fair_most_slot < 0 ? "" : $sformatf(" (slot %0d)", fair_most_slot),
                    OVERTAKE_LIMIT, fair_unchecked));
+    batch_summary();
   endfunction
 
   // Watch qcmd_ready while a test expects it low, and after a BIST start
@@ -741,6 +872,10 @@
     result_record = -1;
     fair_starting = '{default: 1'b0};
     fair_waiting = '{default: 1'b0};
+    batch_planned = '{default: 1'b0};
+    batch_waiting = '{default: 1'b0};
+    batch_tag_out = '{default: 1'b0};
+    batch_outstanding = '{default: 0};
   end
 
   int zero_tags_checked = 0;
@@ -781,6 +916,7 @@
   always @(posedge clk) begin
     bit nothing_due;
     fairness_start_taken();
+    batch_watch_edge();
     nothing_due = result_beats == 0 && active_queries == 0 && pending_total() == 0;
     if (rst_n && qres_valid && qres_ready) begin
       if (result_beats == 0) begin
@@ -2331,6 +2467,7 @@
                          "filter", "errors", "bist", "random"};
     logic [63:0] words [RECORD_WORDS];
     bit ends_on_return;
+    int expansion_batches [$];
     int compared;
     int ending_after_lookup;
     int differs;
@@ -2340,7 +2477,8 @@
       load_case(names[name]);
       for (int record = 0; record < records; record++) begin
         if (record_status(record) != STATUS_BUSY) begin
-          predict_search(record_command(record), record_key(record), record_graph(record), words, ends_on_return);
+          predict_search(record_command(record), record_key(record), record_graph(record), words, ends_on_return,
+                         expansion_batches);
           compared++;
           ending_after_lookup += int'(!ends_on_return && record_status(record) != STATUS_BAD);
           differs = first_difference(record, words);
@@ -2362,6 +2500,7 @@
     logic [31:0] key;
     logic [63:0] words [RECORD_WORDS];
     bit ends_on_return;
+    int expansion_batches [$];
     int tries;
     tries = 0;
 
@@ -2370,7 +2509,7 @@
       command = {5'd0, 8'($urandom_range(3, 1)), 7'd64, 7'd64, 5'(slot),
                  random_node($urandom_range(FAIRNESS_NODES - 1, 0))};
       key = $urandom;
-      predict_search(command, key, graph_in_use, words, ends_on_return);
+      predict_search(command, key, graph_in_use, words, ends_on_return, expansion_batches);
       tries++;
     end while (slot == FAIRNESS_SLOT && !(ends_on_return && words[2][63:60] == STATUS_OK) && tries < 100);
     words[1] = {8'(graph_in_use), 24'd0, key};
@@ -2537,6 +2676,155 @@
     $finish;
   end
 
+  // Fairness of batches under a slow array port, the third phase of a run with
+  // +fairness. The phase starts once the fairness phase has passed and the
+  // design is idle, powers the design up again and counts its cycles from its
+  // start. Every slot takes a new command (L = 64, K = 64, hop limit 20 to 40,
+  // a random entry node of the FAIRNESS_NODES graph, so that most expansions
+  // give four batches) as soon as the last beat of its result has left. The
+  // memory network answers in 1 to 8 cycles, the array returns each request 1
+  // to 4 cycles after taking it, in the order they became due, qres_ready is
+  // always high, and dreq_ready is high in one cycle of 20 at random. Commands
+  // stop at cycle BATCH_TRAFFIC of the phase, dreq_ready is then always high,
+  // and the open queries finish. The phase stops at the first query passed by
+  // more than BATCH_OVERTAKE_LIMIT requests, and fails if it has not ended by
+  // its cycle BATCH_CYCLE_LIMIT.
+  localparam longint unsigned BATCH_TRAFFIC = 80000;
+  localparam longint unsigned BATCH_CYCLE_LIMIT = 150000;
+  localparam int BATCH_SEED = 1;
+  localparam int BATCH_READY_PERCENT = 5;
+
+  bit batch_sending = 1'b0;
+  bit batch_sender_done = 1'b1;
+  int batch_commands_sent = 0;
+
+  // Make up a command for a slot and write its record at the slot's place
+  function automatic void batch_record(int slot);
+    logic [63:0] command;
+    logic [31:0] key;
+    logic [63:0] words [RECORD_WORDS];
+    bit ends_on_return;
+    int expansion_batches [$];
+    command = {5'd0, 8'($urandom_range(40, 20)), 7'd64, 7'd64, 5'(slot),
+               random_node($urandom_range(FAIRNESS_NODES - 1, 0))};
+    key = $urandom;
+    predict_search(command, key, graph_in_use, words, ends_on_return, expansion_batches);
+    words[1] = {8'(graph_in_use), 24'd0, key};
+    for (int word = 0; word < RECORD_WORDS; word++) begin
+      case_image[1 + slot * RECORD_WORDS + word] = words[word];
+    end
+  endfunction
+
+  // Send a command to each free slot in turn, one a cycle at most
+  task automatic batch_commands();
+    int next;
+    int chosen;
+    int slot;
+    next = 0;
+    batch_sender_done = 1'b0;
+    while (batch_sending) begin
+      chosen = -1;
+      for (int step = 0; step < 32 && chosen < 0; step++) begin
+        slot = (next + step) % 32;
+        if (!slot_active[slot] && pending_busy[slot] == 0 && pending_bad[slot] == 0) begin
+          chosen = slot;
+        end
+      end
+      if (chosen < 0) begin
+        @(posedge clk);
+        #(DRIVE_SKEW / 2.0);
+      end else begin
+        next = (chosen + 1) % 32;
+        batch_record(chosen);
+        send_command(chosen, 1'b0);
+        batch_commands_sent++;
+      end
+    end
+    batch_sender_done = 1'b1;
+  endtask
+
+  task automatic batch_phase();
+    int seed;
+    int results_before;
+    bit idle;
+
+    // The earlier phases have ended with their own checks, and no query is active
+    repeat (20) @(posedge clk);
+    fairness_summary();
+    if (errors != 0) begin
+      note("the batch phase does not start, because an earlier phase failed");
+      return;
+    end
+    wait_idle();
+    if (active_queries != 0 || pending_total() != 0 || result_beats != 0) begin
+      fail("the design is not idle at the end of the fairness phase");
+      return;
+    end
+    phase_start_cycle = cycle;
+    phase_name = "batch phase";
+    test_name = "batches";
+    if (watchdog_cycles < int'(BATCH_CYCLE_LIMIT) + 2000) begin
+      watchdog_cycles = int'(BATCH_CYCLE_LIMIT) + 2000;
+    end
+    seed = BATCH_SEED;
+    void'($value$plusargs("batch_seed=%d", seed));
+    void'($urandom(seed));
+    note($sformatf("batch phase starts in cycle %0d of the run, seed %0d", cycle, seed));
+    results_before = results_count;
+    batch_phase_most = 0;
+
+    read_latency_max = 8;
+    array_latency_max = 4;
+    arready_percent = 100;
+    rvalid_percent = 100;
+    dreq_ready_percent = BATCH_READY_PERCENT;
+    dret_valid_percent = 100;
+    qres_ready_percent = 100;
+    command_gap_max = 0;
+    returns_in_due_order = 1'b1;
+    graph_nodes = FAIRNESS_NODES;
+
+    // Power up, write the base and set run enable, then keep every slot busy
+    #(period_ns * 0.3);
+    power_up();
+    batch_sending = 1'b1;
+    fork
+      batch_commands();
+    join_none
+    while (!batch_failed && cycle < phase_start_cycle + BATCH_TRAFFIC) begin
+      @(posedge clk);
+    end
+    batch_sending = 1'b0;
+    if (!batch_failed) begin
+      dreq_ready_percent = 100;
+      note($sformatf("commands stop in cycle %0d of the phase: %0d taken, %0d results, %0d queries active, most requests of other slots during one wait %0d",
+                     cycle - phase_start_cycle, batch_commands_sent, results_count - results_before,
+                     active_queries, batch_phase_most));
+    end
+
+    // The open queries finish
+    idle = 1'b0;
+    while (!batch_failed && !idle && cycle < phase_start_cycle + BATCH_CYCLE_LIMIT) begin
+      @(posedge clk);
+      idle = batch_sender_done && active_queries == 0 && pending_total() == 0 && result_beats == 0;
+    end
+    if (batch_failed) begin
+      note($sformatf("stopped at the batch fault in %s, %0d results so far", cycle_text(cycle), results_count));
+      report_open();
+      return;
+    end
+    if (!idle) begin
+      fail($sformatf("cycle limit of %0d of the batch phase reached: %0d queries active, %0d results in the phase",
+                     BATCH_CYCLE_LIMIT, active_queries, results_count - results_before));
+      report_open();
+      return;
+    end
+    check_counters();
+    note($sformatf("batch phase ends in its cycle %0d: %0d commands, %0d results, most requests of other slots during one wait %0d, limit %0d",
+                   cycle - phase_start_cycle, batch_commands_sent, results_count - results_before, batch_phase_most,
+                   BATCH_OVERTAKE_LIMIT));
+  endtask
+
   // Run the test named on the command line
   initial begin
     int seed;
@@ -2568,6 +2856,7 @@
     // A run with +fairness goes on with the fairness phase once its test has passed
     if ($test$plusargs("fairness")) begin
       fairness_phase();
+      batch_phase();
     end
 
     repeat (20) @(posedge clk);
