diff --git a/rtl/common/clp_pkg.sv b/rtl/common/clp_pkg.sv
index 39a322b..ac8141e 100644
--- a/rtl/common/clp_pkg.sv
+++ b/rtl/common/clp_pkg.sv
@@ -43,6 +43,7 @@ package clp_pkg;
   localparam logic [3:0] CODE_B8D4 = 4'd4;
   localparam logic [3:0] CODE_B4D1 = 4'd5;
   localparam logic [3:0] CODE_B4D2 = 4'd6;
+  localparam logic [3:0] CODE_ZERO_BASE = 4'd7;
 
   // encoded sizes in bits, header included
   localparam logic [9:0] SIZE_ZERO = 10'd4;
@@ -52,6 +53,7 @@ package clp_pkg;
   localparam logic [9:0] SIZE_B8D4 = 10'd324;
   localparam logic [9:0] SIZE_B4D1 = 10'd164;
   localparam logic [9:0] SIZE_B4D2 = 10'd292;
+  localparam logic [9:0] SIZE_ZERO_BASE = 10'd140;
   localparam logic [9:0] SIZE_RAW = 10'd512;
 
   // configuration registers (hw_addr[7:0] of a configuration op)
diff --git a/rtl/lane/clp_lane_compress.sv b/rtl/lane/clp_lane_compress.sv
index d7c1c35..984fe82 100644
--- a/rtl/lane/clp_lane_compress.sv
+++ b/rtl/lane/clp_lane_compress.sv
@@ -25,7 +25,7 @@ module clp_lane_compress
 );
 
   localparam int BEAT_INDEX_BITS = $clog2(BEATS_PER_LINE);
-  localparam int FITS = 7;
+  localparam int FITS = 8;
 
   // fit flag order
   localparam int FIT_ZERO = 0;
@@ -35,6 +35,7 @@ module clp_lane_compress
   localparam int FIT_B8D4 = 4;
   localparam int FIT_B4D1 = 5;
   localparam int FIT_B4D2 = 6;
+  localparam int FIT_ZERO_BASE = 7;
 
   logic accept;
   logic consume;
@@ -65,6 +66,8 @@ module clp_lane_compress
 
   logic [63:0] base;
   logic [FITS-1:0] word_fit [WORDS_PER_CYCLE];
+  logic [WORDS_PER_CYCLE-1:0] beat_zero_base;
+  logic [7:0] zero_base;
   logic [32*WORDS_PER_CYCLE-1:0] beat_delta_even;
   logic [16*WORDS_PER_CYCLE-1:0] beat_delta_odd;
   logic [255:0] delta_even;
@@ -171,16 +174,19 @@ module clp_lane_compress
     logic [LINK_BITS-1:0] slot;
     logic [32*WORDS_PER_CYCLE-1:0] slot_delta_even;
     logic [16*WORDS_PER_CYCLE-1:0] slot_delta_odd;
+    logic [WORDS_PER_CYCLE-1:0] slot_zero_base;
 
     always_ff @(posedge slot_clk[j]) begin
       slot <= head_data;
       slot_delta_even <= beat_delta_even;
       slot_delta_odd <= beat_delta_odd;
+      slot_zero_base <= beat_zero_base;
     end
 
     assign line[j*LINK_BITS +: LINK_BITS] = slot;
     assign delta_even[j*32*WORDS_PER_CYCLE +: 32*WORDS_PER_CYCLE] = slot_delta_even;
     assign delta_odd[j*16*WORDS_PER_CYCLE +: 16*WORDS_PER_CYCLE] = slot_delta_odd;
+    assign zero_base[j*WORDS_PER_CYCLE +: WORDS_PER_CYCLE] = slot_zero_base;
   end
 
   // analysis, W words a beat against word 0
@@ -197,6 +203,8 @@ module clp_lane_compress
       .fit_b8d4(word_fit[i][FIT_B8D4]),
       .fit_b4d1(word_fit[i][FIT_B4D1]),
       .fit_b4d2(word_fit[i][FIT_B4D2]),
+      .fit_zero_base(word_fit[i][FIT_ZERO_BASE]),
+      .zero_base(beat_zero_base[i]),
       .delta_even(beat_delta_even[32*i +: 32]),
       .delta_odd(beat_delta_odd[16*i +: 16])
     );
@@ -225,6 +233,8 @@ module clp_lane_compress
     .fit_b8d4(line_fit[FIT_B8D4]),
     .fit_b4d1(line_fit[FIT_B4D1]),
     .fit_b4d2(line_fit[FIT_B4D2]),
