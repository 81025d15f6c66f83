diff --git a/rtl/sce_reorder_buffer.sv b/rtl/sce_reorder_buffer.sv
index 2985d5b..bc91a07 100644
--- a/rtl/sce_reorder_buffer.sv
+++ b/rtl/sce_reorder_buffer.sv
@@ -38,6 +38,12 @@ module sce_reorder_buffer
   logic [SLOT_BITS-1:0] port_slot;
   logic port_last;
   logic port_error;
+  logic port_other;
+  logic [1:0] unit_tag_high;
+  logic unit_continues;
+  logic port_end;
+  logic port_fault;
+  logic beat_final;
   logic port_take;
   logic port_frees;
   logic rret_transfer;
@@ -59,29 +65,33 @@ module sce_reorder_buffer
   assign rret_ready = ~hold;
   assign rret_transfer = rret_valid & ~hold & ~reset;
 
+  // the slot and the tag are those of the unit's first beat; a later beat is only compared with them
   always_ff @(posedge clk) begin
     port_valid <= rret_transfer;
     port_data <= rret_data;
-    port_slot <= rret_tag[SLOT_BITS-1:0];
     port_last <= rret_last;
     port_error <= rret_error;
+    if (!unit_continues) begin
+      port_slot <= rret_tag[SLOT_BITS-1:0];
+      unit_tag_high <= rret_tag[4:3];
+    end
+    port_other <= unit_continues & (rret_tag != {unit_tag_high, port_slot});
   end
 
-  // a map unit is classed at its first beat, from the flags as they stood before that edge, and keeps its class to the last
-  // beat. The unit whose last beat is in the port register has already given up its slot, so it is taken out of the lookup.
+  // a map unit ends at its last beat or at beat 129, whichever comes first
+  assign unit_continues = ~por & (port_valid ? ~port_end : unit_open);
+
+  // a map unit is classed at its first beat, from the flags as they stood before that edge, and keeps its class to its
+  // end. The unit whose end is in the port register has already given up its slot, so it is taken out of the lookup.
   assign tag_slot = rret_tag[SLOT_BITS-1:0];
   assign tag_in_range = rret_tag[3:0] < 4'(SLOTS);
-  assign tag_ending = port_valid & port_last & port_frees & (port_slot == tag_slot);
+  assign tag_ending = port_valid & port_end & port_frees & (port_slot == tag_slot);
   assign tag_read = tag_in_range & outstanding[tag_slot] & (read_generation[tag_slot] == rret_tag[4]) & ~tag_ending;
   assign tag_take = tag_read & ~stale[tag_slot];
 
-  // the unit and its class survive the core reset, which turns a unit being written into a stale return
+  // the unit, its class and its beat count survive the core reset, which turns a unit being written into a stale return
   always_ff @(posedge clk) begin
-    if (por) begin
-      unit_open <= 1'b0;
-    end else if (rret_transfer) begin
-      unit_open <= ~rret_last;
-    end
+    unit_open <= unit_continues;
   end
 
   always_ff @(posedge clk) begin
@@ -90,7 +100,7 @@ module sce_reorder_buffer
       port_frees <= 1'b0;
     end else if (reset) begin
       port_take <= 1'b0;
-    end else if (rret_transfer && !unit_open) begin
+    end else if (rret_transfer && !unit_continues) begin
       port_take <= tag_take;
       port_frees <= tag_read;
     end
@@ -98,19 +108,45 @@ module sce_reorder_buffer
 
   // position in the return
   logic [BEAT_BITS-1:0] beat_index;
+  logic [BEAT_BITS-1:0] beat_index_next;
   logic return_error;
 
+  always_comb begin
+    if (por) begin
+      beat_index_next = '0;
+    end else if (port_valid && port_end) begin
+      beat_index_next = '0;
+    end else if (port_valid) begin
+      beat_index_next = beat_index + 1'b1;
+    end else begin
+      beat_index_next = beat_index;
+    end
+  end
+
+  // The count never passes 129, so bits 7 and 0 alone mark beat 129. They are kept inverted in a register of their
+  // own, because the end of a unit feeds the same-edge term of the port lookup.
+  logic beat_final_n;
+
   always_ff @(posedge clk) begin
