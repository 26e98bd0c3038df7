deliberate test bug: a write to MERGES also clears DISTANCES
--- a/build/eco/counter_clear/src/rtl/top/mz_regs.sv
+++ b/build/eco/counter_clear/src/rtl/top/mz_regs.sv
@@ -67,7 +67,7 @@
   logic clear_dropped;
   logic clear_axi_errors;
 
-  assign clear_distances  = access && access_write && (access_address == ADDRESS_DISTANCES);
+  assign clear_distances  = access && access_write && ((access_address == ADDRESS_DISTANCES) || (access_address == ADDRESS_MERGES));
   assign clear_merges     = access && access_write && (access_address == ADDRESS_MERGES);
   assign clear_hits       = access && access_write && (access_address == ADDRESS_HITS);
   assign clear_misses     = access && access_write && (access_address == ADDRESS_MISSES);