+    .fit_zero_base(line_fit[FIT_ZERO_BASE]),
+    .zero_base(zero_base),
     .stream(stream),
     .size(stream_size)
   );
diff --git a/rtl/lane/clp_lane_compress_encode.sv b/rtl/lane/clp_lane_compress_encode.sv
index 3ee7627..c00c91a 100644
--- a/rtl/lane/clp_lane_compress_encode.sv
+++ b/rtl/lane/clp_lane_compress_encode.sv
@@ -11,6 +11,8 @@ module clp_lane_compress_encode
   input  logic fit_b8d4,
   input  logic fit_b4d1,
   input  logic fit_b4d2,
+  input  logic fit_zero_base,
+  input  logic [7:0] zero_base,
   output logic [LINE_BITS-1:0] stream,
   output logic [SIZE_BITS-1:0] size
 );
@@ -18,6 +20,7 @@ module clp_lane_compress_encode
   logic use_zero;
   logic use_repeat;
   logic use_b8d1;
+  logic use_zero_base;
   logic use_b4d1;
   logic use_b8d2;
   logic use_b4d2;
@@ -26,6 +29,7 @@ module clp_lane_compress_encode
 
   logic [LINE_BITS-1:0] field_repeat;
   logic [LINE_BITS-1:0] field_b8d1;
+  logic [LINE_BITS-1:0] field_zero_base;
   logic [LINE_BITS-1:0] field_b8d2;
   logic [LINE_BITS-1:0] field_b8d4;
   logic [LINE_BITS-1:0] field_b4d1;
@@ -35,11 +39,12 @@ module clp_lane_compress_encode
   assign use_zero = fit_zero;
   assign use_repeat = fit_repeat & ~fit_zero;
   assign use_b8d1 = fit_b8d1 & ~fit_repeat & ~fit_zero;
-  assign use_b4d1 = fit_b4d1 & ~fit_b8d1 & ~fit_repeat & ~fit_zero;
-  assign use_b8d2 = fit_b8d2 & ~fit_b4d1 & ~fit_b8d1 & ~fit_repeat & ~fit_zero;
-  assign use_b4d2 = fit_b4d2 & ~fit_b8d2 & ~fit_b4d1 & ~fit_b8d1 & ~fit_repeat & ~fit_zero;
-  assign use_b8d4 = fit_b8d4 & ~fit_b4d2 & ~fit_b8d2 & ~fit_b4d1 & ~fit_b8d1 & ~fit_repeat & ~fit_zero;
-  assign use_raw = ~fit_b8d4 & ~fit_b4d2 & ~fit_b8d2 & ~fit_b4d1 & ~fit_b8d1 & ~fit_repeat & ~fit_zero;
+  assign use_zero_base = fit_zero_base & ~fit_b8d1 & ~fit_repeat & ~fit_zero;
+  assign use_b4d1 = fit_b4d1 & ~fit_zero_base & ~fit_b8d1 & ~fit_repeat & ~fit_zero;
+  assign use_b8d2 = fit_b8d2 & ~fit_b4d1 & ~fit_zero_base & ~fit_b8d1 & ~fit_repeat & ~fit_zero;
+  assign use_b4d2 = fit_b4d2 & ~fit_b8d2 & ~fit_b4d1 & ~fit_zero_base & ~fit_b8d1 & ~fit_repeat & ~fit_zero;
+  assign use_b8d4 = fit_b8d4 & ~fit_b4d2 & ~fit_b8d2 & ~fit_b4d1 & ~fit_zero_base & ~fit_b8d1 & ~fit_repeat & ~fit_zero;
+  assign use_raw = ~fit_b8d4 & ~fit_b4d2 & ~fit_b8d2 & ~fit_b4d1 & ~fit_zero_base & ~fit_b8d1 & ~fit_repeat & ~fit_zero;
 
   always_comb begin
     size = SIZE_RAW;
@@ -49,6 +54,8 @@ module clp_lane_compress_encode
       size = SIZE_REPEAT;
     else if (use_b8d1)
       size = SIZE_B8D1;
+    else if (use_zero_base)
+      size = SIZE_ZERO_BASE;
     else if (use_b4d1)
       size = SIZE_B4D1;
     else if (use_b8d2)
@@ -65,10 +72,15 @@ module clp_lane_compress_encode
     field_repeat[3:0] = CODE_REPEAT;
     field_repeat[67:4] = line[63:0];
 
+    // codes 2 and 7, deltas
     field_b8d1 = '0;
