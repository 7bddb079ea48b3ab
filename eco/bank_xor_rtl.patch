Change order: bank index k[8:5] ^ k[12:9] in the pick and the load path

diff -ruN a/rtl/bsf_pkg.sv b/rtl/bsf_pkg.sv
--- a/rtl/bsf_pkg.sv
+++ b/rtl/bsf_pkg.sv
@@ -22,8 +22,9 @@
   /* verilator lint_off UNUSEDSIGNAL */
   // The lookup and the load path both take the bank from bank_of. The two halves of a load
   // word must land in a bank pair that differs only in bank bit 0, which probe_load checks.
+  // Row bits 12:9 are folded into the bank, so that keys 512 apart no longer share one.
   function automatic bank_t bank_of(key_t key);
-    return key[8:5];
+    return key[8:5] ^ key[12:9];
   endfunction
 
   function automatic row_t row_of(key_t key);
