deliberate test bug: the batch packer sends the lowest-numbered ready buffer first, so a batch in a higher buffer waits while lower buffers refill
--- a/build/oldest_batch/src/rtl/slice/slice_batch_packer.sv
+++ b/build/oldest_batch/src/rtl/slice/slice_batch_packer.sv
@@ -114,7 +114,7 @@
     for (int index = 0; index < BUFFERS; index++) begin
       passed[index] = 1'b0;
       for (int other = 0; other < BUFFERS; other++) begin
-        if (ready[other] && older[other][index]) begin
+        if (ready[other] && (other < index)) begin
           passed[index] = 1'b1;
         end
       end
