--- a/tb/mazurka_tb.sv
+++ b/tb/mazurka_tb.sv
@@ -2101,6 +2101,207 @@
       note($sformatf("S2 filter: %0d requested IDs with hashed tag 0 checked against the model", zero_tags_checked));
     end
     check_counters();
+    clear_phase();
+  endtask
+
+  // Filter clears against a waiting line, the last phase of the filter run.
+  // Results may leave in any order (Mazurka-GSS interface specification,
+  // section Results), but no query may be held back without bound while the
+  // other queries of its slice are served. Each new command starts by clearing
+  // its slot's filter (section Search, step 1), and a command with hop limit 0
+  // (legal, section Query commands) reads no line and ends once the distance of
+  // its entry node has returned. On slice 0, slots 0 to 6 take such commands,
+  // each as soon as the last beat of its result has left, so that their clears
+  // can follow one another. CLEAR_WARM_CYCLES into the phase, slot 7 takes one
+  // query with hop limit 1 whose entry node has never been read, so its
+  // neighbor line comes over AXI4 and then meets the filter among those
+  // clears. Its result may leave after at most CLEAR_OVERTAKE_LIMIT results of
+  // slots 0 to 6, counted from the edge that takes its command, the bench's
+  // bound for an overtaken result. The reissues stop when slot 7's header has
+  // left, or CLEAR_SEND_CYCLES after the phase's start, and every result must
+  // then leave within CLEAR_DRAIN_CYCLES. Memory, array and host are at their
+  // fastest, as the filter run leaves them.
+  localparam int CLEAR_SLOT = 7;
+  localparam int CLEAR_OVERTAKE_LIMIT = 16;
+  localparam longint unsigned CLEAR_WARM_CYCLES = 400;
+  localparam longint unsigned CLEAR_SEND_CYCLES = 3000;
+  localparam longint unsigned CLEAR_DRAIN_CYCLES = 2000;
+
+  bit clear_watch = 1'b0;
+  bit clear_sending = 1'b0;
+  bit clear_sender_busy = 1'b0;
+  bit clear_slot_sent = 1'b0;
+  bit clear_slot_taken = 1'b0;
+  bit clear_slot_left = 1'b0;
+  bit clear_reported = 1'b0;
+  int clear_beats = 0;
+  int clear_commands = 0;
+  int clear_passed = 0;
+  int clear_after_line = 0;
+  longint unsigned clear_start_cycle = 0;
+  longint unsigned clear_slot_cycle = 0;
+  longint unsigned clear_header_cycle = 0;
+  logic [31:0] clear_node = '0;
+
+  // Count the query results of slots 0 to 6 that leave while slot 7 waits
+  always @(posedge clk) begin
+    int slot;
+    if (rst_n && clear_watch && qres_valid === 1'b1 && qres_ready === 1'b1) begin
+      if (clear_beats > 0) begin
+        clear_beats--;
+      end else if (qres_data[63:60] == STATUS_OK || qres_data[63:60] == STATUS_AXI_ERROR) begin
+        slot = int'(qres_data[20:16]);
+        clear_beats = int'(qres_data[6:0]);
+        if (clear_slot_taken && !clear_slot_left && slot == CLEAR_SLOT) begin
+          clear_slot_left = 1'b1;
+          clear_header_cycle = cycle;
+        end else if (clear_slot_taken && !clear_slot_left && slot < CLEAR_SLOT && cycle > clear_slot_cycle) begin
+          clear_passed++;
+          if (read_end_cycle.exists(clear_node) && cycle > read_end_cycle[clear_node]) begin
+            clear_after_line++;
+          end
+          if (clear_passed > CLEAR_OVERTAKE_LIMIT && !clear_reported) begin
+            clear_reported = 1'b1;
+            fail($sformatf("slot %0d took its command in cycle %0d, and %0d results of slots 0 to 6 of slice 0 have left since without its result, above %0d (its line %s)",
+                           CLEAR_SLOT, clear_slot_cycle, clear_passed, CLEAR_OVERTAKE_LIMIT,
+                           read_end_cycle.exists(clear_node)
+                             ? $sformatf("came in cycle %0d", read_end_cycle[clear_node]) : "has not come"));
+          end
+        end
+      end
+    end
+  end
+
+  // Make up a command for a slot of slice 0 and write its record at the slot's
+  // place; true when the search ends OK after at least two batches of the line
+  function automatic bit clear_record(int slot, int hop_limit, logic [31:0] entry);
+    logic [63:0] words [RECORD_WORDS];
+    logic [31:0] key;
+    bit ends_on_return;
+    int expansion_batches [$];
+    key = $urandom;
+    predict_search({5'd0, 8'(hop_limit), 7'd64, 7'd64, 5'(slot), entry}, key, graph_in_use, words, ends_on_return,
+                   expansion_batches);
+    words[1] = {8'(graph_in_use), 24'd0, key};
+    for (int word = 0; word < RECORD_WORDS; word++) begin
+      case_image[1 + slot * RECORD_WORDS + word] = words[word];
+    end
+    return ends_on_return && words[2][63:60] == STATUS_OK && words[3][31:0] >= 3;
+  endfunction
+
+  // An entry node for slot 7 whose line no read has brought, so no cache line holds it
+  function automatic logic [31:0] clear_entry();
+    logic [31:0] node;
+    for (int tries = 0; tries < 1000; tries++) begin
+      node = random_node($urandom_range(graph_nodes - 1, 0));
+      if (node != NO_NODE && !node_reads.exists(node) && !special_line.exists(node)
+          && clear_record(CLEAR_SLOT, 1, node)) begin
+        return node;
+      end
+    end
+    return NO_NODE;
+  endfunction
+
+  // Send slot 7's command once, and a hop-limit-0 command to each free slot of 0 to 6 in turn
+  task automatic clear_send();
+    int next;
+    int chosen;
+    int slot;
+    next = 0;
+    clear_sender_busy = 1'b1;
+    while (clear_sending) begin
+      chosen = -1;
+      if (!clear_slot_sent && cycle >= clear_start_cycle + CLEAR_WARM_CYCLES) begin
+        chosen = CLEAR_SLOT;
+      end
+      for (int step = 0; step < CLEAR_SLOT && chosen < 0; step++) begin
+        slot = (next + step) % CLEAR_SLOT;
+        if (!slot_active[slot] && pending_busy[slot] == 0 && pending_bad[slot] == 0) begin
+          chosen = slot;
+        end
+      end
+      if (chosen < 0) begin
+        @(posedge clk);
+        #(DRIVE_SKEW / 2.0);
+      end else begin
+        if (chosen == CLEAR_SLOT) begin
+          clear_slot_sent = 1'b1;
+          void'(clear_record(chosen, 1, clear_node));
+        end else begin
+          next = (chosen + 1) % CLEAR_SLOT;
+          void'(clear_record(chosen, 0, random_node($urandom_range(graph_nodes - 1, 0))));
+        end
+        send_command(chosen, 1'b0);
+        clear_commands++;
+        if (chosen == CLEAR_SLOT) begin
+          clear_slot_cycle = accept_cycle[$];
+          clear_slot_taken = 1'b1;
+        end
+      end
+    end
+    clear_sender_busy = 1'b0;
+  endtask
+
+  task automatic clear_phase();
+    bit left_in_time;
+    bit idle;
+    longint unsigned stop_cycle;
+    test_name = "filter clears";
+    read_latency_max = 1;
+    array_latency_max = 1;
+    arready_percent = 100;
+    rvalid_percent = 100;
+    dreq_ready_percent = 100;
+    dret_valid_percent = 100;
+    qres_ready_percent = 100;
+    command_gap_max = 0;
+    clear_node = clear_entry();
+    if (clear_node == NO_NODE) begin
+      fail("no entry node for slot 7 whose line is unread and whose search ends after two batches");
+      test_name = "filter";
+      return;
+    end
+    note($sformatf("slots 0 to %0d of slice 0 reissue hop-limit-0 commands, slot %0d takes entry %h with hop limit 1 after %0d cycles",
+                   CLEAR_SLOT - 1, CLEAR_SLOT, clear_node, CLEAR_WARM_CYCLES));
+    clear_start_cycle = cycle;
+    clear_watch = 1'b1;
+    clear_sending = 1'b1;
+    fork
+      clear_send();
+    join_none
+    while (!clear_slot_left && cycle < clear_start_cycle + CLEAR_SEND_CYCLES) begin
+      @(posedge clk);
+    end
+    left_in_time = clear_slot_left;
+    stop_cycle = cycle;
+    clear_sending = 1'b0;
+
+    // Stop reissuing, and let every result leave
+    do begin
+      @(posedge clk);
+      idle = !clear_sender_busy && active_queries == 0 && pending_total() == 0 && result_beats == 0;
+    end while (!idle && cycle < stop_cycle + CLEAR_DRAIN_CYCLES);
+    clear_watch = 1'b0;
+    note($sformatf("%0d commands, reissues stopped in cycle %0d of the phase, idle %s in cycle %0d",
+                   clear_commands, stop_cycle - clear_start_cycle, idle ? "again" : "not", cycle - clear_start_cycle));
+    if (!idle) begin
+      fail($sformatf("results still missing %0d cycles after the reissues stopped: %0d queries active, slot %0d %s",
+                     CLEAR_DRAIN_CYCLES, active_queries, CLEAR_SLOT,
+                     !clear_slot_taken ? "took no command" : clear_slot_left ? "has sent its header" : "has sent no header"));
+      report_open();
+    end else if (!clear_slot_taken || !clear_slot_left) begin
+      fail($sformatf("slot %0d %s", CLEAR_SLOT, clear_slot_taken ? "sent no result" : "took no command"));
+    end else begin
+      note($sformatf("slot %0d: command in cycle %0d, line in cycle %0d, header in cycle %0d (%0d cycles), after %0d results of slots 0 to %0d (%0d after its line), limit %0d",
+                     CLEAR_SLOT, clear_slot_cycle, read_end_cycle.exists(clear_node) ? read_end_cycle[clear_node] : 0,
+                     clear_header_cycle, clear_header_cycle - clear_slot_cycle, clear_passed, CLEAR_SLOT - 1,
+                     clear_after_line, CLEAR_OVERTAKE_LIMIT));
+      if (!left_in_time && !clear_reported) begin
+        fail($sformatf("slot %0d's result left only after the reissues stopped", CLEAR_SLOT));
+      end
+    end
+    test_name = "filter";
+    check_counters();
   endtask
 
   // Rates of the filter on a line of 32 new IDs and of the drain of 64 entries
