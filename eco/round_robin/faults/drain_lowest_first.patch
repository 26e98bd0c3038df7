deliberate test bug: the result drain starts again from slot 0 after every result, so the lowest ended query always goes first
--- a/build/round_robin/src/rtl/slice/slice_result_drain.sv
+++ b/build/round_robin/src/rtl/slice/slice_result_drain.sv
@@ -105,7 +105,7 @@
       sizing <= drain_start;
       if (drain_start) begin
         active    <= 1'b1;
-        last_pick <= pick;
+        last_pick <= 3'd7;
         row_valid <= 1'b0;
         read_wait <= 1'b0;
       end