-    if (reset) begin
-      beat_index <= '0;
+    beat_index <= beat_index_next;
+    beat_final_n <= ~(beat_index_next[7] & beat_index_next[0]);
+  end
+
+  assign beat_final = ~beat_final_n;
+
+  // a malformed unit: a beat with another tag, an end before beat 129, or beat 129 without the last flag
+  assign port_end = port_last | beat_final;
+  assign port_fault = port_other | (port_last ^ beat_final);
+
+  // a core reset inside a unit makes it a stale return, which completes nothing, so the flag needs no core reset
+  always_ff @(posedge clk) begin
+    if (por) begin
       return_error <= 1'b0;
     end else if (port_valid) begin
-      if (port_last) begin
-        beat_index <= '0;
+      if (port_end) begin
         return_error <= 1'b0;
       end else begin
-        beat_index <= beat_index + 1'b1;
-        return_error <= return_error | port_error;
+        return_error <= return_error | port_error | port_fault;
       end
     end
   end
@@ -121,8 +157,8 @@ module sce_reorder_buffer
   logic return_complete;
   logic return_frees;
 
-  assign beat_accepted = port_valid & port_take;
-  assign return_end = port_valid & port_last;
+  assign beat_accepted = port_valid & port_take & ~port_other;
+  assign return_end = port_valid & port_end;
   assign return_complete = return_end & port_take;
   assign return_frees = return_end & port_frees;
 
@@ -179,14 +215,15 @@ module sce_reorder_buffer
     end
   end
 
-  // dropped returns: a unit that frees no slot is foreign, a protocol fault
+  // dropped returns: a unit that frees no slot is foreign, and a malformed unit shows at its faulty beat; both are
+  // protocol faults
   always_ff @(posedge clk) begin
     if (reset) begin
       return_dropped <= 1'b0;
       protocol_error <= 1'b0;
     end else begin
       return_dropped <= return_end & ~port_take;
-      protocol_error <= return_end & ~port_frees;
+      protocol_error <= (return_end & ~port_frees) | (port_valid & port_fault);
     end
   end
 
@@ -208,7 +245,7 @@ module sce_reorder_buffer
       for (int s = 0; s < SLOTS; s++) begin
         if (return_complete && port_slot == SLOT_BITS'(s)) begin
           complete[s] <= 1'b1;
-          slot_error[s] <= return_error | port_error;
+          slot_error[s] <= return_error | port_error | port_fault;
         end else if (start && head == SLOT_BITS'(s)) begin
           complete[s] <= 1'b0;
         end
@@ -475,8 +512,8 @@ module sce_reorder_buffer
   logic release_taken;
   logic [3:0] release_wait;
 
-  // the head slot's own return ends: the unit's class was taken at its first beat
-  assign head_return_end = rret_valid & rret_ready & rret_last & unit_open & port_take & (port_slot == head);
+  // the head slot's own return ends at its last beat: the unit's class was taken at its first beat
+  assign head_return_end = rret_valid & rret_ready & rret_last & unit_continues & port_take & (port_slot == head);
   assign readout_clear = ~readout_active & ~|token_pi & ~|token_line & queue_empty;
   assign release_taken = (release_valid & release_ready & release_first) | ~release_ready | hold;
 
@@ -496,7 +533,7 @@ module sce_reorder_buffer
   // invariants
   issue_to_free_slot: assert property (@(posedge clk) disable iff (reset) issue_valid |-> slot_free[issue_slot]);
   stale_is_outstanding: assert property (@(posedge clk) disable iff (reset) (stale & ~outstanding) == '0);
-  return_length: assert property (@(posedge clk) disable iff (reset) beat_accepted |-> (port_last == (beat_index == BEAT_BITS'(PI_BEATS_PER_UNIT + DATA_BEATS_PER_UNIT - 1))));
+  beat_bound: assert property (@(posedge clk) disable iff (reset) beat_index <= BEAT_BITS'(PI_BEATS_PER_UNIT + DATA_BEATS_PER_UNIT - 1));
   credit_code: assert property (@(posedge clk) disable iff (reset) (credit & ~{credit[QUEUE_BEATS-2:0], 1'b1}) == '0);
 
 endmodule
