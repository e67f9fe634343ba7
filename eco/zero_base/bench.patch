diff --git a/designs/clp_lane.json b/designs/clp_lane.json
index e1d7848..d01b0fa 100644
--- a/designs/clp_lane.json
+++ b/designs/clp_lane.json
@@ -61,7 +61,7 @@
       "+test=reset_alone +seed=6",
       "+test=reset_min +seed=7 +verilator+rand+reset+2",
       "+test=directed +seed=8",
-      "+test=corners,seal_residue +seed=9"
+      "+test=corners,seal_residue,zero_base +seed=9"
     ],
     "instance": "dut.u_lane0"
   },
diff --git a/designs/clp_remap.json b/designs/clp_remap.json
index 6277985..4627f7c 100644
--- a/designs/clp_remap.json
+++ b/designs/clp_remap.json
@@ -61,7 +61,7 @@
       "+test=reset_alone +seed=6",
       "+test=reset_min +seed=7 +verilator+rand+reset+2",
       "+test=directed +seed=8",
-      "+test=corners,seal_residue +seed=9"
+      "+test=corners,seal_residue,zero_base +seed=9"
     ],
     "instance": "dut.u_remap"
   },
diff --git a/designs/clp_top.json b/designs/clp_top.json
index 348b00d..da920a6 100644
--- a/designs/clp_top.json
+++ b/designs/clp_top.json
@@ -56,7 +56,7 @@
       "+test=reset_alone +seed=6",
       "+test=reset_min +seed=7 +verilator+rand+reset+2",
       "+test=directed +seed=8",
-      "+test=corners,seal_residue +seed=9"
+      "+test=corners,seal_residue,zero_base +seed=9"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/clp_ref_pkg.sv b/model/clp_ref_pkg.sv
index 167fac4..bef7777 100644
--- a/model/clp_ref_pkg.sv
+++ b/model/clp_ref_pkg.sv
@@ -8,6 +8,10 @@ package clp_ref_pkg;
   // raw lines carry no header, so they get a code outside the 4-bit range
   localparam int CODE_RAW = 16;
 
