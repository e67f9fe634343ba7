diff --git a/designs/clp_lane.json b/designs/clp_lane.json
index dcf26fd..e1d7848 100644
--- a/designs/clp_lane.json
+++ b/designs/clp_lane.json
@@ -61,7 +61,7 @@
       "+test=reset_alone +seed=6",
       "+test=reset_min +seed=7 +verilator+rand+reset+2",
       "+test=directed +seed=8",
-      "+test=corners +seed=9"
+      "+test=corners,seal_residue +seed=9"
     ],
     "instance": "dut.u_lane0"
   },
diff --git a/designs/clp_remap.json b/designs/clp_remap.json
index 2358206..6277985 100644
--- a/designs/clp_remap.json
+++ b/designs/clp_remap.json
@@ -61,7 +61,7 @@
       "+test=reset_alone +seed=6",
       "+test=reset_min +seed=7 +verilator+rand+reset+2",
       "+test=directed +seed=8",
-      "+test=corners +seed=9"
+      "+test=corners,seal_residue +seed=9"
     ],
     "instance": "dut.u_remap"
   },
diff --git a/designs/clp_top.json b/designs/clp_top.json
index 8bb3381..348b00d 100644
--- a/designs/clp_top.json
+++ b/designs/clp_top.json
@@ -56,7 +56,7 @@
       "+test=reset_alone +seed=6",
       "+test=reset_min +seed=7 +verilator+rand+reset+2",
       "+test=directed +seed=8",
-      "+test=corners +seed=9"
+      "+test=corners,seal_residue +seed=9"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/clp_ref_pkg.sv b/model/clp_ref_pkg.sv
index f246182..167fac4 100644
--- a/model/clp_ref_pkg.sv
+++ b/model/clp_ref_pkg.sv
@@ -298,6 +298,7 @@ package clp_ref_pkg;
     clp_ref_page unbound [$];
     clp_ref_page last_bound;
     bit asked;
+    bit residue_full;
 
     function new(int index);
       this.index = index;
@@ -310,6 +311,7 @@ package clp_ref_pkg;
       available = 0;
       last_bound = null;
       asked = 0;
+      residue_full = 0;
     endfunction
   endclass
 
@@ -361,6 +363,7 @@ package clp_ref_pkg;
     longint count_reads;
     longint count_poisoned;
     bit quiet;
+    longint residue_seals = 0;
 
     // seen on rm_
     longint seen_writebacks;
@@ -607,6 +610,7 @@ package clp_ref_pkg;
       state.unbound.push_back(state.open);
       state.open = null;
       state.fill = 0;
+      state.residue_full = 0;
     endfunction
 
     function clp_ref_line host_write(logic [31:0] addr, line_t data);
@@ -642,7 +646,7 @@ package clp_ref_pkg;
       start = 0;
       if (state.open != null) begin
         start = (line.size == SIZE_RAW) ? ((state.fill + BEAT_BITS - 1) / BEAT_BITS) * BEAT_BITS : state.fill;
-        if (start + line.size > PAGE_SIZE_BITS) begin
+        if (start + line.size > PAGE_SIZE_BITS || state.residue_full) begin
           if (!seal_without_page && state.available == 0) begin
             line.poison = 1;
             count_poisoned++;
@@ -670,6 +674,12 @@ package clp_ref_pkg;
       line.page = state.open;
       state.open.place(line);
       state.fill = start + line.size;
