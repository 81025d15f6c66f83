diff --git a/rtl/sce_reorder_buffer.sv b/rtl/sce_reorder_buffer.sv
--- a/rtl/sce_reorder_buffer.sv
+++ b/rtl/sce_reorder_buffer.sv
@@ -150,13 +150,15 @@ module sce_reorder_buffer
   end
 
   // dropped returns
+  // A dropped return is a protocol fault unless a core reset has left its slot stale. A stale slot is always
+  // outstanding, so a return to a slot with no read outstanding is a fault too.
   always_ff @(posedge clk) begin
     if (reset) begin
       return_dropped <= 1'b0;
       protocol_error <= 1'b0;
     end else begin
       return_dropped <= return_discarded;
-      protocol_error <= return_discarded & ~port_outstanding;
+      protocol_error <= return_discarded & ~port_stale;
     end
   end
 
