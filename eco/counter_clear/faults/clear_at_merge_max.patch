deliberate test bug: a write to MERGE_MAX also clears AXI_ERRORS
--- a/build/eco/counter_clear/src/rtl/top/mz_regs.sv
+++ b/build/eco/counter_clear/src/rtl/top/mz_regs.sv
@@ -72,7 +72,7 @@
   assign clear_hits       = access && access_write && (access_address == ADDRESS_HITS);
   assign clear_misses     = access && access_write && (access_address == ADDRESS_MISSES);
   assign clear_dropped    = access && access_write && (access_address == ADDRESS_DROPPED);
-  assign clear_axi_errors = access && access_write && (access_address == ADDRESS_AXI_ERRORS);
+  assign clear_axi_errors = access && access_write && (access_address >= ADDRESS_AXI_ERRORS);
 
   // Hold commands from the write that takes a base or a BIST start until the BIST control shows it busy
   assign hold_request = base_taken || bist_taken || clear_request || bist_request;
