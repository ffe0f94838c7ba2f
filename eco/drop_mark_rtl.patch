--- a/rtl/top/pep_event_queue.sv
+++ b/rtl/top/pep_event_queue.sv
@@ -65,6 +65,7 @@
     logic        drop;
     logic        read_allowed;
     logic [63:0] sram_read_data;
+    logic        drop_mark_q;
 
     assign queue_empty = head_q == tail_q;
     assign queue_full  = head_q == {~tail_q[8], tail_q[7:0]};
@@ -72,12 +73,23 @@
     assign drop        = merge_take && queue_full;
     assign read_now    = !write_now && !queue_empty && read_allowed;
 
+    // drop before: bit 7 of the next word written after a drop
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            drop_mark_q <= 1'b0;
+        end else if (drop) begin
+            drop_mark_q <= 1'b1;
+        end else if (write_now) begin
+            drop_mark_q <= 1'b0;
+        end
+    end
+
     pep_sram_1p_256x64 u_events (
         .clk       (clk),
         .enable    (write_now || read_now),
         .write     (write_now),
         .addr      (write_now ? tail_q[7:0] : head_q[7:0]),
-        .write_data(merge_q[merge_head_q]),
+        .write_data({merge_q[merge_head_q][63:8], drop_mark_q, merge_q[merge_head_q][6:0]}),
         .read_data (sram_read_data)
     );
 