-    field_b8d1[3:0] = CODE_B8D1;
+    field_b8d1[3:0] = use_zero_base ? CODE_ZERO_BASE : CODE_B8D1;
     field_b8d1[67:4] = line[63:0];
 
+    // code 7, words against a zero base
+    field_zero_base = '0;
+    field_zero_base[139:132] = {zero_base[7:1], 1'b0};
+
     field_b8d2 = '0;
     field_b8d2[3:0] = CODE_B8D2;
     field_b8d2[67:4] = line[63:0];
@@ -87,7 +99,8 @@ module clp_lane_compress_encode
 
     // word 0 is the base, so its even delta is zero
     for (int i = 1; i < 8; i++) begin
-      field_b8d1[68+8*i +: 8] = delta_even[32*i +: 8];
+      field_b8d1[68+8*i +: 8] = zero_base[i] ? 8'd0 : delta_even[32*i +: 8];
+      field_zero_base[68+8*i +: 8] = zero_base[i] ? line[64*i +: 8] : 8'd0;
       field_b8d2[68+16*i +: 16] = delta_even[32*i +: 16];
       field_b8d4[68+32*i +: 32] = delta_even[32*i +: 32];
       field_b4d1[36+16*i +: 8] = delta_even[32*i +: 8];
@@ -103,7 +116,8 @@ module clp_lane_compress_encode
   // the zero line is all zero, header included
   assign stream = ({LINE_BITS{use_raw}} & line)
                 | ({LINE_BITS{use_repeat}} & field_repeat)
-                | ({LINE_BITS{use_b8d1}} & field_b8d1)
+                | ({LINE_BITS{use_b8d1 | use_zero_base}} & field_b8d1)
+                | ({LINE_BITS{use_zero_base}} & field_zero_base)
                 | ({LINE_BITS{use_b4d1}} & field_b4d1)
                 | ({LINE_BITS{use_b8d2}} & field_b8d2)
                 | ({LINE_BITS{use_b4d2}} & field_b4d2)
diff --git a/rtl/lane/clp_lane_compress_fit.sv b/rtl/lane/clp_lane_compress_fit.sv
index 5df2ef0..b5cfaf4 100644
--- a/rtl/lane/clp_lane_compress_fit.sv
+++ b/rtl/lane/clp_lane_compress_fit.sv
@@ -8,6 +8,8 @@ module clp_lane_compress_fit (
   output logic fit_b8d4,
   output logic fit_b4d1,
   output logic fit_b4d2,
+  output logic fit_zero_base,
+  output logic zero_base,
   output logic [31:0] delta_even,
   output logic [15:0] delta_odd
 );
@@ -24,6 +26,7 @@ module clp_lane_compress_fit (
   logic high_down;
   logic high_zero;
   logic high_ones;
+  logic narrow;
 
   // low half of the 64-bit delta, also the delta of the even 32-bit word
   assign low = {1'b0, word[31:0]} - {1'b0, base[31:0]};
@@ -64,4 +67,9 @@ module clp_lane_compress_fit (
   assign fit_b4d1 = (&low[31:7] | ~|low[31:7]) & (&high[31:7] | ~|high[31:7]);
   assign fit_b4d2 = (&low[31:15] | ~|low[31:15]) & (&high[31:15] | ~|high[31:15]);
 
+  // zero base by word
+  assign narrow = &word[63:7] | ~|word[63:7];
+  assign fit_zero_base = fit_b8d1 | narrow;
+  assign zero_base = ~fit_b8d1 & narrow;
+
 endmodule
diff --git a/rtl/lane/clp_lane_expand.sv b/rtl/lane/clp_lane_expand.sv
index 82e760b..1f10278 100644
--- a/rtl/lane/clp_lane_expand.sv
+++ b/rtl/lane/clp_lane_expand.sv
@@ -21,7 +21,7 @@ module clp_lane_expand
   output logic [1:0] lr_status
 );
 
-  localparam int MODES = 7;
+  localparam int MODES = 8;
 
   // expansion modes, none set for a line of zeros
   localparam int MODE_RAW = 0;
@@ -31,6 +31,7 @@ module clp_lane_expand
   localparam int MODE_B8D4 = 4;
   localparam int MODE_B4D1 = 5;
   localparam int MODE_B4D2 = 6;
+  localparam int MODE_ZERO_BASE = 7;
 
   logic accept;
   logic push;
@@ -61,6 +62,7 @@ module clp_lane_expand
   logic [7:0] delta_b4d1_high [WORDS_PER_CYCLE];
   logic [15:0] delta_b4d2_low [WORDS_PER_CYCLE];
   logic [15:0] delta_b4d2_high [WORDS_PER_CYCLE];
+  logic [WORDS_PER_CYCLE-1:0] zero_base;
   logic [LINK_BITS-1:0] expanded;
 
   logic head_valid;
@@ -83,17 +85,18 @@ module clp_lane_expand
     in_mode = '0;
     in_mode[MODE_RAW] = in_data_kind & in_raw;
     in_mode[MODE_REPEAT] = in_data_kind & ~in_raw & (in_code == CODE_REPEAT);
-    in_mode[MODE_B8D1] = in_data_kind & ~in_raw & (in_code == CODE_B8D1);
+    in_mode[MODE_B8D1] = in_data_kind & ~in_raw & (in_code == CODE_B8D1 || in_code == CODE_ZERO_BASE);
     in_mode[MODE_B8D2] = in_data_kind & ~in_raw & (in_code == CODE_B8D2);
     in_mode[MODE_B8D4] = in_data_kind & ~in_raw & (in_code == CODE_B8D4);
     in_mode[MODE_B4D1] = in_data_kind & ~in_raw & (in_code == CODE_B4D1);
     in_mode[MODE_B4D2] = in_data_kind & ~in_raw & (in_code == CODE_B4D2);
+    in_mode[MODE_ZERO_BASE] = in_data_kind & ~in_raw & (in_code == CODE_ZERO_BASE);
   end
 
   // kinds other than data and zero are returned as no data with the given status
   always_comb begin
     if (in_data_kind)
-      in_line_status = (~in_raw & (in_code > CODE_B4D2)) ? ST_DATA_ERROR : ST_OK;
+      in_line_status = (~in_raw & (in_code > CODE_ZERO_BASE)) ? ST_DATA_ERROR : ST_OK;
     else if (in_kind == MAP_ZERO)
       in_line_status = ST_OK;
     else
@@ -144,6 +147,7 @@ module clp_lane_expand
 
   // fields of the words in this beat
   always_comb begin
+    zero_base = '0;
     for (int i = 0; i < WORDS_PER_CYCLE; i++) begin
       raw_word[i] = '0;
       delta_b8d1[i] = '0;
@@ -163,6 +167,7 @@ module clp_lane_expand
           delta_b4d1_high[i] = delta_b4d1_high[i] | line_stream[44+16*(j*WORDS_PER_CYCLE+i) +: 8];
           delta_b4d2_low[i] = delta_b4d2_low[i] | line_stream[36+32*(j*WORDS_PER_CYCLE+i) +: 16];
           delta_b4d2_high[i] = delta_b4d2_high[i] | line_stream[52+32*(j*WORDS_PER_CYCLE+i) +: 16];
+          zero_base[i] = zero_base[i] | line_stream[132+j*WORDS_PER_CYCLE+i];
         end
       end
     end
@@ -177,6 +182,7 @@ module clp_lane_expand
       .use_b8d4(line_mode[MODE_B8D4]),
       .use_b4d1(line_mode[MODE_B4D1]),
       .use_b4d2(line_mode[MODE_B4D2]),
+      .zero_base(line_mode[MODE_ZERO_BASE] & zero_base[i]),
       .raw_word(raw_word[i]),
       .base_wide(line_stream[67:4]),
       .base_narrow(line_stream[35:4]),
diff --git a/rtl/lane/clp_lane_expand_word.sv b/rtl/lane/clp_lane_expand_word.sv
index 6daee22..24dcef2 100644
--- a/rtl/lane/clp_lane_expand_word.sv
+++ b/rtl/lane/clp_lane_expand_word.sv
@@ -6,6 +6,7 @@ module clp_lane_expand_word (
   input  logic use_b8d4,
   input  logic use_b4d1,
   input  logic use_b4d2,
+  input  logic zero_base,
   input  logic [63:0] raw_word,
   input  logic [63:0] base_wide,
   input  logic [31:0] base_narrow,
@@ -28,7 +29,7 @@ module clp_lane_expand_word (
 
   // operands
   assign augend = ({64{use_raw}} & raw_word)
-                | ({64{use_repeat | use_b8d1 | use_b8d2 | use_b8d4}} & base_wide)
+                | ({64{(use_repeat | use_b8d1 | use_b8d2 | use_b8d4) & ~zero_base}} & base_wide)
                 | ({64{narrow}} & {base_narrow, base_narrow});
 
   assign addend = ({64{use_b8d1}} & {{56{delta_b8d1[7]}}, delta_b8d1})
