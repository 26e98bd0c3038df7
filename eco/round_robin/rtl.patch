diff -ruN a/rtl/slice/slice_query_control.sv b/rtl/slice/slice_query_control.sv
--- a/rtl/slice/slice_query_control.sv
+++ b/rtl/slice/slice_query_control.sv
@@ -76,14 +76,16 @@
   logic [2:0] req_pick;
   logic       req_any;
 
-  // Pick the lowest query waiting for a filter clear
+  // Pick a query waiting for a filter clear round robin, from the one after the last cleared
+  logic [2:0] clear_last;
+
   always_comb begin
     clear_any  = 1'b0;
     clear_pick = '0;
-    for (int query = 7; query >= 0; query--) begin
-      if (phase[query] == PHASE_CLEAR) begin
+    for (int offset = 8; offset >= 1; offset--) begin
+      if (phase[clear_last + 3'(offset)] == PHASE_CLEAR) begin
         clear_any  = 1'b1;
-        clear_pick = 3'(query);
+        clear_pick = clear_last + 3'(offset);
       end
     end
   end
@@ -92,14 +94,30 @@
   assign clear_query = clear_pick;
   assign clear_entry = node[clear_pick];
 
-  // Pick the lowest query with an expansion request to send
+  // Pick a query with an expansion request round robin, from the one after the last sent
+  logic [2:0] req_last;
+
   always_comb begin
     req_any  = 1'b0;
     req_pick = '0;
-    for (int query = 7; query >= 0; query--) begin
-      if (req_pending[query]) begin
+    for (int offset = 8; offset >= 1; offset--) begin
+      if (req_pending[req_last + 3'(offset)]) begin
         req_any  = 1'b1;
-        req_pick = 3'(query);
+        req_pick = req_last + 3'(offset);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      clear_last <= 3'd7;
+      req_last   <= 3'd7;
+    end else begin
+      if (clear_taken) begin
+        clear_last <= clear_pick;
+      end
+      if (req_any) begin
+        req_last <= req_pick;
       end
     end
   end
diff -ruN a/rtl/slice/slice_queue_merger.sv b/rtl/slice/slice_queue_merger.sv
--- a/rtl/slice/slice_queue_merger.sv
+++ b/rtl/slice/slice_queue_merger.sv
@@ -72,25 +72,43 @@
   // A merge of another query may start in the cycle in which the last one reports, which holds no bank access. The same
   // query waits a cycle for its length and bank select. Query control never asks a marking pass for the query that is
   // merging, so only the batch needs the query compare.
+  // A marking pass that waited through one batch goes before the next, so that a stream of batches can't hold it back.
+  // Marking passes take turns round robin, from the query after the last one marked.
   logic       start;
   logic       start_batch;
   logic [2:0] start_query;
+  logic       take_mark;
+  logic       mark_turn;
+  logic [2:0] mark_last;
 
   always_comb begin
-    start_batch = batch_valid;
+    take_mark   = (mark_request != '0) && (!batch_valid || mark_turn);
+    start_batch = batch_valid && !take_mark;
     start_query = batch_query;
-    if (!batch_valid) begin
-      for (int index = 7; index >= 0; index--) begin
-        if (mark_request[index]) begin
-          start_query = 3'(index);
+    if (take_mark) begin
+      for (int offset = 8; offset >= 1; offset--) begin
+        if (mark_request[mark_last + 3'(offset)]) begin
+          start_query = mark_last + 3'(offset);
         end
       end
     end
     start       = (!busy || done) && !drain_read
-                  && ((batch_valid && (!busy || (batch_query != query))) || (!batch_valid && (mark_request != '0)));
+                  && (take_mark || (batch_valid && (!busy || (batch_query != query))));
     drain_grant = !busy && drain_read;
   end
 
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      mark_turn <= 1'b0;
+      mark_last <= 3'd7;
+    end else if (start) begin
+      mark_turn <= start_batch && (mark_request != '0);
+      if (!start_batch) begin
+        mark_last <= start_query;
+      end
+    end
+  end
+
   assign batch_take = start && start_batch;
 
   // Loop while output is short of 64 and either list has entries
diff -ruN a/rtl/slice/slice_result_drain.sv b/rtl/slice/slice_result_drain.sv
--- a/rtl/slice/slice_result_drain.sv
+++ b/rtl/slice/slice_result_drain.sv
@@ -43,17 +43,18 @@
   logic [62:0]  row_high;
   logic [2:0]   credits;
 
-  // Pick the lowest query that has ended
+  // Pick an ended query round robin, from the one after the last drained
   logic       pick_any;
   logic [2:0] pick;
+  logic [2:0] last_pick;
 
   always_comb begin
     pick_any = 1'b0;
     pick     = '0;
-    for (int index = 7; index >= 0; index--) begin
-      if (end_pending[index]) begin
+    for (int offset = 8; offset >= 1; offset--) begin
+      if (end_pending[last_pick + 3'(offset)]) begin
         pick_any = 1'b1;
-        pick     = 3'(index);
+        pick     = last_pick + 3'(offset);
       end
     end
   end
@@ -94,6 +95,7 @@
     if (!reset_n) begin
       active    <= 1'b0;
       sizing    <= 1'b0;
+      last_pick <= 3'd7;
       credits   <= 3'd4;
       row_valid <= 1'b0;
       read_wait <= 1'b0;
@@ -103,6 +105,7 @@
       sizing <= drain_start;
       if (drain_start) begin
         active    <= 1'b1;
+        last_pick <= pick;
         row_valid <= 1'b0;
         read_wait <= 1'b0;
       end
diff -ruN a/rtl/top/mz_cache_misses.sv b/rtl/top/mz_cache_misses.sv
--- a/rtl/top/mz_cache_misses.sv
+++ b/rtl/top/mz_cache_misses.sv
@@ -148,16 +148,21 @@
   logic       issue_load;
   logic       ar_load;
 
+  // Reads are issued round robin, from the entry after the last issued, so that a read can't wait behind new misses.
+  logic [3:0] last_issued;
+
   always_comb begin
-    logic held;
+    logic       held;
+    logic [3:0] read;
     pick_valid = 1'b0;
     pick_read  = '0;
-    for (int read = 15; read >= 0; read--) begin
+    for (int offset = 16; offset >= 1; offset--) begin
+      read = last_issued + 4'(offset);
       held = (stream_hold[0] && stream_index[6:0]  == node[read][6:0]) ||
              (stream_hold[1] && stream_index[13:7] == node[read][6:0]);
       if (state[read] == ISSUE && !held) begin
         pick_valid = 1'b1;
-        pick_read  = 4'(read);
+        pick_read  = read;
       end
     end
   end
@@ -169,9 +174,13 @@
     if (!rst_n) begin
       issue_valid <= 1'b0;
       issue_read  <= '0;
+      last_issued <= 4'd15;
     end else if (!issue_valid || ar_load) begin
       issue_valid <= pick_valid;
       issue_read  <= pick_read;
+      if (pick_valid) begin
+        last_issued <= pick_read;
+      end
     end
   end
 
