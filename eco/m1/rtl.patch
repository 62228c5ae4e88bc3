--- a/rtl/peqt_tapstore.sv
+++ b/rtl/peqt_tapstore.sv
@@ -93,11 +93,17 @@
 
   // A new read waits for the last one to drain, because previous_data is
   // selected by the held slot. It also waits for a clear under way, so that
-  // it never returns a half-cleared slot.
+  // it never returns a half-cleared slot. clear_word is still 0 in the
+  // cycle of a clear's first grant, so the read waits while clear_grant is
+  // up as well (metal fix): it waits for the whole clear, at most 12 cycles,
+  // and reads 12 unit words if the clear was of its slot. The gate is on the
+  // acceptance and so on every load of it, never on previous_request, whose
+  // register holds itself through its own output.
   assign previous_accept = previous_request
                          & ~init_busy
                          & ~previous_active
                          & ~|previous_stage
+                         & ~clear_grant
                          & (clear_word == '0);
 
   always_ff @(posedge clk or negedge rst_n) begin
