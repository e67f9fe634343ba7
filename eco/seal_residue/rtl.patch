diff --git a/rtl/lane/clp_lane.sv b/rtl/lane/clp_lane.sv
index 420b485..78110ab 100644
--- a/rtl/lane/clp_lane.sv
+++ b/rtl/lane/clp_lane.sv
@@ -182,6 +182,7 @@ module clp_lane
     .page_take(page_take),
     .page_wait(page_wait),
     .page_poison_take(page_poison_take),
+    .seal_residue(cfg_seal_residue),
     .flush_req(flush_req),
     .flush_ack(flush_ack),
     .line_placed(line_placed),
diff --git a/rtl/lane/clp_lane_pack.sv b/rtl/lane/clp_lane_pack.sv
index 5653b5a..95e667e 100644
--- a/rtl/lane/clp_lane_pack.sv
+++ b/rtl/lane/clp_lane_pack.sv
@@ -23,6 +23,9 @@ module clp_lane_pack
   output logic page_wait,
   output logic page_poison_take,
 
+  // seal residue in bytes
+  input  logic [5:0] seal_residue,
+
   // flush
   input  logic flush_req,
   output logic flush_ack,
@@ -165,9 +168,12 @@ module clp_lane_pack
 
   // fill pointer and seal
   logic [15:0] fill_q;
+  logic [5:0] seal_residue_q;
   logic page_open_q;
   logic [PAGE_BITS-1:0] page_q;
   logic [16:0] seal_sum;
+  logic [15:0] seal_residue_operand;
+  logic [16:0] seal_residue_sum;
   logic seal;
   logic new_page;
   logic [15:0] fill_next_raw;
@@ -182,7 +188,9 @@ module clp_lane_pack
   logic seal_only;
 
   assign seal_sum = {1'b0, fill_q} + {1'b0, seal_operand_q};
-  assign seal = seal_sum[16];
+  assign seal_residue_operand = 16'(PAGE_SIZE_BITS - 1) + {7'd0, seal_residue_q, 3'd0};
+  assign seal_residue_sum = {1'b0, fill_q} + {1'b0, seal_residue_operand};
+  assign seal = seal_sum[16] || seal_residue_sum[16];
   assign new_page = seal || !page_open_q;
 
   assign fill_next_raw = {fill_q[15:8] + ((|fill_q[7:0]) ? 8'd3 : 8'd2), 8'd0};
@@ -211,11 +219,14 @@ module clp_lane_pack
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       fill_q <= 16'd0;
+      seal_residue_q <= 6'd0;
       page_open_q <= 1'b0;
       line_busy_q <= 1'b0;
     end else begin
-      if (first_go)
+      if (first_go) begin
         fill_q <= fill_next;
+        seal_residue_q <= seal_residue;
+      end
       if (flush_go)
         page_open_q <= 1'b0;
       else if (first_go)