+
+      // short of the residue: the next line or a flush seals the page, as for an exactly full page
+      if (PAGE_SIZE_BITS - state.fill < 8 * int'(seal_residue)) begin
+        state.residue_full = 1;
+        residue_seals++;
+      end
       return line;
     endfunction
 
@@ -822,10 +832,12 @@ package clp_ref_pkg;
             lanes[lane].unbound.delete(k);
           end
         end
-        // a page that ends exactly at the last bit waits for the next line or a flush
-        if (page == null && page_epoch[number] == epoch && lanes[lane].open != null && lanes[lane].fill == PAGE_SIZE_BITS) begin
-          fail($sformatf("lane %0d sealed its exactly full page %0d (%06h) before a next line or a flush", lane,
-                         lanes[lane].open.order, number));
+        // a page that ends exactly at the last bit or short of the residue waits for the next line or a flush
+        if (page == null && page_epoch[number] == epoch && lanes[lane].open != null &&
+            (lanes[lane].fill == PAGE_SIZE_BITS || lanes[lane].residue_full)) begin
+          fail($sformatf("lane %0d sealed its %s page %0d (%06h) at %0d bits before a next line or a flush", lane,
+                         lanes[lane].residue_full ? "residue-full" : "exactly full", lanes[lane].open.order, number,
+                         lanes[lane].fill));
           seal(lane);
           page = lanes[lane].unbound.pop_back();
         end
diff --git a/tb/clp_tb.sv b/tb/clp_tb.sv
index cfc2e1b..e3b22e5 100644
--- a/tb/clp_tb.sv
+++ b/tb/clp_tb.sv
@@ -843,7 +843,11 @@ module clp_tb;
     pick = model.below(10);
     case (pick)
       0: config_write(CFG_CTRL, {63'd0, model.chance(80) ? 1'b1 : 1'b0});
-      1: config_write(CFG_SEAL_RESIDUE, model.next64());
+      // the residue that a line in flight goes by is not stated, so a flush goes first
+      1: begin
+        flush();
+        config_write(CFG_SEAL_RESIDUE, model.next64());
+      end
       2: config_write(CFG_LOW_WATER, 64'(model.below(12)));
       3: config_read(CFG_CTRL);
       4: config_read(CFG_SEAL_RESIDUE);
@@ -889,6 +893,7 @@ module clp_tb;
     start(32, 32);
     for (int l = 0; l < LANES; l++)
       push_pages(l, 56);
+    config_write(CFG_SEAL_RESIDUE, 64'(workload_residue));
     wait_sent();
 
     // warm-up: every line of the window once, which fills the remap cache
@@ -911,6 +916,7 @@ module clp_tb;
   endtask
 
   int window_length = 8192;
+  int workload_residue = 16;
 
   task automatic run_basic();
     logic [31:0] base;
@@ -1043,6 +1049,7 @@ module clp_tb;
     logic [31:0] addr;
     int count;
     flush();
+    config_write(CFG_SEAL_RESIDUE, 64'd0);
     base = 32'h0400_0000;
 
     // lane 1: 63 raw lines, then 324 + 164 + 6 x 4 bits, exactly full
@@ -2192,12 +2199,134 @@ module clp_tb;
     read_counters();
   endtask
 
+  // seal on residue
+
+  localparam logic [31:0] RESIDUE_BASE = 32'h0d00_0000;
+  localparam int SEAL_WAIT_CYCLES = 1500;
+
+  // pages a lane has sealed, the open one aside
+  function automatic int sealed_pages(int lane);
+    return model.lanes[lane].order - ((model.lanes[lane].open != null) ? 1 : 0);
+  endfunction
+
+  // a line's mapping in the backing store, once a flush has written it back
+  task automatic check_mapping(clp_ref_line line, string what);
+    logic [63:0] entry;
+    int page;
+    page = pushed[line.addr[1:0]][line.page.order];
+    if (!model.store.exists(line.addr)) begin
+      model.fail($sformatf("%s: line %08h has no mapping in the backing store after a flush", what, line.addr));
+      return;
+    end
+    entry = model.store[line.addr];
+    if (int'(entry[23:0]) != page || int'(entry[38:24]) != line.offset || int'(entry[48:39]) != line.size)
+      model.fail($sformatf("%s: line %08h is at page %06h offset %0d size %0d, expected page %06h offset %0d size %0d",
+                           what, line.addr, entry[23:0], entry[38:24], entry[48:39], page, line.offset, line.size));
+  endtask
+
+  // The lane's page is filled with raw and zero lines, then each step line (R raw, Z zero line) is written at its
+  // residue and must land at its offset. Exactly the pages that the model seals with the step must reach DRAM
+  // after it, so a page short of the residue stays open until the next step or the flush. A residue change goes
+  // in once the previous line's read is answered, so no line is in flight.
+  task automatic residue_case(int index, int lane, int raw_lines, int zero_lines, string steps, int residues [$],
+                              int offsets [$], int seals [$]);
+    logic [31:0] addr;
+    logic [31:0] first;
+    clp_ref_line stepped [$];
+    clp_ref_line line;
+    longint beats_before;
+    longint since;
+    int sealed_before;
+    int expected_beats;
+    string what;
+    string kind;
+    flush();
+    config_write(CFG_SEAL_RESIDUE, 64'(residues[0]));
+    first = RESIDUE_BASE + 32'(index) * 32'h1000 + 32'(lane);
+    addr = first;
+    for (int i = 0; i < raw_lines + zero_lines; i++) begin
+      write_line(addr, (i < raw_lines) ? model.line_of_code(CODE_RAW) : '0);
+      addr += 4;
+    end
+    wait_idle(0);
+
+    for (int k = 0; k < steps.len(); k++) begin
+      kind = (steps[k] == "R") ? "raw" : "zero";
+      what = $sformatf("lane %0d, case %0d, step %0d at residue %0d bytes (%s line %08h)", lane, index, k, residues[k],
+                       kind, addr);
+      if (k > 0 && residues[k] != residues[k - 1])
+        config_write(CFG_SEAL_RESIDUE, 64'(residues[k]));
+      beats_before = dram_beats[lane];
+      sealed_before = sealed_pages(lane);
+      write_line(addr, (steps[k] == "R") ? model.line_of_code(CODE_RAW) : '0);
+      wait_sent();
+      line = model.current[addr];
+      stepped.push_back(line);
+      if (line.offset != offsets[k] || sealed_pages(lane) - sealed_before != seals[k])
+        model.fail($sformatf("reference model, %s: offset %0d and %0d pages sealed, expected offset %0d and %0d", what,
+                             line.offset, sealed_pages(lane) - sealed_before, offsets[k], seals[k]));
+
+      // its read waits for the update, so the line is packed when the read is answered
+      read_line(addr);
+      wait_idle(0);
+      expected_beats = BEATS_PER_PAGE * (sealed_pages(lane) - sealed_before);
+      since = cycle;
+      while (cycle - since < SEAL_WAIT_CYCLES && (expected_beats == 0 || dram_beats[lane] - beats_before < expected_beats))
+        @(posedge clk_core);
+      if (dram_beats[lane] - beats_before != expected_beats)
+        model.fail($sformatf("%s: %0d page beats on pg%0d_wr_ within %0d cycles of the line, expected %0d", what,
+                             dram_beats[lane] - beats_before, lane, SEAL_WAIT_CYCLES, expected_beats));
+      addr += 4;
+    end
+
+    // the flush writes the open page, whether or not the residue has sealed it
+    beats_before = dram_beats[lane];
+    sealed_before = sealed_pages(lane);
+    flush();
+    if (sealed_pages(lane) - sealed_before != 1 || dram_beats[lane] - beats_before != BEATS_PER_PAGE)
+      model.fail($sformatf("lane %0d, case %0d: the flush sealed %0d pages and wrote %0d page beats on pg%0d_wr_, expected 1 and %0d",
+                           lane, index, sealed_pages(lane) - sealed_before, dram_beats[lane] - beats_before, lane,
+                           BEATS_PER_PAGE));
+    foreach (stepped[k])
+      check_mapping(stepped[k], $sformatf("lane %0d, case %0d, step %0d", lane, index, k));
+    for (logic [31:0] a = first; a < addr; a += 4)
+      read_line(a);
+    wait_idle();
+  endtask
+
+  task automatic run_seal_residue();
+    start(32, 32);
+    for (int l = 0; l < LANES; l++)
+      push_listed(l, 16);
+    wait_idle();
+
+    // A raw line taken at 32,000 leaves 256 bits, fewer than 320, and the next line opens a new page. Line sizes are
+    // multiples of 4 bits, so the fill before it is 31,748, and any fill from 31,745 on places the raw line at 32,000.
+    residue_case(0, 1, 62, 1, "RZ", '{40, 40}, '{32000, 0}, '{0, 1});
+    // a raw line fills the page exactly, and 0 bits are fewer than 8
+    residue_case(1, 3, 63, 0, "RZ", '{1, 1}, '{32256, 0}, '{0, 1});
+    // residue 0: the exactly full page waits for the next line, and a raw line at 32,000 leaves room
+    residue_case(2, 0, 63, 0, "RZ", '{0, 0}, '{32256, 0}, '{0, 1});
+    residue_case(3, 0, 62, 1, "RZ", '{0, 0}, '{32000, 32512}, '{0, 0});
+    // exactly 8 x residue bits left do not seal, 4 bits fewer do
+    residue_case(4, 2, 62, 1, "RZZ", '{32, 32, 32}, '{32000, 32512, 0}, '{0, 0, 1});
+    // the largest residue, on compressed lines, and a page short of it left to the flush
+    residue_case(5, 1, 63, 0, "ZZZ", '{63, 63, 63}, '{32256, 32260, 32264}, '{0, 0, 0});
+
+    // a residue written between two lines: the first line's residue decides whether the second opens a new page,
+    // and the second line's decides for the page after it
+    residue_case(6, 2, 62, 1, "RZR", '{0, 40, 40}, '{32000, 32512, 0}, '{0, 0, 1});
+    residue_case(7, 3, 62, 1, "RZZ", '{40, 0, 0}, '{32000, 0, 4}, '{0, 1, 0});
+    read_counters();
+  endtask
+
   task automatic finish_run();
     $display("FIGURE cycles %0d", cycle);
     $display("FIGURE host_reads %0d", host_read_count);
     $display("FIGURE host_writes %0d", host_write_count);
     $display("FIGURE writebacks %0d", store_writebacks);
     $display("FIGURE fetches %0d", store_fetches);
+    $display("FIGURE residue_seals %0d", model.residue_seals);
     if (expected.size() != 0)
       model.fail($sformatf("%0d responses never came", expected.size()));
     if (model.errors == 0)
@@ -2207,6 +2336,40 @@ module clp_tb;
     $finish;
   endtask
 
+  // A run may carry further runs as phases (test=corners,seal_residue), which keeps the bench
+  // within its twelve runs. Each phase starts as a run of its own would, from a reset, with the
+  // next seed and the model's self-check, so its lines are those it had as a run.
+  typedef string name_list_t [$];
+  name_list_t phases;
+
+  function automatic name_list_t phase_names(string names);
+    name_list_t found;
+    int first;
+    first = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names.getc(i) == ",") begin
+        found.push_back(names.substr(first, i - 1));
+        first = i + 1;
+      end
+    return found;
+  endfunction
+
+  task automatic next_phase(string name, int phase_seed);
+    model.seed = 64'h9e37_79b9_7f4a_7c15 ^ (64'(phase_seed) * 64'h0000_0100_0000_01b3);
+    void'(model.next64());
+    self_check();
+    // page orders go on across the reset, and the pages left in the free lists go with it
+    for (int l = 0; l < LANES; l++) begin
+      while (pushed[l].size() > model.lanes[l].order)
+        void'(pushed[l].pop_back());
+      while (pushed[l].size() < model.lanes[l].order)
+        pushed[l].push_back(-1);
+      pushes_queued[l] = 0;
+      last_written[l] = 32'hffff_ffff;
+    end
+    $display("phase %s, seed %0d, at cycle %0d", name, phase_seed, cycle);
+  endtask
+
   initial begin
     model = clp_ref_pkg::the_model();
     model.seal_without_page = SEAL_WITHOUT_PAGE;
@@ -2229,26 +2392,34 @@ module clp_tb;
     model.trace = $test$plusargs("trace");
     if (!$value$plusargs("window=%d", window_length))
       window_length = 8192;
+    if (!$value$plusargs("residue=%d", workload_residue))
+      workload_residue = 16;
     model.seed = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
     void'(model.next64());
     self_check();
     $display("run %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
-    case (test_name)
-      "workload": run_workload();
-      "basic": run_basic();
-      "stress": run_stress();
-      "rates": run_rates();
-      "remap": run_remap();
-      "poison": run_poison();
-      "persist": run_persist();
-      "reset_alone": run_reset_alone();
-      "reset_min": run_reset_min();
-      "directed": run_directed();
-      "corners": run_corners();
-      "reset_owed": run_reset_owed();
-      default: model.fail($sformatf("unknown run %s", test_name));
-    endcase
-    wait_idle();
+    phases = phase_names(test_name);
+    foreach (phases[k]) begin
+      if (k > 0)
+        next_phase(phases[k], seed + k);
+      case (phases[k])
+        "workload": run_workload();
+        "basic": run_basic();
+        "stress": run_stress();
+        "rates": run_rates();
+        "remap": run_remap();
+        "poison": run_poison();
+        "persist": run_persist();
+        "reset_alone": run_reset_alone();
+        "reset_min": run_reset_min();
+        "directed": run_directed();
+        "corners": run_corners();
+        "seal_residue": run_seal_residue();
+        "reset_owed": run_reset_owed();
+        default: model.fail($sformatf("unknown run %s", phases[k]));
+      endcase
+      wait_idle();
+    end
     finish_run();
   end
 
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index e8a653a..bff7968 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -19,7 +19,7 @@ runs=(
   "+test=reset_alone +seed=6"
   "+test=reset_min +seed=7 +verilator+rand+reset+2"
   "+test=directed +seed=8"
-  "+test=corners +seed=9"
+  "+test=corners,seal_residue +seed=9"
 )
 
 # the design's files in the order of its design description, then the macro models and the bench
diff --git a/tb/unit/clp_lane_tb.sv b/tb/unit/clp_lane_tb.sv
index 8ee1b10..bfac0bf 100644
--- a/tb/unit/clp_lane_tb.sv
+++ b/tb/unit/clp_lane_tb.sv
@@ -41,6 +41,7 @@ module clp_lane_tb;
   logic [PAGE_BITS-1:0] mp_page;
   logic [OFFSET_BITS-1:0] mp_offset;
   logic [SIZE_BITS-1:0] mp_size;
+  logic [5:0] cfg_seal_residue;
   logic cfg_compress_en;
   logic cfg_flush;
   logic cfg_flush_done;
@@ -94,7 +95,7 @@ module clp_lane_tb;
     .mp_page(mp_page),
     .mp_offset(mp_offset),
     .mp_size(mp_size),
-    .cfg_seal_residue(6'd0),
+    .cfg_seal_residue(cfg_seal_residue),
     .cfg_compress_en(cfg_compress_en),
     .cfg_flush(cfg_flush),
     .cfg_flush_done(cfg_flush_done),
@@ -288,6 +289,33 @@ module clp_lane_tb;
     end
   end
 
+  // packing as the updates show it: a line goes at the fill (a raw line at the next 256-bit boundary) when it
+  // fits, else at offset 0 of a new page. Once fewer than 8 x residue bits remain after a line, the next line
+  // goes to a new page.
+  bit pack_open;
+  int pack_slot;
+  int pack_fill;
+  int residue_seals;
+
+  task automatic check_packing(input int index, input int slot, input int offset, input int size);
+    int start;
+    start = (size == 512) ? (pack_fill + 255) / 256 * 256 : pack_fill;
+    if (pack_open && start + size <= 32768) begin
+      if (slot != pack_slot || offset != start)
+        fail($sformatf("line %0d at page %0d offset %0d, expected page %0d offset %0d", index, slot, offset,
+                       pack_slot, start));
+    end else if (offset != 0 || page_used[slot]) begin
+      fail($sformatf("line %0d at page %0d offset %0d, expected a new page at offset 0", index, slot, offset));
+    end
+    pack_open = 1'b1;
+    pack_slot = slot;
+    pack_fill = offset + size;
+    if (32768 - pack_fill < 8 * int'(cfg_seal_residue)) begin
+      pack_open = 1'b0;
+      residue_seals++;
+    end
+  endtask
+
   // remap stand-in: updates, in write order
   always @(posedge clk_core) begin
     int address;
@@ -301,6 +329,7 @@ module clp_lane_tb;
         fail($sformatf("update %0d for address %0d, expected %0d", updated, up_addr, address));
       if (up_poison) begin
         poisoned++;
+        pack_open = 1'b0;
         if (poisoned > empty_answers)
           fail("poisoned line without an empty free list");
       end else begin
@@ -313,6 +342,8 @@ module clp_lane_tb;
           fail($sformatf("raw line %0d at offset %0d", updated, up_offset));
         if (int'(up_offset) + int'(up_size) > 32768)
           fail($sformatf("line %0d crosses the page end", updated));
+        if (slot >= 0 && slot < given_pages)
+          check_packing(updated, slot, int'(up_offset), int'(up_size));
         page_used[slot] = 1'b1;
       end
       table_valid[address] = 1'b1;
@@ -555,11 +586,18 @@ module clp_lane_tb;
     end
     if (guard >= 100000)
       fail("cfg_flush_done missing");
+    pack_open = 1'b0;
     for (int s = 0; s < given_pages; s++)
       if (page_used[s] && !page_drained[s])
         fail($sformatf("flush done before page %0d was written", s));
   endtask
 
+  // the residue changes only with no line in flight and no page open
+  task automatic set_residue(input int bytes);
+    flush();
+    cfg_seal_residue = 6'(bytes);
+  endtask
+
   task automatic run(input int cycles, input bit writes, input bit reads);
     @(negedge clk_core);
     hold_writes = !writes;
@@ -611,6 +649,11 @@ module clp_lane_tb;
     rst_dram_n = 1'b0;
     cfg_flush = 1'b0;
     cfg_compress_en = 1'b1;
+    cfg_seal_residue = 6'd0;
+    pack_open = 1'b0;
+    pack_fill = 0;
+    pack_slot = -1;
+    residue_seals = 0;
     hold_writes = 1'b1;
     hold_reads = 1'b1;
     write_gap_pct = 0;
@@ -640,6 +683,7 @@ module clp_lane_tb;
     flush();
 
     // sustained rates: one line every BEATS_PER_LINE cycles is the target
+    set_residue(24);
     ideal = 1000.0 / real'(BEATS_PER_LINE);
     measure("writes, mixed", 20000, 1'b1, 1'b0, 0.95 * ideal);
     read_pct = 100;
@@ -658,6 +702,7 @@ module clp_lane_tb;
     rq_ready_pct = 70;
     rd_delay_max = 12;
     for (int round = 0; round < 6; round++) begin
+      set_residue((round == 0) ? 0 : ((round == 5) ? 63 : $urandom_range(1, 62)));
       cfg_compress_en = (round != 3);
       run(5000, 1'b1, 1'b1);
       if (round % 2 == 1)
@@ -678,6 +723,7 @@ module clp_lane_tb;
 
     // DRAM reset alone in mid-traffic
     for (int round = 0; round < 4; round++) begin
+      set_residue($urandom_range(0, 63));
       fork
         run(3000, 1'b1, 1'b1);
         begin
@@ -696,7 +742,8 @@ module clp_lane_tb;
              written, reads_done, reads_from_page, reads_aborted, poisoned, given_pages);
     $display("COVER reads of the open page %0d, of its residue row %0d, of the draining page %0d",
              reads_open, reads_residue, reads_draining);
-    if (poisoned == 0 || reads_from_page == 0 || reads_residue == 0 || reads_draining == 0)
+    $display("COVER pages sealed by the residue %0d", residue_seals);
+    if (poisoned == 0 || reads_from_page == 0 || reads_residue == 0 || reads_draining == 0 || residue_seals == 0)
       fail("a lane case was not reached");
     if (errors == 0)
       $display("PASS clp_lane_tb W=%0d lines %0d", WORDS_PER_CYCLE, written);
diff --git a/tb/unit/clp_lane_write_tb.sv b/tb/unit/clp_lane_write_tb.sv
index a6b324a..bff2ffe 100644
--- a/tb/unit/clp_lane_write_tb.sv
+++ b/tb/unit/clp_lane_write_tb.sv
@@ -70,6 +70,7 @@ module clp_lane_write_tb;
   logic seal_valid;
   logic seal_buf;
   logic [PAGE_BITS-1:0] seal_page;
+  logic [5:0] seal_residue;
   logic drain_read;
   logic drain_buf;
   logic [7:0] drain_row;
@@ -142,7 +143,8 @@ module clp_lane_write_tb;
     .residue_data(residue_data),
     .seal_valid(seal_valid),
     .seal_buf(seal_buf),
-    .seal_page(seal_page)
+    .seal_page(seal_page),
+    .seal_residue(seal_residue)
   );
 
   clp_lane_free_page u_free_page (
@@ -295,6 +297,7 @@ module clp_lane_write_tb;
   int cover_over_by_one;
   int cover_raw_exact;
   int cover_raw_seal;
+  int cover_residue_seal;
   int cover_raw_align;
   int cover_raw_align_odd;
   int cover_seal;
@@ -518,6 +521,13 @@ module clp_lane_write_tb;
         model_open = 1'b1;
       end
       model_fill = int'(up_offset) + int'(line_size[index]);
+
+      // the residue only changes with no line in flight, so its value now is the one the line was placed with, and
+      // a page left short of it takes no further line
+      if (32768 - model_fill < 8 * int'(seal_residue)) begin
+        model_open = 1'b0;
+        cover_residue_seal++;
+      end
       line_slot[index] = slot;
       line_offset[index] = int'(up_offset);
       line_stored[index] = 1'b1;
@@ -863,6 +873,47 @@ module clp_lane_write_tb;
     flush();
   endtask
 
+  // Directed lines at a residue, then a line of 4 bits. The last directed line's page must stay open until that
+  // line, also when the residue leaves it short. Once the 4-bit line has opened a new page, the old one must be
+  // written to DRAM with no flush.
+  task automatic residue_directed(input int count, input int residue);
+    int slot;
+    flush();
+    seal_residue = 6'(residue);
+    directed_sizes[count] = 4;
+    directed_len = count;
+    directed_pos = 0;
+    @(negedge clk_core);
+    hold_traffic = 1'b0;
+    while (directed_pos < directed_len)
+      @(posedge clk_core);
+    hold_traffic = 1'b1;
+    while (drive_active)
+      @(posedge clk_core);
+    wait_updates();
+    slot = model_slot;
+    wait_cycles(600);
+    if (page_started[slot] || buf_open == 0)
+      fail($sformatf("residue %0d: page %0d at fill %0d was sealed with no next line or flush", residue, slot, model_fill));
+
+    directed_len = count + 1;
+    @(negedge clk_core);
+    hold_traffic = 1'b0;
+    while (directed_pos < directed_len)
+      @(posedge clk_core);
+    hold_traffic = 1'b1;
+    while (drive_active)
+      @(posedge clk_core);
+    wait_updates();
+    wait_cycles(600);
+    if (model_slot != slot && !page_drained[slot])
+      fail($sformatf("residue %0d: page %0d was not written to DRAM after the next line opened page %0d", residue, slot,
+                     model_slot));
+    directed_len = 0;
+    directed_pos = 0;
+    flush();
+  endtask
+
   task automatic core_reset(input int length);
     @(negedge clk_core);
     rst_core_n = 1'b0;
@@ -934,6 +985,7 @@ module clp_lane_write_tb;
     model_flush_after = -1;
     directed_len = 0;
     directed_pos = 0;
+    seal_residue = 6'd0;
     for (int s = 0; s < MAX_PAGES; s++) begin
       page_drained[s] = 1'b0;
       page_started[s] = 1'b0;
@@ -988,6 +1040,32 @@ module clp_lane_write_tb;
     directed_sizes[63] = 5;
     directed(65);
 
+    // seal on residue: a raw line at 32,000 leaves 256 bits (residue 40 seals, 32 does not), a raw line ends the
+    // page exactly (residue 1 seals, 0 does not), and lines of any size around 8 x 63 bits left
+    for (int i = 0; i < 62; i++)
+      directed_sizes[i] = 512;
+    directed_sizes[62] = 4;
+    directed_sizes[63] = 512;
+    residue_directed(64, 40);
+    residue_directed(64, 32);
+    directed_sizes[62] = 512;
+    residue_directed(64, 1);
+    residue_directed(64, 0);
+    for (int i = 0; i < 63; i++)
+      directed_sizes[i] = 512;
+    directed_sizes[63] = 7;
+    residue_directed(64, 63);
+    directed_sizes[63] = 8;
+    residue_directed(64, 63);
+    directed_sizes[63] = 9;
+    residue_directed(64, 63);
+    for (int k = 0; k < 6; k++) begin
+      for (int i = 0; i < 200; i++)
+        directed_sizes[i] = $urandom_range(4, 511);
+      residue_directed(200, $urandom_range(1, 63));
+    end
+    seal_residue = 6'd0;
+
     // rows ending exactly at 128
     for (int i = 0; i < 200; i++)
       directed_sizes[i] = (i % 3 == 0) ? 128 : ((i % 3 == 1) ? 256 : 384);
@@ -1009,9 +1087,11 @@ module clp_lane_write_tb;
     read_pct = 30;
     fp_max_delay = 12;
     for (int round = 0; round < 6; round++) begin
+      seal_residue = 6'((round == 5) ? 63 : $urandom_range(0, 62));
       run_lines(1000);
       flush();
     end
+    seal_residue = 6'd24;
 
     // reads with a slow drain, so that pins hold buffers
     wr_ready_pct = 40;
@@ -1147,12 +1227,13 @@ module clp_lane_write_tb;
              cover_read_open, cover_read_residue, cover_read_draining, cover_open_wait, cover_dram_restart,
              poisoned, used_pages);
     $display("COVER pinned buffer waits %0d", cover_pin_wait);
+    $display("COVER pages sealed by the residue %0d", cover_residue_seal);
     $display("COVER residue row ahead of a raw line: stalls %0d, idle writes %0d, with the last chunk %0d",
              cover_align_stall, cover_early_flush, cover_early_close);
     if (cover_exact_fill == 0 || cover_over_by_one == 0 || cover_raw_exact == 0 || cover_raw_seal == 0 ||
         cover_raw_align_odd == 0 || cover_read_residue == 0 || cover_read_draining == 0 || poisoned == 0 ||
         cover_dram_restart == 0 || cover_align_stall == 0 || cover_early_flush == 0 || cover_early_close == 0 ||
-        cover_pin_wait == 0)
+        cover_pin_wait == 0 || cover_residue_seal == 0)
       fail("a packer case was not reached");
     if (errors == 0)
       $display("PASS clp_lane_write_tb lines %0d", gen_count);
