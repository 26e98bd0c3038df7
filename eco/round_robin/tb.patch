--- a/design.json
+++ b/design.json
@@ -89,7 +89,7 @@
       "+test=bist",
       "+test=bist +tag_fault +queue_fault",
       "+test=random +seed=7",
-      "+test=random +seed=11"
+      "+test=random +seed=11 +fairness"
     ]
   },
   "spec": "doc/interface.rst",
--- a/designs/search_slice.json
+++ b/designs/search_slice.json
@@ -80,7 +80,7 @@
       "+test=bist",
       "+test=bist +tag_fault +queue_fault",
       "+test=random +seed=7",
-      "+test=random +seed=11"
+      "+test=random +seed=11 +fairness"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/mazurka_tb.sv
+++ b/tb/mazurka_tb.sv
@@ -282,6 +282,12 @@
     return int'(word[63:48]);
   endfunction
 
+  function automatic int record_graph(int record);
+    logic [63:0] word;
+    word = record_word(record, 1);
+    return int'(word[63:56]);
+  endfunction
+
   task automatic load_case(string name);
     string path;
     path = {"tests/cases/", name, ".hex"};
@@ -302,6 +308,191 @@
     note($sformatf("%0d commands from %s", records, path));
   endtask
 
+  // The bench's own search of a command, as the Mazurka-GSS interface
+  // specification gives it in section Search, for the commands that the
+  // fairness phase makes up. It gives words 2 on of a record as the case files
+  // hold them, and whether the search ends with the merge of its last returned
+  // batch. Every run compares it with the model's records of its queries.
+  localparam int QUEUE_ENTRIES = 64;
+  localparam int NEIGHBOR_IDS = 32;
+
+  function automatic void filter_place(logic [31:0] node, output int index, output logic [15:0] tag);
+    logic [21:0] folded;
+    logic [5:0] set_index;
+    folded = node[21:0] ^ {12'd0, node[31:22]};
+    tag = folded[21:6] == 16'd0 ? 16'd1 : folded[21:6];
+    set_index = folded[5:0] ^ folded[21:16];
+    index = int'(set_index);
+  endfunction
+
+  function automatic void predict_search(input logic [63:0] command, input logic [31:0] key, input int graph,
+                                         output logic [63:0] words [RECORD_WORDS], output bit ends_on_return);
+    logic [31:0] entry;
+    int slot;
+    int length;
+    int count;
+    int hop_limit;
+    logic [127:0] sets [64];
+    logic [63:0] queue [QUEUE_ENTRIES];
+    int queue_length;
+    logic [63:0] merged [QUEUE_ENTRIES + NEIGHBOR_IDS];
+    int merged_length;
+    logic [63:0] item;
+    logic [31:0] fresh [NEIGHBOR_IDS];
+    int fresh_count;
+    int hops;
+    int batches;
+    int marking;
+    int id_count;
+    int zero_tags;
+    logic [31:0] id_sum;
+    logic [31:0] node_distance;
+    logic [3:0] status;
+    logic [1023:0] line;
+    logic [31:0] node;
+    logic [15:0] tag;
+    int index;
+    int pick;
+    int place;
+    bit seen;
+
+    // A queue entry is {distance[30:0], ID, expanded}, so that bits 63:1 order it
+    entry = command[31:0];
+    slot = int'(command[36:32]);
+    length = int'(command[43:37]);
+    count = int'(command[50:44]);
+    hop_limit = int'(command[58:51]);
+    foreach (words[word]) begin
+      words[word] = '0;
+    end
+    words[0] = command;
+    ends_on_return = 1'b0;
+    if (length == 0 || length > QUEUE_ENTRIES || count == 0 || count > length || entry == NO_NODE) begin
+      words[2] = {STATUS_BAD, 39'd0, 5'(slot), 16'd0};
+      return;
+    end
+
+    // The entry node is always new to the cleared filter
+    foreach (sets[set]) begin
+      sets[set] = '0;
+    end
+    filter_place(entry, index, tag);
+    sets[index] = {sets[index][111:0], tag};
+    fresh[0] = entry;
+    fresh_count = 1;
+    queue_length = 0;
+    hops = 0;
+    batches = 0;
+    marking = 0;
+    id_count = 0;
+    zero_tags = 0;
+    id_sum = '0;
+    status = STATUS_OK;
+
+    forever begin
+      // Request the new IDs in batches of eight and merge their distances
+      if (fresh_count > 0) begin
+        for (int position = 0; position < fresh_count; position++) begin
+          id_sum += mix(fresh[position] + 32'(position % 8));
+          id_count++;
+          zero_tags += int'(raw_tag(fresh[position]) == 16'd0);
+        end
+        batches += (fresh_count + 7) / 8;
+        merged_length = queue_length;
+        for (int position = 0; position < queue_length; position++) begin
+          merged[position] = queue[position];
+        end
+        for (int position = 0; position < fresh_count; position++) begin
+          seen = 1'b0;
+          for (int other = 0; other < merged_length; other++) begin
+            seen |= merged[other][32:1] == fresh[position];
+          end
+          if (!seen) begin
+            node_distance = distance(key, fresh[position]);
+            item = {node_distance[30:0], fresh[position], 1'b0};
+            place = merged_length;
+            while (place > 0 && merged[place - 1][63:1] > item[63:1]) begin
+              merged[place] = merged[place - 1];
+              place--;
+            end
+            merged[place] = item;
+            merged_length++;
+          end
+        end
+        queue_length = merged_length < QUEUE_ENTRIES ? merged_length : QUEUE_ENTRIES;
+        for (int position = 0; position < queue_length; position++) begin
+          queue[position] = merged[position];
+        end
+        ends_on_return = 1'b1;
+      end else begin
+        marking++;
+        ends_on_return = 1'b0;
+      end
+
+      // Pick the first entry not expanded among the first L
+      pick = -1;
+      for (int position = 0; position < queue_length && position < length; position++) begin
+        if (pick < 0 && !queue[position][0]) begin
+          pick = position;
+        end
+      end
+      if (pick < 0 || hops == hop_limit) begin
+        break;
+      end
+      queue[pick][0] = 1'b1;
+      hops++;
+      node = queue[pick][32:1];
+      if (node_error(node)) begin
+        status = STATUS_AXI_ERROR;
+        ends_on_return = 1'b0;
+        break;
+      end
+
+      // Pass the neighbor list through the filter
+      line = neighbor_line(graph, node);
+      fresh_count = 0;
+      for (int neighbor_place = 0; neighbor_place < NEIGHBOR_IDS; neighbor_place++) begin
+        node = line[32*neighbor_place +: 32];
+        if (node != NO_NODE) begin
+          filter_place(node, index, tag);
+          seen = 1'b0;
+          for (int way = 0; way < 8; way++) begin
+            seen |= sets[index][16*way +: 16] == tag;
+          end
+          if (!seen) begin
+            sets[index] = {sets[index][111:0], tag};
+            fresh[fresh_count] = node;
+            fresh_count++;
+          end
+        end
+      end
+    end
+
+    if (status == STATUS_OK) begin
+      count = count < queue_length ? count : queue_length;
+      for (int position = 0; position < count; position++) begin
+        words[5 + position] = {1'b0, queue[position][63:1]};
+      end
+    end else begin
+      count = 0;
+    end
+    words[2] = {status, 39'd0, 5'(slot), 8'(hops), 1'b0, 7'(count)};
+    words[3] = {32'(marking), 32'(batches)};
+    words[4] = {16'(zero_tags), 16'(id_count), id_sum};
+  endfunction
+
+  // The first word from 2 on in which a record differs from the bench's search, or -1
+  function automatic int first_difference(int record, logic [63:0] words [RECORD_WORDS]);
+    int differs;
+    differs = -1;
+    for (int word = RECORD_WORDS - 1; word >= 2; word--) begin
+      if (words[word] !== record_word(record, word)) begin
+        differs = word;
+      end
+    end
+    return differs;
+  endfunction
+
   // Host state: the query of each slot and the rejections still to come
   int running [32] = '{default: -1};
   int pending_busy [32] = '{default: 0};
@@ -344,6 +535,118 @@
     core_reset_end_cycle = cycle;
   end
 
+  // Fairness of results. A query whose search has ended may be overtaken by at
+  // most OVERTAKE_LIMIT results of other slots of its slice. A return's tag
+  // {slot, batch} names its slot, slot s lies on slice s/8, and the model gives
+  // the batches of each query, so the bench sees at dret_* the last return that
+  // a search needs. If the search ends with the merge of that return, nothing
+  // outside the slice holds it up from then on, and the bench counts the query
+  // results (status OK or AXI_ERROR) of the other slots of the slice whose
+  // header leaves at a later edge. A search whose last expansion found no
+  // unvisited neighbor, or whose read failed, ends after a neighbor-list lookup
+  // that a cache hit does not show at the ports, so it is not checked.
+  // Rejections are answered by the query port at once and are not counted.
+  localparam int OVERTAKE_LIMIT = 16;
+  bit fair_starting [32] = '{default: 1'b0};
+  bit fair_waiting [32] = '{default: 1'b0};
+  bit fair_exact [32] = '{default: 1'b0};
+  bit fair_reported [32] = '{default: 1'b0};
+  int fair_need [32] = '{default: 0};
+  int fair_overtakes [32] = '{default: 0};
+  int fair_checked = 0;
+  int fair_unchecked = 0;
+  int fair_most = 0;
+  int fair_most_slot = -1;
+  longint unsigned fair_header_cycle [32] = '{default: 0};
+  bit fairness_failed = 1'b0;
+
+  // The fairness phase counts its cycles from its start, and the run from 0
+  longint unsigned phase_start_cycle = 0;
+
+  function automatic string cycle_text(longint unsigned edge_index);
+    if (phase_start_cycle == 0) begin
+      return $sformatf("cycle %0d", edge_index);
+    end
+    return $sformatf("cycle %0d of the fairness phase (%0d of the run)", edge_index - phase_start_cycle, edge_index);
+  endfunction
+
+  // Start the watch of a query, and check the bench's search against the
+  // record. Commands taken in the last cycle start here, in one place, which
+  // keeps the search out of the many places where the tests send commands.
+  function automatic void fairness_start(int slot, int record);
+    logic [63:0] words [RECORD_WORDS];
+    bit ends_on_return;
+    int differs;
+    predict_search(record_command(record), record_key(record), record_graph(record), words, ends_on_return);
+    differs = first_difference(record, words);
+    if (differs >= 0) begin
+      fail($sformatf("the bench's search of command %h gives word %0d %h, the model %h", record_command(record),
+                     differs, words[differs], record_word(record, differs)));
+      ends_on_return = 1'b0;
+    end
+    fair_waiting[slot] = 1'b1;
+    fair_exact[slot] = ends_on_return && record_status(record) == STATUS_OK;
+    fair_reported[slot] = 1'b0;
+    fair_need[slot] = record_batches(record);
+    fair_overtakes[slot] = 0;
+  endfunction
+
+  // At most one command is taken in a cycle, so one start a cycle keeps up
+  function automatic void fairness_start_taken();
+    int chosen;
+    chosen = -1;
+    foreach (fair_starting[slot]) begin
+      if (fair_starting[slot] && chosen < 0) begin
+        chosen = slot;
+      end
+    end
+    if (chosen >= 0) begin
+      fair_starting[chosen] = 1'b0;
+      if (running[chosen] >= 0) begin
+        fairness_start(chosen, running[chosen]);
+      end
+    end
+  endfunction
+
+  function automatic bit fair_ended(int slot);
+    return fair_waiting[slot] && fair_exact[slot] && query_returns[slot] >= fair_need[slot]
+           && query_last_return[slot] < cycle;
+  endfunction
+
+  // Count the header of a query result of slot against the ended queries of its slice
+  function automatic void fairness_header(int slot);
+    for (int other = slot / 8 * 8; other < slot / 8 * 8 + 8; other++) begin
+      if (other == slot) begin
+        fair_header_cycle[other] = cycle;
+        if (fair_waiting[other] && fair_exact[other]) begin
+          fair_checked++;
+          if (fair_overtakes[other] > fair_most || fair_most_slot < 0) begin
+            fair_most = fair_overtakes[other];
+            fair_most_slot = other;
+          end
+        end else if (fair_waiting[other]) begin
+          fair_unchecked++;
+        end
+        fair_waiting[other] = 1'b0;
+      end else if (fair_ended(other)) begin
+        fair_overtakes[other]++;
+        if (fair_overtakes[other] > OVERTAKE_LIMIT && !fair_reported[other]) begin
+          fair_reported[other] = 1'b1;
+          fairness_failed = 1'b1;
+          fail($sformatf("slot %0d took its last return in %s, and %0d results of other slots of slice %0d have left since, above %0d",
+                         other, cycle_text(query_last_return[other]), fair_overtakes[other], other / 8,
+                         OVERTAKE_LIMIT));
+        end
+      end
+    end
+  endfunction
+
+  function automatic void fairness_summary();
+    note($sformatf("overtaking: %0d queries checked from their last return, most results of other slots after one %0d%s, limit %0d; %0d not checked because their search ends after a lookup",
+                   fair_checked, fair_most, fair_most_slot < 0 ? "" : $sformatf(" (slot %0d)", fair_most_slot),
+                   OVERTAKE_LIMIT, fair_unchecked));
+  endfunction
+
   // Watch qcmd_ready while a test expects it low, and after a BIST start
   bit ready_low_expected = 1'b0;
   string ready_low_reason = "";
@@ -399,6 +702,9 @@
       fail($sformatf("command meant for a busy slot %0d found it free", slot));
     end else begin
       running[slot] = record;
+      fair_starting[slot] = 1'b1;
+      fair_waiting[slot] = 1'b0;
+      query_returns[slot] = 0;
       slot_active[slot] = 1'b1;
       slot_key[slot] = record_key(record);
       slot_entry[slot] = record_entry(record);
@@ -433,6 +739,8 @@
   always @(negedge rst_n) begin
     result_beats = 0;
     result_record = -1;
+    fair_starting = '{default: 1'b0};
+    fair_waiting = '{default: 1'b0};
   end
 
   int zero_tags_checked = 0;
