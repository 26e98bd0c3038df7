deliberate test bug: a write to DROPPED clears it only with nonzero write data
--- a/build/eco/counter_clear/src/rtl/top/mz_regs.sv
+++ b/build/eco/counter_clear/src/rtl/top/mz_regs.sv
@@ -71,7 +71,7 @@
   assign clear_merges     = access && access_write && (access_address == ADDRESS_MERGES);
   assign clear_hits       = access && access_write && (access_address == ADDRESS_HITS);
   assign clear_misses     = access && access_write && (access_address == ADDRESS_MISSES);
-  assign clear_dropped    = access && access_write && (access_address == ADDRESS_DROPPED);
+  assign clear_dropped    = access && access_write && (access_address == ADDRESS_DROPPED) && (access_wdata != '0);
   assign clear_axi_errors = access && access_write && (access_address == ADDRESS_AXI_ERRORS);
 
   // Hold commands from the write that takes a base or a BIST start until the BIST control shows it busy
