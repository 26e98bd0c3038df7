--- a/rtl/slice/slice_batch_packer.sv
+++ b/rtl/slice/slice_batch_packer.sv
@@ -82,8 +82,14 @@
   assign opened_valid = allocate;
   assign opened_query = push_query;
 
-  // Pick the oldest complete buffer of a query with a free batch slot
+  // Pick the oldest ready buffer
+  // A buffer is ready when it is complete, the oldest of its query, and its
+  // query has a batch slot free. The pick goes by age across queries, because
+  // a freed buffer is filled again at once and would otherwise keep passing a
+  // batch that waits in a higher one.
   logic [BUFFERS-1:0] behind;
+  logic [BUFFERS-1:0] ready;
+  logic [BUFFERS-1:0] passed;
   logic               start;
   logic [1:0]         start_index;
   logic [2:0]         start_owner;
@@ -100,11 +106,19 @@
         end
       end
     end
-    start       = 1'b0;
+    for (int index = 0; index < BUFFERS; index++) begin
+      ready[index] = used[index] && complete[index] && !behind[index] && (owner_flight[index] != 2'b11);
+    end
+    start       = |ready;
     start_index = '0;
-    for (int index = BUFFERS - 1; index >= 0; index--) begin
-      if (used[index] && complete[index] && !behind[index] && (owner_flight[index] != 2'b11)) begin
-        start       = 1'b1;
+    for (int index = 0; index < BUFFERS; index++) begin
+      passed[index] = 1'b0;
+      for (int other = 0; other < BUFFERS; other++) begin
+        if (ready[other] && older[other][index]) begin
+          passed[index] = 1'b1;
+        end
+      end
+      if (ready[index] && !passed[index]) begin
         start_index = 2'(index);
       end
     end
--- a/rtl/slice/slice_visited_filter.sv
+++ b/rtl/slice/slice_visited_filter.sv
@@ -115,6 +115,7 @@
   logic        head_conflict;
   logic        issue;
   logic        pipe_empty;
+  logic        line_turn;
 
   always_comb begin
     head_id       = head_beat[position[1:0]];
@@ -125,12 +126,23 @@
     head_ready    = held && head_loaded && !clearing;
     head_conflict = s2_valid && s2_write && (s2_bank == head_index[5]) && !head_pad;
     pipe_empty    = !s1_valid && !s2_valid;
-    clear_taken   = clear_valid && !clearing && pipe_empty && (position == '0) && packer_room;
+    clear_taken   = clear_valid && !clearing && pipe_empty && (position == '0) && packer_room && !line_turn;
     issue         = head_ready && packer_room && !head_conflict && !clear_taken;
   end
 
   assign release_line = issue && (position == 5'd31);
 
+  // Give a held line its turn once it has waited through one clear
+  // Clears of short queries can follow one another without a gap, so without
+  // the turn a line held at its first ID could wait for as long as they last.
+  always_ff @(posedge clk) begin
+    if (!reset_n || issue) begin
+      line_turn <= 1'b0;
+    end else if (held && clearing) begin
+      line_turn <= 1'b1;
+    end
+  end
+
   // Clear 32 rows in both banks, with the entry's tag already in its set
   always_ff @(posedge clk) begin
     if (!reset_n) begin