@@ -472,6 +780,7 @@
 
   always @(posedge clk) begin
     bit nothing_due;
+    fairness_start_taken();
     nothing_due = result_beats == 0 && active_queries == 0 && pending_total() == 0;
     if (rst_n && qres_valid && qres_ready) begin
       if (result_beats == 0) begin
@@ -492,6 +801,7 @@
             end
           end
           STATUS_OK, STATUS_AXI_ERROR: begin
+            fairness_header(result_slot);
             result_record = running[result_slot];
             if (result_record < 0) begin
               fail($sformatf("result header %h for slot %0d, which has no query", qres_data, result_slot));
@@ -1996,12 +2306,229 @@
     check_counters();
   endtask
 
+  // Fairness of results under traffic, the second phase of a run with
+  // +fairness. The phase starts once the run's test has passed and the design
+  // is idle, and counts its cycles from its start. Every slot but FAIRNESS_SLOT
+  // takes a new command as soon as the last beat of its result has left, and
+  // FAIRNESS_SLOT takes one command at cycle FAIRNESS_START. The graph has
+  // FAIRNESS_NODES nodes, so nearly every lookup misses, and the array sends
+  // the returns that dret_ready holds back in the order they became due.
+  localparam int FAIRNESS_SLOT = 7;
+  localparam longint unsigned FAIRNESS_START = 20000;
+  localparam longint unsigned FAIRNESS_TAIL = 3000;
+  localparam longint unsigned FAIRNESS_CYCLE_LIMIT = 50000;
+  localparam logic [31:0] FAIRNESS_NODES = 32'h0100_0000;
+  localparam int FAIRNESS_SEED = 5;
+
+  bit fairness_sending = 1'b0;
+  bit fairness_slot_sent = 1'b0;
+  bit fairness_slot_taken = 1'b0;
+  longint unsigned fairness_slot_cycle = 0;
+
+  // Check the bench's search against every record of the case files
+  task automatic check_search_cases();
+    string names [$] = '{"workload", "core_reset", "register_reset", "register_phases", "backpressure", "cache",
+                         "filter", "errors", "bist", "random"};
+    logic [63:0] words [RECORD_WORDS];
+    bit ends_on_return;
+    int compared;
+    int ending_after_lookup;
+    int differs;
+    compared = 0;
+    ending_after_lookup = 0;
+    foreach (names[name]) begin
+      load_case(names[name]);
+      for (int record = 0; record < records; record++) begin
+        if (record_status(record) != STATUS_BUSY) begin
+          predict_search(record_command(record), record_key(record), record_graph(record), words, ends_on_return);
+          compared++;
+          ending_after_lookup += int'(!ends_on_return && record_status(record) != STATUS_BAD);
+          differs = first_difference(record, words);
+          if (differs >= 0) begin
+            fail($sformatf("the bench's search of %s command %0d gives word %0d %h, the model %h", names[name],
+                           record, differs, words[differs], record_word(record, differs)));
+          end
+        end
+      end
+    end
+    note($sformatf("the bench's search checked against %0d records of the case files, %0d of them ending after a lookup",
+                   compared, ending_after_lookup));
+    records = 0;
+  endtask
+
+  // Make up a command for a slot and write its record at the slot's place
+  function automatic void fairness_record(int slot);
+    logic [63:0] command;
+    logic [31:0] key;
+    logic [63:0] words [RECORD_WORDS];
+    bit ends_on_return;
+    int tries;
+    tries = 0;
+
+    // The watched slot gets a query that the check covers
+    do begin
+      command = {5'd0, 8'($urandom_range(3, 1)), 7'd64, 7'd64, 5'(slot),
+                 random_node($urandom_range(FAIRNESS_NODES - 1, 0))};
+      key = $urandom;
+      predict_search(command, key, graph_in_use, words, ends_on_return);
+      tries++;
+    end while (slot == FAIRNESS_SLOT && !(ends_on_return && words[2][63:60] == STATUS_OK) && tries < 100);
+    words[1] = {8'(graph_in_use), 24'd0, key};
+    for (int word = 0; word < RECORD_WORDS; word++) begin
+      case_image[1 + slot * RECORD_WORDS + word] = words[word];
+    end
+  endfunction
+
+  // Send a command to each free slot in turn, one a cycle at most
+  task automatic fairness_commands();
+    int next;
+    int chosen;
+    int slot;
+    next = 0;
+    while (fairness_sending) begin
+      chosen = -1;
+      if (!fairness_slot_sent && cycle >= phase_start_cycle + FAIRNESS_START) begin
+        chosen = FAIRNESS_SLOT;
+      end
+      for (int step = 0; step < 32 && chosen < 0; step++) begin
+        slot = (next + step) % 32;
+        if (slot != FAIRNESS_SLOT && !slot_active[slot] && pending_busy[slot] == 0 && pending_bad[slot] == 0) begin
+          chosen = slot;
+        end
+      end
+      if (chosen < 0) begin
+        @(posedge clk);
+        #(DRIVE_SKEW / 2.0);
+      end else begin
+        if (chosen == FAIRNESS_SLOT) begin
+          fairness_slot_sent = 1'b1;
+        end else begin
+          next = (chosen + 1) % 32;
+        end
+        fairness_record(chosen);
+        send_command(chosen, 1'b0);
+        if (chosen == FAIRNESS_SLOT) begin
+          fairness_slot_taken = 1'b1;
+          fairness_slot_cycle = accept_cycle[$];
+        end
+      end
+    end
+  endtask
+
+  // Wait until a condition, a fairness fault or the cycle limit
+  task automatic fairness_wait(input int what, output bit reached);
+    forever begin
+      case (what)
+        0: reached = fairness_slot_taken && !slot_active[FAIRNESS_SLOT];
+        1: reached = cycle >= fairness_slot_cycle + FAIRNESS_TAIL;
+        default: reached = active_queries == 0 && pending_total() == 0 && result_beats == 0;
+      endcase
+      if (reached || fairness_failed || cycle >= phase_start_cycle + FAIRNESS_CYCLE_LIMIT) begin
+        break;
+      end
+      @(posedge clk);
+    end
+  endtask
+
+  task automatic fairness_phase();
+    bit reached;
+    int seed;
+
+    // The first phase has ended with its own checks, and no query is active
+    repeat (20) @(posedge clk);
+    fairness_summary();
+    note($sformatf("first phase: %0d commands taken, %0d results checked, %0d cycles", accepted_count, results_count,
+                   cycle));
+    if (errors != 0) begin
+      note("the fairness phase does not start, because the first phase failed");
+      return;
+    end
+    wait_idle();
+    if (active_queries != 0 || pending_total() != 0 || result_beats != 0) begin
+      fail("the design is not idle at the end of the first phase");
+      return;
+    end
+    phase_start_cycle = cycle;
+    test_name = "fairness";
+    seed = FAIRNESS_SEED;
+    void'($value$plusargs("fairness_seed=%d", seed));
+    void'($urandom(seed));
+    note($sformatf("fairness phase starts in cycle %0d of the run, seed %0d", cycle, seed));
+    fair_checked = 0;
+    fair_unchecked = 0;
+    fair_most = 0;
+    fair_most_slot = -1;
+
+    read_latency_max = 100;
+    array_latency_max = 64;
+    arready_percent = 100;
+    rvalid_percent = 100;
+    dreq_ready_percent = 100;
+    dret_valid_percent = 100;
+    qres_ready_percent = 100;
+    command_gap_max = 0;
+    returns_in_due_order = 1'b1;
+    check_search_cases();
+    graph_nodes = FAIRNESS_NODES;
+
+    // A core reset drops the lists of the first phase's graph from the cache,
+    // with the counters, and the memory network and the array reset with the
+    // core. The register port keeps working, and the base and run enable are
+    // written again as at power-up.
+    #(period_ns * ($urandom_range(90, 10) / 100.0));
+    rst_n = 1'b0;
+    repeat (8) @(posedge clk);
+    #(period_ns * 0.37);
+    rst_n = 1'b1;
+    fairness_sending = 1'b1;
+    fork
+      fairness_commands();
+    join_none
+    wait_core_ready();
+    check_reset_values();
+    configure();
+    note("core out of reset, base and run enable set");
+    fairness_wait(0, reached);
+    if (reached) begin
+      note($sformatf("slot %0d: command taken in cycle %0d, last return in cycle %0d, header in cycle %0d of the phase after %0d results of other slots of slice %0d, %0d results in all so far",
+                     FAIRNESS_SLOT, fairness_slot_cycle - phase_start_cycle,
+                     query_last_return[FAIRNESS_SLOT] - phase_start_cycle,
+                     fair_header_cycle[FAIRNESS_SLOT] - phase_start_cycle, fair_overtakes[FAIRNESS_SLOT],
+                     FAIRNESS_SLOT / 8, results_count));
+      if (!fair_exact[FAIRNESS_SLOT]) begin
+        fail($sformatf("the query of slot %0d ends after a lookup, so the check does not cover it", FAIRNESS_SLOT));
+      end
+      fairness_slot_cycle = cycle;
+      fairness_wait(1, reached);
+    end
+    if (reached) begin
+      fairness_sending = 1'b0;
+      fairness_wait(2, reached);
+    end
+    if (fairness_failed) begin
+      note($sformatf("stopped at the fairness fault in %s, %0d results so far", cycle_text(cycle), results_count));
+      report_open();
+      fairness_sending = 1'b0;
+      return;
+    end
+    if (!reached) begin
+      fail($sformatf("cycle limit of %0d of the fairness phase reached: slot %0d %s, %0d queries active, %0d results",
+                     FAIRNESS_CYCLE_LIMIT, FAIRNESS_SLOT, fairness_slot_taken ? "has not sent its result" : "took no command",
+                     active_queries, results_count));
+      report_open();
+      fairness_sending = 1'b0;
+      return;
+    end
+    check_counters();
+    note($sformatf("fairness phase ends in its cycle %0d", cycle - phase_start_cycle));
+  endtask
+
   // Watchdog
   int watchdog_cycles = 60000;
 
   initial begin
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
-    while (cycle < longint'(watchdog_cycles)) begin
+    while (cycle < phase_start_cycle + longint'(watchdog_cycles)) begin
       @(posedge clk);
     end
     fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
@@ -2038,7 +2565,13 @@
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // A run with +fairness goes on with the fairness phase once its test has passed
+    if ($test$plusargs("fairness")) begin
+      fairness_phase();
+    end
+
     repeat (20) @(posedge clk);
+    fairness_summary();
     note($sformatf("%0d commands taken, %0d results checked, %0d cycles", accepted_count, results_count, cycle));
     if (errors == 0) begin
       $display("BENCH PASS");
--- a/tb/mz_tb_array.sv
+++ b/tb/mz_tb_array.sv
@@ -107,17 +107,26 @@
     return dists;
   endfunction
 
-  // Pick a due batch at random, so that returns leave out of order
+  // Pick a due batch at random, so that returns leave out of order, or
+  // the one that became due first, in the order of the requests on a tie
   function automatic int pick_batch();
     int ready [$];
+    int first;
+    first = -1;
     foreach (batches[position]) begin
       if (batches[position].due <= cycle) begin
         ready.push_back(position);
+        if (first < 0 || batches[position].due < batches[first].due) begin
+          first = position;
+        end
       end
     end
     if (ready.size() == 0) begin
       return -1;
     end
+    if (returns_in_due_order) begin
+      return first;
+    end
     return ready[$urandom_range(ready.size() - 1, 0)];
   endfunction
 
@@ -173,6 +182,8 @@
         end else begin
           outstanding[batches[active].tag] = 1'b0;
           slice_returns[batches[active].tag[5:4]]++;
+          query_returns[batches[active].tag[5:1]]++;
+          query_last_return[batches[active].tag[5:1]] = cycle;
           useful_distances += useful_lanes(batches[active].ids);
           returns_for_queries++;
           if (window_open) begin
--- a/tb/mz_tb_pkg.sv
+++ b/tb/mz_tb_pkg.sv
@@ -177,6 +177,10 @@
   int active_queries = 0;
   longint unsigned slice_returns [4] = '{default: 0};
 
+  // Returns taken for the running query of each slot, and the edge of the last
+  int query_returns [32] = '{default: 0};
+  longint unsigned query_last_return [32] = '{default: 0};
+
   // Agent settings, changed by the tests
   int read_latency_max = 100;
   int array_latency_max = 64;
@@ -188,6 +192,7 @@
   int command_gap_max = 8;
   bit qres_hold = 1'b0;
   bit hold_returns = 1'b0;
+  bit returns_in_due_order = 1'b0;
   bit send_bogus_return = 1'b0;
   bit stale_return_after_reset = 1'b0;
   bit hold_fill_enable = 1'b0;
