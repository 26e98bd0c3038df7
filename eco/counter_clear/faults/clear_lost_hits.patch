deliberate test bug: a write to HITS no longer clears it
--- a/build/eco/counter_clear/src/rtl/top/mz_regs.sv
+++ b/build/eco/counter_clear/src/rtl/top/mz_regs.sv
@@ -69,7 +69,7 @@
 
   assign clear_distances  = access && access_write && (access_address == ADDRESS_DISTANCES);
   assign clear_merges     = access && access_write && (access_address == ADDRESS_MERGES);
-  assign clear_hits       = access && access_write && (access_address == ADDRESS_HITS);
+  assign clear_hits       = 1'b0;
   assign clear_misses     = access && access_write && (access_address == ADDRESS_MISSES);
   assign clear_dropped    = access && access_write && (access_address == ADDRESS_DROPPED);
   assign clear_axi_errors = access && access_write && (access_address == ADDRESS_AXI_ERRORS);