+  // 64-bit base, eight 8-bit fields, each word against the base or against zero as its mask bit says
+  localparam int ZERO_BASE_CODE = 7;
+  localparam int ZERO_BASE_SIZE = 140;
+
   localparam int FREE_LIST_PAGES = 64;
 
   typedef struct packed {
@@ -59,6 +63,7 @@ package clp_ref_pkg;
       4: return SIZE_B8D4;
       5: return SIZE_B4D1;
       6: return SIZE_B4D2;
+      ZERO_BASE_CODE: return ZERO_BASE_SIZE;
       default: return SIZE_RAW;
     endcase
   endfunction
@@ -72,6 +77,7 @@ package clp_ref_pkg;
       4: return "b8d4";
       5: return "b4d1";
       6: return "b4d2";
+      ZERO_BASE_CODE: return "zero_base";
       default: return "raw";
     endcase
   endfunction
@@ -132,7 +138,36 @@ package clp_ref_pkg;
     return stream;
   endfunction
 
-  function automatic encoding_t compress(line_t line, bit enable);
+  // every word within an 8-bit delta of word 0, or itself an 8-bit signed value
+  function automatic bit fits_zero_base(line_t line);
+    for (int i = 1; i < 8; i++)
+      if (!fits64(line[64*i +: 64] - line[63:0], 8) && !fits64(line[64*i +: 64], 8))
+        return 0;
+    return 1;
+  endfunction
+
+  // a word is stored against zero only when its delta does not fit
+  function automatic logic [7:0] zero_base_mask(line_t line);
+    logic [7:0] mask;
+    mask = '0;
+    for (int i = 1; i < 8; i++)
+      mask[i] = !fits64(line[64*i +: 64] - line[63:0], 8);
+    return mask;
+  endfunction
+
+  function automatic line_t pack_zero_base(line_t line);
+    line_t stream;
+    logic [7:0] mask;
+    mask = zero_base_mask(line);
+    stream = pack_wide(line, ZERO_BASE_CODE, 8);
+    for (int i = 1; i < 8; i++)
+      if (mask[i])
+        stream = put_bits(stream, 68 + 8 * i, line[64*i +: 64], 8);
+    return put_bits(stream, 132, 64'(mask), 8);
+  endfunction
+
+  // revision A's encoder has no zero base
+  function automatic encoding_t compress(line_t line, bit enable, bit zero_base = 1);
     encoding_t result;
     bit repeated;
     result.code = 5'(CODE_RAW);
@@ -156,6 +191,9 @@ package clp_ref_pkg;
     end else if (fits_wide(line, 8)) begin
       result.code = 5'(CODE_B8D1);
       result.stream = pack_wide(line, CODE_B8D1, 8);
+    end else if (zero_base && fits_zero_base(line)) begin
+      result.code = 5'(ZERO_BASE_CODE);
+      result.stream = pack_zero_base(line);
     end else if (fits_narrow(line, 8)) begin
       result.code = 5'(CODE_B4D1);
       result.stream = pack_narrow(line, CODE_B4D1, 8);
@@ -177,6 +215,7 @@ package clp_ref_pkg;
   function automatic bit expand(line_t stream, int size, output line_t line);
     int code;
     logic [63:0] base;
+    logic [7:0] mask;
     line = '0;
     if (size == SIZE_RAW) begin
       line = stream;
@@ -202,6 +241,12 @@ package clp_ref_pkg;
           line[32*j +: 32] = 32'(base + sign_extend(get_bits(stream, 36 + j * width, width), width));
         end
       end
+      ZERO_BASE_CODE: begin
+        base = get_bits(stream, 4, 64);
+        mask = 8'(get_bits(stream, 132, 8));
+        for (int i = 0; i < 8; i++)
+          line[64*i +: 64] = (mask[i] ? 64'd0 : base) + sign_extend(get_bits(stream, 68 + 8 * i, 8), 8);
+      end
       default: return 0;
     endcase
     return 1;
@@ -493,6 +538,11 @@ package clp_ref_pkg;
             for (int j = 1; j < 16; j++)
               line[32*j +: 32] = narrow_base + 32'(random_delta(width, 1));
           end
+          ZERO_BASE_CODE: begin
+            line[63:0] = base;
+            for (int i = 1; i < 8; i++)
+              line[64*i +: 64] = chance(50) ? random_delta(8, 0) : base + random_delta(8, 1);
+          end
           default: line = random_line();
         endcase
         encoding = compress(line, 1);
@@ -546,6 +596,19 @@ package clp_ref_pkg;
           if (variant == 3)
             line[32*pick +: 32] = base[31:0] + 32'(limit - 1);
         end
+        ZERO_BASE_CODE: begin
+          line[63:0] = base;
+          for (int i = 1; i < 8; i++)
+            line[64*i +: 64] = (variant >= 4) ? random_delta(8, 0) : base + random_delta(8, 0);
+          pick = 1 + below(7);
+          case (variant)
+            0: line[64*pick +: 64] = 64'd127;
+            1: line[64*pick +: 64] = -64'd128;
+            2: line[64*pick +: 64] = 64'd128;
+            3: line[64*pick +: 64] = -64'd129;
+            default: line[64*pick +: 64] = base + ((variant == 4) ? 64'd127 : -64'd128);
+          endcase
+        end
         default: line = line_of_code(code);
       endcase
       return line;
@@ -938,7 +1001,7 @@ package clp_ref_pkg;
       clp_ref_line line;
       logic [32:0] key;
       int position;
-      if (!current.exists(addr) || unknown.exists(addr))
+      if (code <= ZERO_BASE_CODE || !current.exists(addr) || unknown.exists(addr))
         return 0;
       line = current[addr];
       if (line.poison || line.size == SIZE_RAW || line.page == null || !line.page.drained)
@@ -952,6 +1015,54 @@ package clp_ref_pkg;
       return 1;
     endfunction
 
+    // A page that revision A stored, placed straight into DRAM, with the mapping of each of its lines in the
+    // backing store. Its number must never be pushed to a free list.
+    function clp_ref_page stored_page(int lane, int number);
+      clp_ref_page page;
+      page = new(lane, epoch, -1);
+      page.sealed = 1;
+      page.drained = 1;
+      page.number = number;
+      bound[number] = page;
+      return page;
+    endfunction
+
+    function clp_ref_line stored_line(clp_ref_page page, logic [31:0] addr, line_t data, int offset);
+      encoding_t encoding;
+      clp_ref_line line;
+      logic [56:0] entry;
+      encoding = compress(data, 1, 0);
+      line = new();
+      line.addr = addr;
+      line.data = data;
+      line.code = int'(encoding.code);
+      line.size = int'(encoding.size);
+      line.stream = encoding.stream;
+      line.offset = offset;
+      line.page = page;
+      line.previous = current.exists(addr) ? current[addr] : null;
+      page.place(line);
+      current[addr] = line;
+      unknown.delete(addr);
+      persisted[addr] = 1;
+      entry = '0;
+      entry[23:0] = 24'(page.number);
+      entry[38:24] = 15'(offset);
+      entry[48:39] = encoding.size;
+      entry[49] = 1'b1;
+      store[addr] = {entry_check(entry), entry};
+      return line;
+    endfunction
+
+    // the page's beats, random where no line lies
+    function void stored_beats(clp_ref_page page);
+      beat_t noise;
+      for (int b = 0; b < BEATS_PER_PAGE; b++) begin
+        noise = {next64(), next64(), next64(), next64()};
+        dram[{2'(page.lane), 24'(page.number), 7'(b)}] = (page.data[b] & page.mask[b]) | (noise & ~page.mask[b]);
+      end
+    endfunction
+
     // backing store
 
     // an entry as fetched, with the bits that a test flips on its way back. A fetch that a core reset made
diff --git a/tb/clp_tb.sv b/tb/clp_tb.sv
index e3b22e5..3d58df7 100644
--- a/tb/clp_tb.sv
+++ b/tb/clp_tb.sv
@@ -772,13 +772,15 @@ module clp_tb;
 
   // data mixes
 
-  // mix-a, in percent of written lines: zero 10, repeated word 10, b8d1 20, b4d1 15, b8d2 15, b4d2 10, b8d4 10, raw 10
+  // mix-b, in percent of written lines: zero 10, repeated word 10, b8d1 10, zero base 10, b4d1 15, b8d2 15,
+  // b4d2 10, b8d4 10, raw 10
   function automatic line_t mix_line();
     int pick;
     pick = model.below(100);
     if (pick < 10) return model.line_of_code(0);
     if (pick < 20) return model.line_of_code(1);
-    if (pick < 40) return model.line_of_code(2);
+    if (pick < 30) return model.line_of_code(2);
+    if (pick < 40) return model.line_of_code(ZERO_BASE_CODE);
     if (pick < 55) return model.line_of_code(5);
     if (pick < 70) return model.line_of_code(3);
     if (pick < 80) return model.line_of_code(6);
@@ -966,7 +968,7 @@ module clp_tb;
     base = 32'h0100_0000;
     addr = base;
     for (int code = 0; code <= CODE_RAW; code++) begin
-      if (code > 6 && code < CODE_RAW)
+      if (code > ZERO_BASE_CODE && code < CODE_RAW)
         continue;
       for (int k = 0; k < 12; k++) begin
         write_line(addr, (k < 6) ? model.edge_line(code, k) : model.line_of_code(code));
@@ -979,7 +981,7 @@ module clp_tb;
 
     // compression disabled, then enabled again
     config_write(CFG_CTRL, 64'd0);
-    for (int code = 0; code <= 6; code++) begin
+    for (int code = 0; code <= ZERO_BASE_CODE; code++) begin
       write_line(addr, model.line_of_code(code));
       read_line(addr);
       addr++;
@@ -1358,7 +1360,7 @@ module clp_tb;
     doubles = 0;
     for (int i = 0; i < 1536; i += 11) begin
       addr = base + 32'(i);
-      if (corrupted < 12 && model.corrupt_header(addr, 7 + corrupted % 9))
+      if (corrupted < 12 && model.corrupt_header(addr, 8 + corrupted % 8))
         corrupted++;
     end
     for (int i = 3; i < 1536 && (singles < 64 || doubles < 8); i += 7) begin
@@ -2320,6 +2322,254 @@ module clp_tb;
     read_counters();
   endtask
 
+  // zero base
+
+  localparam logic [31:0] ZERO_BASE_LINES = 32'h0e00_0000;
+  localparam logic [31:0] ZERO_BASE_RAW_LINES = 32'h0e01_0000;
+  localparam logic [31:0] ZERO_BASE_STREAM = 32'h0e02_0000;
+  localparam logic [31:0] REVISION_A_LINES = 32'h0e10_0000;
+  localparam int REVISION_A_PAGE = 24'hf0_0000;
+  localparam int ZERO_BASE_STREAM_LINES = 235;
+  localparam logic [63:0] FAR_BASE = 64'h0123_4567_89ab_cdef;
+  localparam logic [63:0] WRAP_BASE = 64'h7fff_ffff_ffff_fff0;
+  localparam logic [63:0] NARROW_WORD_BASE = 64'h0000_0060_0000_0000;
+
+  typedef struct {
+    line_t line;
+    int code;
+    logic [7:0] mask;
+    string what;
+  } zero_base_case_t;
+
+  zero_base_case_t zero_base_cases [$];
+
+  function automatic void add_zero_base_case(logic [63:0] words [8], int code, logic [7:0] mask, string what);
+    zero_base_case_t item;
+    for (int i = 0; i < 8; i++)
+      item.line[64*i +: 64] = words[i];
+    item.code = code;
+    item.mask = mask;
+    item.what = what;
+    zero_base_cases.push_back(item);
+  endfunction
+
+  // lines with their encodings worked out by hand
+  function automatic void zero_base_lines();
+    logic [63:0] words [8];
+    logic [63:0] own [8];
+    own = '{0, 127, -128, 0, 1, -1, 100, -77};
+
+    // each mask bit alone, and all of them
+    for (int j = 1; j < 8; j++) begin
+      for (int i = 0; i < 8; i++)
+        words[i] = (i == 0) ? FAR_BASE : FAR_BASE + 64'(9 * i - 30);
+      words[j] = own[j];
+      add_zero_base_case(words, ZERO_BASE_CODE, 8'(1 << j), $sformatf("word %0d against zero", j));
+    end
+    words = own;
+    words[0] = FAR_BASE;
+    add_zero_base_case(words, ZERO_BASE_CODE, 8'hfe, "every word but 0 against zero");
+
+    // words that fit both ways keep the base, and deltas of -128 and 127 fit
+    add_zero_base_case('{100, -100, 50, 127, -28, -29, -128, 0}, ZERO_BASE_CODE, 8'h62, "base 100");
+    add_zero_base_case('{-256, -128, -129, -384, 127, -255, -1, -383}, ZERO_BASE_CODE, 8'h52, "base -256");
+    add_zero_base_case('{-100, 27, 28, -128, 127, -100, -101, 0}, ZERO_BASE_CODE, 8'h14, "base -100");
+    add_zero_base_case('{WRAP_BASE, WRAP_BASE + 15, WRAP_BASE + 16, -5, 5, WRAP_BASE - 128, WRAP_BASE + 127, -128},
+                       ZERO_BASE_CODE, 8'h98, "deltas across the signed wrap");
+    add_zero_base_case('{FAR_BASE, FAR_BASE + 127, FAR_BASE - 128, 0, FAR_BASE, FAR_BASE + 1, FAR_BASE, FAR_BASE},
+                       ZERO_BASE_CODE, 8'h08, "deltas at 127 and -128");
+
+    // the zero base comes before the 32-bit base
+    add_zero_base_case('{NARROW_WORD_BASE, 5, -3, 6, 0, 127, -128, 1}, ZERO_BASE_CODE, 8'hfe, "fits codes 7 and 5");
+    add_zero_base_case('{NARROW_WORD_BASE, 5, -3, 64'h1_0000_0000, 0, 127, -128, 1}, 5, 0, "fits code 5 only");
+
+    // smaller encodings win
+    add_zero_base_case('{3, -97, 103, 0, -1, 127, -125, 50}, 2, 0, "small words within 8-bit deltas");
+    add_zero_base_case('{FAR_BASE, FAR_BASE + 127, FAR_BASE - 128, FAR_BASE + 1, FAR_BASE - 1, FAR_BASE + 5,
+                         FAR_BASE + 50, FAR_BASE - 50}, 2, 0, "8-bit deltas");
+    add_zero_base_case('{5, 5, 5, 5, 5, 5, 5, 5}, 1, 0, "repeated small word");
+    add_zero_base_case('{0, 0, 0, 0, 0, 0, 0, 0}, 0, 0, "zero line");
+
+    // a word just beyond 8 signed bits, on its own and as a delta
+    add_zero_base_case('{FAR_BASE, FAR_BASE + 1, FAR_BASE - 1, 128, FAR_BASE + 2, FAR_BASE, FAR_BASE - 3, FAR_BASE},
+                       CODE_RAW, 0, "word 128");
+    add_zero_base_case('{FAR_BASE, FAR_BASE + 1, FAR_BASE - 1, FAR_BASE, FAR_BASE + 2, -129, FAR_BASE - 3, FAR_BASE},
+                       CODE_RAW, 0, "word -129");
+    add_zero_base_case('{FAR_BASE, FAR_BASE + 128, FAR_BASE - 128, 0, FAR_BASE, FAR_BASE + 1, FAR_BASE, FAR_BASE},
+                       CODE_RAW, 0, "delta 128");
+  endfunction
+
+  // the model against the hand-worked encodings
+  task automatic check_zero_base_lines();
+    encoding_t encoding;
+    foreach (zero_base_cases[k]) begin
+      encoding = compress(zero_base_cases[k].line, 1);
+      if (int'(encoding.code) != zero_base_cases[k].code ||
+          (encoding.code == ZERO_BASE_CODE && encoding.stream[139:132] != zero_base_cases[k].mask))
+        model.fail($sformatf("reference model, %s: code %0d mask %02h, expected code %0d mask %02h", zero_base_cases[k].what,
+                             encoding.code, encoding.stream[139:132], zero_base_cases[k].code, zero_base_cases[k].mask));
+    end
+  endtask
+
+  // reserved headers 8 to 15 over stored lines of other codes, and of code 7 when asked
+  task automatic reserved_headers(logic [31:0] base, int span, bit zero_base);
+    int code;
+    int placed [2];
+    clp_ref_line line;
+    placed = '{zero_base ? 0 : 8, 0};
+    for (int i = 0; i < span && (placed[0] < 8 || placed[1] < 8); i++) begin
+      if (!in_dram(base + 32'(i)))
+        continue;
+      line = model.current[base + 32'(i)];
+      if (line.size == SIZE_RAW)
+        continue;
+      if (line.code == ZERO_BASE_CODE && placed[0] < 8) begin
+        code = 8 + placed[0];
+        if (model.corrupt_header(base + 32'(i), code))
+          placed[0]++;
+      end else if (line.code != ZERO_BASE_CODE && placed[1] < 8) begin
+        code = 8 + placed[1];
+        if (model.corrupt_header(base + 32'(i), code))
+          placed[1]++;
+      end
+    end
+    if (placed[0] < 8 || placed[1] < 8)
+      model.fail($sformatf("reserved headers placed over %0d lines of code 7 and %0d others", zero_base ? placed[0] : 0,
+                           placed[1]));
+    for (int i = 0; i < span; i++)
+      read_line(base + 32'(i));
+    wait_idle();
+  endtask
+
+  // Pages as revision A stored them, codes 0 to 6 and raw, put into DRAM with their mappings in the backing
+  // store. Every read misses in the remap, fetches its entry and takes its bits from DRAM. Lines that revision B
+  // would store with code 7 are among them, in revision A's encoding.
+  task automatic revision_a_pages();
+    clp_ref_page page;
+    encoding_t encoding;
+    line_t data;
+    logic [31:0] addr;
+    int codes [9];
+    int fill;
+    int start;
+    int most;
+    int count [LANES];
+    int seen [CODE_RAW + 1];
+    codes = '{0, 1, 2, 5, 3, 6, 4, CODE_RAW, ZERO_BASE_CODE};
+    foreach (seen[c])
+      seen[c] = 0;
+    for (int l = 0; l < LANES; l++) begin
+      page = model.stored_page(l, REVISION_A_PAGE + l);
+      fill = 0;
+      count[l] = 0;
+      for (int k = 0; ; k++) begin
+        data = model.line_of_code(codes[model.below(9)]);
+        encoding = compress(data, 1, 0);
+        start = (encoding.size == SIZE_RAW) ? ((fill + BEAT_BITS - 1) / BEAT_BITS) * BEAT_BITS : fill;
+        if (start + int'(encoding.size) > PAGE_SIZE_BITS)
+          break;
+        void'(model.stored_line(page, REVISION_A_LINES + 32'(4 * count[l] + l), data, start));
+        seen[int'(encoding.code)]++;
+        fill = start + int'(encoding.size);
+        count[l]++;
+      end
+      model.stored_beats(page);
+    end
+    for (int c = 0; c <= CODE_RAW; c++)
+      if (c <= 6 || c == CODE_RAW)
+        $display("FIGURE revision_a_%s_lines %0d", code_name(c), seen[c]);
+    if (seen[ZERO_BASE_CODE] != 0)
+      model.fail("reference model: a page of revision A holds code 7");
+
+    for (int l = 0; l < LANES; l++)
+      for (int k = 0; k < count[l]; k++)
+        read_line(REVISION_A_LINES + 32'(4 * k + l));
+    wait_idle();
+
+    // written over in revision B, then every line read again
+    for (int l = 0; l < LANES; l++)
+      for (int k = 0; k < count[l]; k += 5)
+        write_line(REVISION_A_LINES + 32'(4 * k + l), mix_line());
+    for (int l = 0; l < LANES; l++)
+      for (int k = 0; k < count[l]; k++)
+        read_line(REVISION_A_LINES + 32'(4 * k + l));
+    wait_idle();
+    most = 0;
+    foreach (count[l])
+      most = (count[l] > most) ? count[l] : most;
+    reserved_headers(REVISION_A_LINES, 4 * most, 0);
+  endtask
+
+  task automatic run_zero_base();
+    logic [31:0] addr;
+    longint beats_before;
+    longint since;
+    start(32, 32);
+    for (int l = 0; l < LANES; l++)
+      push_pages(l, 24);
+    wait_sent();
+    zero_base_lines();
+    check_zero_base_lines();
+
+    // the hand-worked lines on every lane, read from the open page and from DRAM
+    addr = ZERO_BASE_LINES;
+    for (int l = 0; l < LANES; l++)
+      foreach (zero_base_cases[k]) begin
+        write_line(addr, zero_base_cases[k].line);
+        read_line(addr);
+        addr++;
+      end
+    for (int v = 0; v < 6; v++)
+      for (int k = 0; k < 8; k++) begin
+        write_line(addr, model.edge_line(ZERO_BASE_CODE, v));
+        read_line(addr);
+        addr++;
+      end
+    for (int k = 0; k < 128; k++) begin
+      write_line(addr, model.line_of_code(ZERO_BASE_CODE));
+      addr++;
+    end
+
+    // compression disabled: stored raw
+    config_write(CFG_CTRL, 64'd0);
+    foreach (zero_base_cases[k]) begin
+      write_line(ZERO_BASE_RAW_LINES + 32'(k), zero_base_cases[k].line);
+      read_line(ZERO_BASE_RAW_LINES + 32'(k));
+    end
+    config_write(CFG_CTRL, 64'd1);
+    flush();
+    for (logic [31:0] a = ZERO_BASE_LINES; a < addr; a++)
+      read_line(a);
+    wait_idle();
+
+    // Lane 2 fills a page with 234 lines of code 7, at every offset step of 140 bits, and the next line seals
+    // it. Its lines are read while the page is open, while it drains (the drain held) and from DRAM.
+    for (int k = 0; k < ZERO_BASE_STREAM_LINES - 1; k++)
+      write_line(ZERO_BASE_STREAM + 32'(4 * k + 2), model.line_of_code(ZERO_BASE_CODE));
+    for (int k = 0; k < ZERO_BASE_STREAM_LINES - 1; k++)
+      read_line(ZERO_BASE_STREAM + 32'(4 * k + 2));
+    wait_idle();
+    model.wr_hold[2] = 1;
+    beats_before = dram_beats[2];
+    write_line(ZERO_BASE_STREAM + 32'(4 * (ZERO_BASE_STREAM_LINES - 1) + 2), model.line_of_code(ZERO_BASE_CODE));
+    for (int k = 0; k < ZERO_BASE_STREAM_LINES; k++)
+      read_line(ZERO_BASE_STREAM + 32'(4 * k + 2));
+    wait_idle();
+    model.wr_hold[2] = 0;
+    since = cycle;
+    while (dram_beats[2] - beats_before < BEATS_PER_PAGE && cycle - since < SEAL_WAIT_CYCLES)
+      @(posedge clk_core);
+    for (int k = 0; k < ZERO_BASE_STREAM_LINES; k++)
+      read_line(ZERO_BASE_STREAM + 32'(4 * k + 2));
+    wait_idle();
+
+    flush();
+    reserved_headers(ZERO_BASE_LINES, addr - ZERO_BASE_LINES, 1);
+    revision_a_pages();
+    read_counters();
+    flush();
+  endtask
+
   task automatic finish_run();
     $display("FIGURE cycles %0d", cycle);
     $display("FIGURE host_reads %0d", host_read_count);
@@ -2415,6 +2665,7 @@ module clp_tb;
         "directed": run_directed();
         "corners": run_corners();
         "seal_residue": run_seal_residue();
+        "zero_base": run_zero_base();
         "reset_owed": run_reset_owed();
         default: model.fail($sformatf("unknown run %s", phases[k]));
       endcase
@@ -2429,7 +2680,7 @@ module clp_tb;
     line_t line;
     line_t back;
     for (int n = 0; n < 200; n++) begin
-      line = model.line_of_code(n % 8 == 7 ? CODE_RAW : n % 8);
+      line = model.line_of_code(n % 9 == 8 ? CODE_RAW : n % 9);
       encoding = compress(line, 1);
       if (!expand(encoding.stream, int'(encoding.size), back) || back != line)
         model.fail($sformatf("reference model: code %0d does not expand to its line", encoding.code));
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index bff7968..052247a 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -19,7 +19,7 @@ runs=(
   "+test=reset_alone +seed=6"
   "+test=reset_min +seed=7 +verilator+rand+reset+2"
   "+test=directed +seed=8"
-  "+test=corners,seal_residue +seed=9"
+  "+test=corners,seal_residue,zero_base +seed=9"
 )
 
 # the design's files in the order of its design description, then the macro models and the bench
diff --git a/tb/unit/clp_lane_compress_tb.sv b/tb/unit/clp_lane_compress_tb.sv
index 8ff5c4d..f5f64ff 100644
--- a/tb/unit/clp_lane_compress_tb.sv
+++ b/tb/unit/clp_lane_compress_tb.sv
@@ -6,6 +6,7 @@ module clp_lane_compress_tb;
 
   // expected encodings of the directed lines, worked out by hand
   logic [7:0] directed_code [24] = '{0, 1, 1, 2, 2, 2, 3, 3, 3, 4, 4, 4, -1, -1, 5, 6, 6, 6, -1, -1, 2, 3, 2, -1};
+  logic [7:0] zero_base_code [15] = '{7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 5, 2, -1, -1, -1};
 
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -56,7 +57,7 @@ module clp_lane_compress_tb;
   int checked_line = 0;
   int checked_chunk = 0;
   int errors = 0;
-  int code_seen [-1:6];
+  int code_seen [-1:7];
   int cycle = 0;
 
   // traffic settings
@@ -214,7 +215,7 @@ module clp_lane_compress_tb;
     int start_line;
     start_line = line_count;
     for (int n = 0; n < count; n++)
-      add_line(random_line($urandom % 16));
+      add_line(random_line($urandom % LINE_KINDS));
     while (!(in_valid && in_ready))
       @(posedge clk);
     repeat (8 * BEATS_PER_LINE)
@@ -243,9 +244,10 @@ module clp_lane_compress_tb;
   logic [31:0] far;
   logic [31:0] low_mask;
   int directed_first;
+  int zero_base_first;
 
   initial begin
-    for (int c = -1; c <= 6; c++)
+    for (int c = -1; c <= 7; c++)
       code_seen[c] = 0;
     repeat (4)
       @(posedge clk);
@@ -294,6 +296,30 @@ module clp_lane_compress_tb;
       if (code != int'($signed(directed_code[n])))
         fail($sformatf("reference gives code %0d for directed line %0d, expected %0d", code, n, $signed(directed_code[n])));
     end
+
+    // zero base: each mask bit, words that fit both ways, the code 5 twin, and words at and past 8 signed bits
+    zero_base_first = line_count;
+    for (int j = 1; j < 8; j++) begin
+      base = random64();
+      for (int i = 0; i < 8; i++)
+        line[64*i +: 64] = base + 64'(i % 3) - 64'd1;
+      line[64*j +: 64] = (j % 2) ? 64'd127 : -64'd128;
+      add_line(line);
+    end
+    add_line({64'd0, -64'd128, -64'd29, -64'd28, 64'd127, 64'd50, -64'd100, 64'd100});
+    add_line({-64'd383, -64'd1, -64'd255, 64'd127, -64'd384, -64'd129, -64'd128, -64'd256});
+    add_line({64'd100, -64'd1, 64'd99, 64'd3, -64'd128, 64'd127, -64'd127, 64'h0000_0060_0000_0000});
+    add_line({64'd1, -64'd128, 64'd127, 64'd0, 64'h1_0000_0000, -64'd3, 64'd5, 64'h0000_0060_0000_0000});
+    add_line({64'd50, -64'd125, 64'd127, -64'd1, 64'd0, 64'd103, -64'd97, 64'd3});
+    base = random64();
+    add_line({base, base, base + 64'd1, 64'd128, base, base - 64'd1, base, base});
+    add_line({base, base, base + 64'd1, -64'd129, base, base - 64'd1, base, base});
+    add_line({base, base, base + 64'd1, 64'd0, base, base + 64'd128, base, base});
+    for (int n = 0; n < line_count - zero_base_first; n++) begin
+      code = choose_code(lines[zero_base_first + n], 1'b1);
+      if (code != int'($signed(zero_base_code[n])))
+        fail($sformatf("reference gives code %0d for zero-base line %0d, expected %0d", code, n, $signed(zero_base_code[n])));
+    end
     enable_mode = 1;
     wait_done();
     $display("directed lines checked: %0d", line_count - directed_first);
@@ -332,7 +358,7 @@ module clp_lane_compress_tb;
     valid_percent = 70;
     ready_percent = 60;
     for (int n = 0; n < 3000; n++)
-      add_line(random_line($urandom % 16));
+      add_line(random_line($urandom % LINE_KINDS));
     wait_done();
 
     valid_percent = 100;
@@ -340,7 +366,7 @@ module clp_lane_compress_tb;
     stall_max = 24;
     enable_mode = 2;
     for (int n = 0; n < 3000; n++)
-      add_line(random_line($urandom % 16));
+      add_line(random_line($urandom % LINE_KINDS));
     wait_done();
 
     valid_percent = 50;
@@ -348,7 +374,7 @@ module clp_lane_compress_tb;
     stall_max = 0;
     enable_mode = 1;
     for (int n = 0; n < 2000; n++)
-      add_line(random_line($urandom % 16));
+      add_line(random_line($urandom % LINE_KINDS));
     wait_done();
 
     // resets in mid-traffic, 1 to 3 cycles long
@@ -356,7 +382,7 @@ module clp_lane_compress_tb;
     ready_percent = 80;
     for (int n = 0; n < 40; n++) begin
       for (int k = 0; k < 20; k++)
-        add_line(random_line($urandom % 16));
+        add_line(random_line($urandom % LINE_KINDS));
       repeat (1 + $urandom % (30 * BEATS_PER_LINE))
         @(posedge clk);
       rst_n <= 1'b0;
@@ -367,9 +393,10 @@ module clp_lane_compress_tb;
     wait_done();
     $display("resets in mid-traffic: 40, lines checked after them: %0d", checked_line);
 
-    $display("lines %0d, raw %0d, codes 0..6: %0d %0d %0d %0d %0d %0d %0d", checked_line, code_seen[-1],
-             code_seen[0], code_seen[1], code_seen[2], code_seen[3], code_seen[4], code_seen[5], code_seen[6]);
-    for (int c = -1; c <= 6; c++)
+    $display("lines %0d, raw %0d, codes 0..7: %0d %0d %0d %0d %0d %0d %0d %0d", checked_line, code_seen[-1],
+             code_seen[0], code_seen[1], code_seen[2], code_seen[3], code_seen[4], code_seen[5], code_seen[6],
+             code_seen[7]);
+    for (int c = -1; c <= 7; c++)
       if (code_seen[c] < 20)
         fail($sformatf("code %0d seen only %0d times", c, code_seen[c]));
     if (errors == 0)
diff --git a/tb/unit/clp_lane_expand_tb.sv b/tb/unit/clp_lane_expand_tb.sv
index d38f7c4..a5d03a1 100644
--- a/tb/unit/clp_lane_expand_tb.sv
+++ b/tb/unit/clp_lane_expand_tb.sv
@@ -85,14 +85,14 @@ module clp_lane_expand_tb;
 
   // a line stored in any encoding that holds it, not only the smallest
   task automatic add_line(input logic [511:0] line);
-    int fitting [8];
+    int fitting [CODES + 1];
     int count;
     int code;
     logic [511:0] stream;
     logic [511:0] decoded;
     logic [1:0] decoded_status;
     count = 0;
-    for (int c = 0; c <= 6; c++)
+    for (int c = 0; c < CODES; c++)
       if (fits_encoding(line, c)) begin
         fitting[count] = c;
         count++;
@@ -116,7 +116,7 @@ module clp_lane_expand_tb;
     case ($urandom % 6)
       0, 1: begin
         // reserved header
-        stream[3:0] = 4'(7 + $urandom % 9);
+        stream[3:0] = 4'(8 + $urandom % 8);
         code_seen[int'(stream[3:0])] = code_seen[int'(stream[3:0])] + 1;
         add_item(stream, size, 0, 2'($urandom));
         if (expected_status[item_count - 1] != ST_DATA_ERROR)
@@ -238,7 +238,7 @@ module clp_lane_expand_tb;
       if ($urandom % 4 == 0)
         add_special();
       else
-        add_line(random_line($urandom % 16));
+        add_line(random_line($urandom % LINE_KINDS));
     while (!lr_valid)
       @(posedge clk);
     repeat (8 * BEATS_PER_LINE)
@@ -277,8 +277,12 @@ module clp_lane_expand_tb;
     add_line({{15{32'h0000_0080}}, 32'h0000_0001});
     add_line({{14{32'h0000_8000}}, 32'h0000_0001, 32'hffff_8001});
     add_item('0, 4, 0, 2'd0);
-    for (int c = 7; c < 16; c++)
+    for (int c = 8; c < 16; c++)
       add_item(fill_above(512'(c), 4), 4, 0, 2'd3);
+    add_line({64'd0, -64'd128, -64'd29, -64'd28, 64'd127, 64'd50, -64'd100, 64'd100});
+    add_line({64'd1, -64'd128, 64'd127, 64'd0, 64'd6, -64'd3, 64'd5, 64'h0000_0060_0000_0000});
+    add_line({64'h8000_0000_0000_006f, -64'd128, 64'd5, -64'd5, 64'h8000_0000_0000_0000, 64'h7fff_ffff_ffff_ffff,
+              64'h7fff_ffff_ffff_fff0, 64'h7fff_ffff_ffff_fff0});
     add_item(fill_above(512'(7), 4), 512, 0, 2'd0);
     add_item(fill_above('0, 0), 68, 1, 2'd3);
     add_item(fill_above('0, 0), 512, 2, ST_ABORTED);
@@ -295,7 +299,7 @@ module clp_lane_expand_tb;
       if ($urandom % 4 == 0)
         add_special();
       else
-        add_line(random_line($urandom % 16));
+        add_line(random_line($urandom % LINE_KINDS));
     wait_done();
 
     valid_percent = 100;
@@ -305,14 +309,14 @@ module clp_lane_expand_tb;
       if ($urandom % 4 == 0)
         add_special();
       else
-        add_line(random_line($urandom % 16));
+        add_line(random_line($urandom % LINE_KINDS));
     wait_done();
 
     valid_percent = 40;
     ready_percent = 100;
     stall_max = 0;
     for (int n = 0; n < 2000; n++)
-      add_line(random_line($urandom % 16));
+      add_line(random_line($urandom % LINE_KINDS));
     wait_done();
 
     // resets in mid-traffic, 1 to 3 cycles long
@@ -323,7 +327,7 @@ module clp_lane_expand_tb;
         if ($urandom % 4 == 0)
           add_special();
         else
-          add_line(random_line($urandom % 16));
+          add_line(random_line($urandom % LINE_KINDS));
       repeat (1 + $urandom % (30 * BEATS_PER_LINE))
         @(posedge clk);
       rst_n <= 1'b0;
@@ -334,7 +338,7 @@ module clp_lane_expand_tb;
     wait_done();
     $display("resets in mid-traffic: 40, items checked after them: %0d", checked_item);
 
-    $display("items %0d, raw %0d, codes 0..6: %0d %0d %0d %0d %0d %0d %0d, reserved 7..15: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
+    $display("items %0d, raw %0d, codes 0..7: %0d %0d %0d %0d %0d %0d %0d %0d, reserved 8..15: %0d %0d %0d %0d %0d %0d %0d %0d",
              checked_item, code_seen[-1], code_seen[0], code_seen[1], code_seen[2], code_seen[3], code_seen[4],
              code_seen[5], code_seen[6], code_seen[7], code_seen[8], code_seen[9], code_seen[10], code_seen[11],
              code_seen[12], code_seen[13], code_seen[14], code_seen[15]);
diff --git a/tb/unit/clp_lane_format_ref.sv b/tb/unit/clp_lane_format_ref.sv
index 5bb3c15..1c8b9d9 100644
--- a/tb/unit/clp_lane_format_ref.sv
+++ b/tb/unit/clp_lane_format_ref.sv
@@ -1,14 +1,18 @@
 package clp_lane_format_ref;
 
+  localparam int CODES = 8;
+  localparam int LINE_KINDS = 18;
+
   // code numbers in order of size, with their sizes; raw is code -1
   function automatic int order_code(input int rank);
     case (rank)
       0: order_code = 0;
       1: order_code = 1;
       2: order_code = 2;
-      3: order_code = 5;
-      4: order_code = 3;
-      5: order_code = 6;
+      3: order_code = 7;
+      4: order_code = 5;
+      5: order_code = 3;
+      6: order_code = 6;
       default: order_code = 4;
     endcase
   endfunction
@@ -18,9 +22,10 @@ package clp_lane_format_ref;
       0: order_size = 4;
       1: order_size = 68;
       2: order_size = 132;
-      3: order_size = 164;
-      4: order_size = 196;
-      5: order_size = 292;
+      3: order_size = 140;
+      4: order_size = 164;
+      5: order_size = 196;
+      6: order_size = 292;
       default: order_size = 324;
     endcase
   endfunction
@@ -67,6 +72,13 @@ package clp_lane_format_ref;
             fits_encoding = 0;
         end
       end
+      7: begin
+        for (int i = 0; i < 8; i++) begin
+          delta = longint'(word64(line, i) - word64(line, 0));
+          if (!fits_signed(delta, 8) && !fits_signed(longint'(word64(line, i)), 8))
+            fits_encoding = 0;
+        end
+      end
       default: fits_encoding = 0;
     endcase
   endfunction
@@ -74,7 +86,7 @@ package clp_lane_format_ref;
   function automatic int choose_code(input logic [511:0] line, input bit enable);
     choose_code = -1;
     if (enable) begin
-      for (int k = 6; k >= 0; k--)
+      for (int k = CODES - 1; k >= 0; k--)
         if (fits_encoding(line, order_code(k)))
           choose_code = order_code(k);
     end
@@ -82,7 +94,7 @@ package clp_lane_format_ref;
 
   function automatic int code_size(input int code);
     code_size = 512;
-    for (int k = 0; k < 7; k++)
+    for (int k = 0; k < CODES; k++)
       if (order_code(k) == code)
         code_size = order_size(k);
   endfunction
@@ -119,6 +131,19 @@ package clp_lane_format_ref;
             stream[36 + 16 * j +: 16] = delta32[15:0];
         end
       end
+      // a word whose delta does not fit is stored against zero, with its mask bit set
+      7: begin
+        stream[67:4] = word64(line, 0);
+        for (int i = 0; i < 8; i++) begin
+          delta = word64(line, i) - word64(line, 0);
+          if (fits_signed(longint'(delta), 8)) begin
+            stream[68 + 8 * i +: 8] = delta[7:0];
+          end else begin
+            stream[68 + 8 * i +: 8] = line[64*i +: 8];
+            stream[132 + i] = 1'b1;
+          end
+        end
+      end
       default: stream = line;
     endcase
     encode = stream;
@@ -167,6 +192,10 @@ package clp_lane_format_ref;
         value32 = base32 + 32'(signed_field(stream, 36 + width * j, width));
         line[32*j +: 32] = value32;
       end
+    end else if (code == 7) begin
+      base = stream[67:4];
+      for (int i = 0; i < 8; i++)
+        line[64*i +: 64] = (stream[132 + i] ? 64'd0 : base) + signed_field(stream, 68 + 8 * i, 8);
     end else begin
       line_status = 2'd2;
     end
@@ -195,6 +224,7 @@ package clp_lane_format_ref;
     logic [31:0] base32;
     int bits;
     int victim;
+    longint edge_value;
     line = '0;
     base = random64();
     base32 = base[31:0];
@@ -241,6 +271,21 @@ package clp_lane_format_ref;
         for (int i = 0; i < 8; i++)
           line[64*i +: 64] = base + 64'(($urandom % 4 == 0) ? random_delta(8) : 0);
       end
+      16: begin
+        // words near the base or small on their own
+        for (int i = 0; i < 8; i++)
+          line[64*i +: 64] = (i == 0) ? base : (($urandom % 2) ? 64'(random_delta(8)) : base + 64'(random_delta(8)));
+      end
+      17: begin
+        // a small word at the edge of 8 signed bits or just beyond it, in a line near a small base
+        base = 64'(random_delta(9));
+        for (int i = 0; i < 8; i++)
+          line[64*i +: 64] = (i == 0) ? base : base + 64'(random_delta(8));
+        edge_value = ($urandom % 2) ? 127 : -128;
+        if ($urandom % 2)
+          edge_value = (edge_value > 0) ? edge_value + 1 : edge_value - 1;
+        line[64*victim +: 64] = 64'(edge_value);
+      end
       default: begin
         // random words sprinkled into a delta line
         for (int i = 0; i < 8; i++)
diff --git a/tb/unit/clp_lane_roundtrip_tb.sv b/tb/unit/clp_lane_roundtrip_tb.sv
index 86c275d..8748b1b 100644
--- a/tb/unit/clp_lane_roundtrip_tb.sv
+++ b/tb/unit/clp_lane_roundtrip_tb.sv
@@ -174,7 +174,7 @@ module clp_lane_roundtrip_tb;
   task automatic run(input int count);
     int timeout;
     for (int n = 0; n < count; n++) begin
-      lines[line_count] = random_line($urandom % 16);
+      lines[line_count] = random_line($urandom % LINE_KINDS);
       line_count++;
     end
     timeout = 0;
diff --git a/tb/unit/clp_lane_tb.sv b/tb/unit/clp_lane_tb.sv
index bfac0bf..e01c32b 100644
--- a/tb/unit/clp_lane_tb.sv
+++ b/tb/unit/clp_lane_tb.sv
@@ -197,7 +197,7 @@ module clp_lane_tb;
     int kind;
     int width;
     base = {$urandom, $urandom};
-    kind = ($urandom_range(0, 99) < kind_raw_pct) ? 7 : $urandom_range(0, 7);
+    kind = ($urandom_range(0, 99) < kind_raw_pct) ? 7 : $urandom_range(0, 8);
     width = (kind == 2 || kind == 5) ? 8 : ((kind == 3 || kind == 6) ? 16 : 32);
     for (int i = 0; i < 16; i++)
       line[32*i +: 32] = $urandom;
@@ -209,6 +209,8 @@ module clp_lane_tb;
                  line[64*i +: 64] = base + 64'(random_delta(width));
       5, 6: for (int i = 0; i < 16; i++)
               line[32*i +: 32] = base[31:0] + 32'(random_delta(width));
+      8: for (int i = 0; i < 8; i++)
+           line[64*i +: 64] = (i > 0 && $urandom_range(0, 1) == 1) ? 64'(random_delta(8)) : base + 64'(random_delta(8));
       default: ;
     endcase
     return line;
@@ -217,7 +219,7 @@ module clp_lane_tb;
   function automatic bit legal_size(input int size, input bit compressed);
     if (!compressed)
       return size == 512;
-    return size == 4 || size == 68 || size == 132 || size == 164 || size == 196 || size == 292 ||
+    return size == 4 || size == 68 || size == 132 || size == 140 || size == 164 || size == 196 || size == 292 ||
            size == 324 || size == 512;
   endfunction
 
