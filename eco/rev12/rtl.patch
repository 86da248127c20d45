--- a/rtl/me_intake.sv
+++ b/rtl/me_intake.sv
@@ -1,12 +1,15 @@
 // Luma intake: both input streams, field start and the strip loads.
 //
-// A field starts when both streams offer a first word and the strips are free.
-// The current strip then loads block rows ahead of the search, two at most,
-// and the reference strip loads the lines of the next window once the search
-// has finished the row before it. Edge lines are written again into the slots
-// of the lines outside the picture. Each accepted word waits in a hold
-// register while its copies are written, with ready low, and the reference
-// lines below the picture for the last row are read back from line 269.
+// While the block waits for a field, both ready outputs come from registers.
+// A word with first low is dropped in the cycle after it was offered, and once
+// both streams offer a first word, both readys rise together in the next cycle
+// and the field starts with both words. The current strip then loads block
+// rows ahead of the search, two at most, and the reference strip loads the
+// lines of the next window once the search has finished the row before it.
+// Edge lines are written again into the slots of the lines outside the
+// picture. Each accepted word waits in a hold register while its copies are
+// written, with ready low, and the reference lines below the picture for the
+// last row are read back from line 269.
 module me_intake (
   input  logic        clk,
   input  logic        rst,
@@ -137,8 +140,17 @@
   logic [1:0]  cp_mod_q;
   logic [1:0]  cp_step_q;
 
+  // waiting flags
+  logic        cur_skip_q;
+  logic        cur_head_q;
+  logic        ref_skip_q;
+  logic        ref_head_q;
+
   // field start and handshakes
-  assign field_start = !rst && !in_field_q && cur_valid && cur_first && ref_valid && ref_first;
+  // Both readys come from registers in every state, so no input reaches them
+  // within a cycle. A field starts one cycle after both first words were
+  // seen, when both readys are high and both words are taken together.
+  assign field_start = !rst && !in_field_q && cur_head_q && ref_head_q && cur_valid && ref_valid;
   assign cur_busy    = ch_valid_q && !ch_last_step;
   assign ref_busy    = rh_valid_q && !rh_last_step;
 
@@ -150,8 +162,24 @@
       cur_ready = cur_permit_q && !cur_busy;
       ref_ready = ref_permit_q && !ref_busy;
     end else begin
-      cur_ready = !cur_first || (ref_valid && ref_first);
-      ref_ready = !ref_first || (cur_valid && cur_first);
+      cur_ready = cur_skip_q || (cur_head_q && ref_head_q);
+      ref_ready = ref_skip_q || (cur_head_q && ref_head_q);
+    end
+  end
+
+  // A word with first low that was not taken is still held by its source,
+  // which must keep it until taken, so it is dropped in the next cycle.
+  always_ff @(posedge clk) begin
+    if (rst || in_field_q) begin
+      cur_skip_q <= 1'b0;
+      cur_head_q <= 1'b0;
+      ref_skip_q <= 1'b0;
+      ref_head_q <= 1'b0;
+    end else begin
+      cur_skip_q <= cur_valid && !cur_first && !cur_ready;
+      cur_head_q <= cur_valid && cur_first;
+      ref_skip_q <= ref_valid && !ref_first && !ref_ready;
+      ref_head_q <= ref_valid && ref_first;
     end
   end
 
@@ -160,7 +188,7 @@
 
   // rows searched
   // Counters return to zero when a field ends, so that a field start is an
-  // ordinary transfer of word 0 and the late first inputs only enable.
+  // ordinary transfer of word 0 and the late valid inputs only enable.
   assign rows_done_seen = rows_done_q + 6'(row_done);
   assign field_end      = in_field_q && (rows_done_q == LAST_ROW + 6'd1);
 
--- a/rtl/me_tap.sv
+++ b/rtl/me_tap.sv
@@ -43,8 +43,8 @@
   localparam logic [3:0] BIST_RUN = 4'b0100;
   localparam logic [3:0] BIST_STATUS = 4'b0101;
 
-  // Version 2 (revision 1.1), part number 0x4D45, manufacturer code 0
-  localparam logic [31:0] IDCODE_VALUE = 32'h24D4_5001;
+  // Version 3 (revision 1.2), part number 0x4D45, manufacturer code 0
+  localparam logic [31:0] IDCODE_VALUE = 32'h34D4_5001;
 
   tap_state_t  state_q;
   tap_state_t  state_next;
