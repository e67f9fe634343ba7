Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each found fault is listed with its failing case, its severity, the fix that the plan took, and the test or run that covers it. A second set of cases, R2-1 to R2-5, was found later by reading the plan and the requirements, and R3-1 by the workload run of the system bench, which changed the plan's write hub. A test named here is a run of the system testbench (tb/clp_tb.sv, selected by +test=NAME) unless another file is named. A cell that reads "planned" names a run that needs a routed database, which does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The remap key left out the lane bits. A write of 0x400 (lane 0) and then 0x401 (lane 1) fell in one set with one tag, so the second update overwrote the first and a read of 0x400 returned a lane-1 page.
     - high
     - The set is address bits [7:0] and the tag bits [31:8]. ``rm_`` carries the whole address.
     - bench run basic (neighbouring lines of all four lanes); messages model with two lanes
   * - DR-02
     - The single-port tag row without a write mask was written for dirty bits and allocations, so an update took the next op's tag read, two allocations to one set a cycle apart lost a tag, and a lookup read the entry of a line that had just taken its way.
     - high
     - Valid bits in the tag row, the dirty bit in the data entry, the tag row written only at allocation. An allocation takes a bubble for its tag write and one for its victim read. Younger ops are replayed (see R2-2).
     - remap pipeline model (P1); bench run remap; remap unit bench
   * - DR-03
     - With lookups queued behind updates at one op a cycle, a hit took 10 or more cycles under load against the limit of 7, and the allocation bubbles cut streaming writes beyond the cache.
     - high
     - Lookups go ahead of waiting updates, an update never passes an earlier lookup, and the rates of allocation and write-back are stated. The throughput window has at most 1,024 resident lines.
     - scripts/check_hit_latency.sh (7 cycles); bench run workload (512 lines per 1,000 cycles); bench run remap (out-of-cache rates 251 and 88)
   * - DR-04
     - A raw line with a header spans three beats and five rows, so four lanes read 0.67 line a cycle and a raw page filled faster than it drained.
     - high
     - Raw lines carry no header, start on a 256-bit boundary and are known by their size of 512. The read rate of codes 4 and 6 is stated.
     - bench run rates (raw writes 500, raw reads 514 lines per 1,000 cycles)
   * - DR-05
     - An empty free-page list stalled the seal, the lane and ``hw_``, so the configuration write that refills it could never enter.
     - high
     - An empty list never holds ``hw_``. The line is poisoned and counted, a later read returns POISON, and a low-water flag warns first.
     - bench run poison
   * - DR-06
     - A divider held in reset stopped clk_dram before the pipelined reset reached its flops, and stayed unknown in four-state simulation.
     - high
     - The divider is never held in reset. A one-cycle clear from a clk_core synchronizer of both resets fixes its phase, and the minimum rst_dram_n length covers it.
     - scripts/check_reset_x.sh; bench run reset_min
   * - DR-07
     - No port carried clk_dram, so a channel front end dividing clk_core itself could take the wrong edge.
     - high
     - clk_dram is forwarded on clk_dram_ch0 to clk_dram_ch3 and clk_dram_rm, as generated clocks on the output ports, and its phase after reset and after shift is specified.
     - bench check of the forwarded clocks' phase on every run; planned: timing of the forwarded clocks after the clock tree
   * - DR-08
     - SRAM contents survive reset, so stale valid dirty tags after rst_core_n, or random ones at power-up, wrote back garbage.
     - high
     - After rst_core_n the remap writes all 256 tag rows invalid with ``lk_`` and ``upN_`` not ready. A core reset discards mappings that were not written back, and a flush must precede a planned one.
     - bench runs reset_alone and persist
   * - DR-09
     - ``mp_`` had no flow control, so a read stream to one lane overflowed its mapping queue.
     - medium
     - The top keeps mapping credits for each lane and holds a read at ingress while its lane has none.
     - bench run basic (288 reads on one lane); bench run basic credit check (12 requests)
   * - DR-10
     - The 84 um SRAMs left no north or south third of a 96 um lane for the compressor or the read side.
     - medium
     - The lane is laid out west to east: compressor, SRAM pair with the shifter channel, then drain, read issue and decompressor.
     - runs/placement_1.rst picture; scripts/check_floorplan.tcl
   * - DR-11
     - Bands of 18 um gave too few M4 and M6 tracks for the link, scan and test wires at the busiest cut.
     - medium
     - Bands of about 22 um. The outline becomes about 830 x 144 um, 5.8:1 against the required 7:1.
     - outline derivation in the specification; planned: global-route congestion of the top
   * - DR-12
     - The top's buffers, port buffers, repeaters and clock tree exceed the 10,000-cell estimate.
     - medium
     - Estimate corrected to about 12,000 synthesized and 20,000 placed cells. The first synthesis decides.
     - runs/first_synthesis.rst (the top synthesizes to 34,376 cells, open in signoff/pending)
   * - DR-13
     - A residue compare after the remainder adds six gate levels to the one-cycle fill-pointer loop.
     - medium
     - The seal is the carry out of the fill plus an operand computed a stage earlier. See R2-4 for the first ECO.
     - scripts/seal_loop.tcl on the lane's final layout at SS: +263.2 ps on revision A and +194.4 ps after the first ECO, against the 80 ps planned for it (ECOs of revision B, ECO 1)
   * - DR-14
     - The ``hw_`` group is 548 bits, not 546.
     - low
     - Corrected.
     - port table in the interface document
   * - DR-15
     - The platform's fakeram models OR each write into the old word, so a reused buffer read OR-ed data.
     - low
     - The SRAM wrappers carry their own simulation models, named as the macros.
     - sim/fakeram_256x128.v, sim/fakeram_256x64.v, sim/fakeram7_256x32.v; bench runs remap and persist, which reuse pages, entries and free-list slots
   * - R2-1
     - A flush wrote back the mappings but left the open pages in the lanes, so a core reset after the flush lost up to 4 KB a lane, and the line read back from DRAM was stale with good status.
     - high
     - A flush holds new operations, waits for writes in flight, seals and drains every open page, then writes back every dirty entry.
     - messages model (M1, failing variant kept as a switch); bench run persist
   * - R2-2
     - Replaying only younger ops of the allocating set let a later lookup of another set overtake an earlier one for the same lane, so the lane returned the two lines swapped with good status.
     - high
     - On an allocation or a lookup miss every younger op is replayed or stalled in its order, whatever its set. The pipeline model has two sets of one lane.
     - remap pipeline model (P3, failing variant kept as a switch); bench run remap; remap unit bench
   * - R2-3
     - Beats owed by a neighbour when one clock domain was reset alone were taken as the data of later reads, offsetting every later read of the lane.
     - high
     - The channel front ends and the backing store share rst_dram_n. After rst_core_n alone the clk_dram side discards the beats still owed.
     - messages model (M2 to M5); bench run reset_alone
   * - R2-4
     - Adding 8 x residue to the seal operand gives wrong seals for raw lines: a line that must seal does not, and one that fits moves to the next page.
     - medium
     - The first ECO keeps the overflow carry and ORs it with a parallel carry from the registered fill plus 8 x residue.
     - the first ECO's equivalence (signoff/clp_lane_seal_residue.toml, equiv) and the system bench's directed ECO 1 cases of the design review, which fail on revision A (ECOs of revision B, ECO 1; Revision B benches)
   * - R2-5
     - Hold on functional paths was never checked with the test clock selected, so capture between clk_dram and clk_core could fail at any test frequency.
     - medium
     - The shift constraints fix only test_mode by case analysis and leave scan_en free, so capture paths are timed for hold with the test clock.
     - constraints/clp_top.shift.sdc leaves scan_en free; planned: shift-mode hold at SS and FF after routing
   * - R3-1
     - With one line buffer per lane in the write hub and a drain that had priority over reads on the draining buffer, the workload reached 391 lines per 1,000 cycles at one word a cycle against 475: ``hw_`` was held in 61% of the window, mostly by writes waiting for their lane's single buffer, while reads of the draining page waited up to 1,481 cycles for the drain.
     - high
     - The write hub holds two lines per lane, and reads come before the drain on the draining buffer. The workload reaches 512.
     - bench run test=workload (FIGURE lines_per_kcycle)

The top's third implementation, around its data flow and its clock clusters, was reviewed in draft by one reader who had no part in it and was given the requirements, the plan and the top's records. The cases TR-1 to TR-5 are the faults found, and the plan took each fix before the work started.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - TR-1
     - Write slices over each lane, fed by the 548-bit ``hw_`` word broadcast along the north band with host pins spread over lane 1, the remap and lane 2, put about 920 wires across the cut between lane 1 and the remap. The north band gives about 820 M4 and M6 tracks there.
     - high
     - The write hub stays at the middle of the north band with its narrow ``lw_`` links, and host pins spread only as far as the cut counts allow.
     - the specification's cut table; global route of the placed top with the partitions blocked on M2 to M6 (runs/top_place3.rst: no overflow at the write hub's cut on the third layout)
   * - TR-2
     - A read hub in the south band whose line buffers shift each beat from slot to slot carries 256 wires across every word boundary. With the ``lr_``, ``up_`` and ``fp_`` links that is about 610 wires at the busiest south cut against about 500 tracks.
     - medium
     - The split of the bands follows from the cut counts, and each beat can be written straight into its own slot where the cut table asks for it.
     - the specification's cut table; global route of the placed top (runs/top_place3.rst)
   * - TR-3
     - ``hw_`` and ``hr_`` port registers on two trees with different targets miss the host port skew of 47.05 ps. The second layout measured 55.3 ps, with the ``hr_`` skid registers 140 to 170 ps late.
     - high
     - Every ``hw_`` and ``hr_`` port register is in one clock cluster with one target. A clock gate whose group spans more than about 100 um is cloned for each part.
     - host port skew at the tree stage (runs/top_attempt3.rst, 14.4 ps at most from the mean); the sign-off clocks group on the routed top of the third attempt (runs/top_attempt3c.rst): 25.1 ps at SS over 1,065 port registers, 18.1 ps at TT, 14.4 ps at FF, clock slew 38.0 ps at TT (passed)
   * - TR-4
     - A routing gate that asks only for no overflow and setup within 47 ps lets a layout through whose fast hold repair stopped at its buffer cap (-106 and -112.7 ps left). On the routed top the fix stage then inserted about 2,200 buffers, and the incremental global route of 20,032 nets did not end, leaving 792 slew misses.
     - high
     - Detailed routing starts only with hold met at SS and FF without reaching the buffer cap and with no slew or capacitance miss, on global-route parasitics. Otherwise the design is routed again from the legalized placement.
     - flow/clp_top/gate.tcl and its records (runs/top_attempt3.rst: both gates missed, so the layout was not routed)
   * - TR-5
     - Only the ``lw_`` stages belonged to a clock cluster. The worst hold path of the second layout (-204.6 ps at FF) runs from lane 1's fp_page stage into lane 2's remap_up_addr scan input, both outside any cluster.
     - medium
     - Each lane has one cluster holding all of its link stages in both bands and its reset fan-out, and the top's scan chains are stitched within clusters.
     - FF hold endpoints before repair (runs/top_clock3.rst, 5,122 to 1,854); the sign-off slack group on the routed top of the third attempt (runs/top_attempt3c.rst): hold -5.8 ps at FF in function mode on 4 endpoints (two registers of the lookup's value store, and the remap's outputs into lane 2's fp_page stage, -4.9 ps, and the lookup's valid register, -1.2 ps), and -14.4 ps in shift mode on 226 channel inputs into the lanes (open)

The fix stage's balance round on the routed top's clock (specification, Clock tree of the top) was reviewed by one reader who had no part in it, given the requirements, the architecture's clocks and the changed specification. The cases TB-1 to TB-8 are what was found, and the column on the right names the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 26 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - TB-1
     - The partitions' views carry no path between their two clock pins, so neither the round nor the top's slack group sees the paths that the round is meant to mend. The records gave the remap's gap as 264 ps (third attempt, derated edges at the first buffers inside) and 90 ps (fourth run, at the pins), and the flat hold miss had not moved between them.
     - high
     - Flat timing of the whole hierarchy at SS, TT and FF in both modes on every routed top; the 264 ps are explained in the fourth run's record.
     - Flat timing of the balanced top (runs/top_balance.rst): the remap's write buffer into its backing store passes, and hold -35.0 ps at SS stays on other paths between a partition's two clocks (open, pending row top_flat_timing)
   * - TB-2
     - In shift mode the test mux passes clk_core from the trunk's end, so a partition's clk_dram pin arrives earlier than in function mode by the divider gate's delay, and paths inside a partition from clk_dram into clk_core lose that much hold.
     - medium
     - None beyond the run: the round balances function mode.
     - Flat timing in shift mode on the balanced top (runs/top_balance.rst): hold -28.1 ps at SS, -28.6 ps at TT and -31.5 ps at FF, worst in lane 0's drain (open)
   * - TB-3
     - The forwarded clocks leave the spine ahead of a pin's delay buffers, so moving a partition's clk_dram pin moves its ``pgN_`` or ``rm_`` data against its forwarded clock. The top's constraints time these ports on clk_dram's mean arrival, and the views' forwarded-clock arcs are listed as unusable, so no handed-over view shows it.
     - medium
     - The integration notes state the change and give the measured skew. The top's views now carry the forwarded clocks' arcs from clk_core (runs/top_views.rst).
     - scripts/report_forwarded_clocks.sh (make report-forwarded-clocks, in make own-checks) on the balanced top: each forwarded clock leads its port registers by 163.9 to 251.9 ps at SS and 91.2 to 147.3 ps at FF (runs/forwarded_clocks.rst). The specification gives no limit, so the figures are stated, not judged; not run on a top made with the closing stage
   * - TB-4
     - A move is rounded to whole buffers of about 23 ps, a chain may hold fewer removable buffers than the plan asks for, and the reroutes after the round can move the pins again, with nothing that fails the stage.
     - medium
     - The round logs each shortfall, and every slow round reports each partition's two pins and every root again.
     - The slow rounds' reports of every group (runs/top_balance.rst): after the last reroute at SS a partition's two pins stood -22.5 to +7.5 ps apart and the clk_core groups within 23.6 ps; no tolerance fails the stage (open)
   * - TB-5
     - The clk_dram path holds the divider's gate and the test mux where the clk_core path has buffers only, so pins level at SS can part at FF.
     - medium
     - None beyond the run.
     - Flat timing at FF on the balanced top (runs/top_balance.rst): hold -34.1 ps in function mode, among them the remap's backing store into its miss unit at -18.7 ps (open)
   * - TB-6
     - The divider's register sits below the remap's clk_core root and its gate at the trunk's end, so a buffer added in front of that root takes about 23 ps from the enable's setup at the gate.
     - low
     - None beyond the run; this round took one buffer away from that root.
     - The sign-off slack group at SS on the balanced top (runs/top_balance.rst): its report lists the five worst endpoints, all the read hub's response gates, so the divider's gate was not read among the 51 that miss
   * - TB-7
     - Host port skew is counted against the mean of all the top's clk_core registers, and each root is rounded on its own, so the host cluster's offset can move by most of a buffer step.
     - medium
     - None beyond the run.
     - The clocks group of the balanced top's sign-off timing run (runs/top_balance.rst): passed, host port skew 23.5 ps at SS against 47.05 ps
   * - TB-8
     - A partition counts as its pin plus its slow view's max_clock_tree_path, while the link stages exchange data with its port registers, which can stand earlier by the spread of its own tree.
     - low
     - Not changed: the tree stage uses the same measure.
     - open: the partitions' port-register arrivals against their insertion delays were not measured

The top's closing stage (specification, Clock tree of the top) was reviewed by one reader who had no part in it, given the requirements, the architecture's clocks, modes and budgets, the changed scripts and the fix stage they follow. The cases TC-1 to TC-8 are what was found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 26 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - TC-1
     - Nothing times the delivered layout at FF once the fast rounds have routed it again, and a last slow round that starts can take hold delay away (its setup repair may remove buffers) and route again, so the stage can undo its own hold repair without failing.
     - high
     - The last slow round keeps every buffer (-skip_buffer_removal) and takes no hold buffer off.
     - make's top at b1cd7ba (whole sign-off run, runs/top_close.rst): the slack group passes at FF in both modes, hold +8.8 ps
   * - TC-2
     - A hold buffer taken off a setup path takes its delay from every load behind it, other registers and shift paths among them, and no round repairs hold at SS.
     - high
     - None beyond the fast rounds at FF.
     - open: the sign-off's hold slack at SS and FF in both modes
   * - TC-3
     - A miss seen only in shift mode (slew on the scan enable or the gates' test enables, hold at SS) starts no round.
     - medium
     - The closing rounds leave the scan enable's nets alone (commit 78f91e3).
     - open: the sign-off's electrical group and hold at SS in shift mode
   * - TC-4
     - A round that routes again moves the clock's wires, and no round looks at the clock: the balance round's pin pairs, host port skew and clock slew at TT can move, and TT is never timed.
     - medium
     - None beyond the run.
     - open: the sign-off's clocks group and flat timing on the stage's layout
   * - TC-5
     - The rounds time a design other than the sign-off's: each one-corner session finds its own reference register for the port budgets, and the final stage's extraction, which is handed off, is not the rounds'.
     - medium
     - The rounds read the parasitics before the SDC, which gave the sign-off's -70.3 ps on hr_ready (runs/top_close.rst); the vias' resistance is the database's in both.
     - hr_ready read at -70.3 ps by the slow round and by the sign-off on the same layout (runs/top_close.rst)
   * - TC-6
     - The list of setup-critical nets is written on estimated parasitics of the changed nets and goes stale when later repairs split them; where a whole hold path is on it, the second repair puts buffers back on the shared net.
     - medium
     - The second repair runs only where the first leaves hold under its margin.
     - The fast rounds of trials 1 and 2 met hold without the second repair (runs/top_close.rst)
   * - TC-7
     - One stop of the detailed router blocks the top's GDS, revision B's top, the hand-off and make signoff.
     - medium
     - A stopped incremental route falls back to the full route on the kept guides.
     - Trials 3 and 4 (runs/top_close.rst): the incremental route stopped on DRT-1231 and the full route followed
   * - TC-8
     - A round's decision to repair is a threshold, so another build, thread count or tie can route the whole top again and give another layout.
     - low
     - The stage runs at the top's pinned thread count.
     - open: a second make from a clean checkout

The closing stage's clock-gate skew (flow/clp_top/gate_skew.tcl, specification, Clock tree of the top) was reviewed by one reader who had no part in it, given the requirements, the architecture's clocks, modes, scan and budgets, the specification's clock sections, the change, the gated RTL and both constraints of the top. The cases GS-1 to GS-7 are what was found; the first trial of the change had run its skew step before the review and is not the fixed version.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 26 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - GS-1
     - The read hub's response gates clock the ``hr_`` port registers: delayed by up to 46 ps at SS they leave the host's single target (host port skew 23.5 of 47.05 ps on the balanced top), and the thousands of registers moved shift the mean arrival from which the port budgets count.
     - high
     - A gate whose registers take a path from an input port or drive one to an output port keeps its clock (port_registers in gate_skew.tcl).
     - on trial 7's layout (sign-off --only slack,electrical,clocks, runs/top_close.rst): host port skew 28.0 ps at SS against 47.05 ps, slack passes on every port; on make's top at b1cd7ba the whole sign-off run passes slack, electrical and clocks (setup +12.1 ps at SS, hold +8.8 ps at FF, host port skew 27.7 ps at SS, clock slew 38.5 ps at TT; runs/top_close.rst)
   * - GS-2
     - The hold that the skew takes from the paths into the gated registers is repaired where the repair first finds a failing driver, which for the check and response registers is skid_valid, a net that also feeds the gates' enables: the repair can spend the enables' gain.
     - high
     - The hold repair at SS closes the nets of setup paths under 50 ps and keeps 20 ps of setup, as the fast rounds' first repair does.
     - on trial 7's layout (sign-off --only slack,electrical,clocks, runs/top_close.rst): the slack group passes at SS, TT and FF in both modes (setup +11.0 ps at SS, hold +8.5 ps at FF); on make's top at b1cd7ba the whole sign-off run passes slack, electrical and clocks (setup +12.1 ps at SS, hold +8.8 ps at FF, host port skew 27.7 ps at SS, clock slew 38.5 ps at TT; runs/top_close.rst)
   * - GS-3
     - The selection passed its 20 ps threshold in seconds to find_timing_paths, which reads it in the SDC's unit (ps), so only enables that already missed got skew.
     - medium
     - The threshold is passed in ps.
     - the first round's "gate skew:" lines against its enable endpoints between 0 and 20 ps
   * - GS-4
     - Shift mode keeps the skew: each chain that enters a skewed register from one that is not loses the skew from its scan-input hold, and no round times hold at SS in shift mode (TC-3).
     - medium
     - None beyond the run.
     - on trial 7's layout (sign-off --only slack,electrical,clocks, runs/top_close.rst): hold in shift mode +18.8 ps at SS, +17.3 ps at TT, +8.5 ps at FF; on make's top at b1cd7ba the whole sign-off run passes slack, electrical and clocks (setup +12.1 ps at SS, hold +8.8 ps at FF, host port skew 27.7 ps at SS, clock slew 38.5 ps at TT; runs/top_close.rst)
   * - GS-5
     - The bound on the skew (the setup that the gated registers launch with) is read once at SS in function mode before the repairs and the route, and a gate with no register below it had no bound: the divider's gate, if its enable came under the threshold, would move all of clk_dram.
     - medium
     - A gate over anything other than flops (a partition's pin, the clock mux, a macro) keeps its clock.
     - open: the per-gate "gate skew:" lines and flat timing of the whole hierarchy in both modes
   * - GS-6
     - The new buffers' nets stay signal nets, so the global router gives them signal layers, and no later round can take back a skew that a route made needless; clock slew at TT is not timed in the stage.
     - low
     - The new nets are typed as clock nets.
     - on trial 7's layout (sign-off --only slack,electrical,clocks, runs/top_close.rst): clock slew 39.2 ps at TT against 60 ps; on make's top at b1cd7ba the whole sign-off run passes slack, electrical and clocks (setup +12.1 ps at SS, hold +8.8 ps at FF, host port skew 27.7 ps at SS, clock slew 38.5 ps at TT; runs/top_close.rst)
   * - GS-7
     - Each gate's buffer count rounds a slack that moves with every route, so another build or thread count can give another tree; and the closing stage's layout is not the one that the final stage hands off.
     - low
     - The stage runs at a pinned thread count; the final stage reads the fix stage's database until the closing stage is in its path, as runs/top_close.rst now says.
     - open: a second make from a clean checkout

The closing stage's parasitics source and its threshold-voltage step (flow/clp_top/close_round.tcl, flow/clp_top/close_vt.tcl; runs/top_close.rst, trial 7) were reviewed by one reader who had no part in them, given the requirements, the architecture's clocks, modes, threshold-voltage use, scan, budgets and sign-off, the specification's closing-stage sections, the change and its context (settings, final stage, constraints, the earlier TC and GS cases). The cases VT-1 to VT-8 are what was found; the reader ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 26 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - VT-1
     - The undos at FF put back cells that setup or slew at SS needed, and the step's last figures were FF's, so a miss at SS on the stage's layout went unreported.
     - high
     - A last session at SS (vt_check) gives setup, hold, slew and capacitance after the undos.
     - the vt_check line of trial 7's step (+11.0 ps, 0 slew pins) and on trial 7's layout (sign-off --only slack,electrical,clocks, runs/top_close.rst): slack and electrical pass; on make's top at b1cd7ba the whole sign-off run passes slack, electrical and clocks (setup +12.1 ps at SS, hold +8.8 ps at FF, host port skew 27.7 ps at SS, clock slew 38.5 ps at TT; runs/top_close.rst)
   * - VT-2
     - A path's pins run back to the clock source, and the only guard was a net typed CLOCK, which the balance and delay buffers' nets are not: tree buffers could go to SL, moving a partition's clk_core against its clk_dram, host port skew, clock slew and the mean arrival behind the port budgets.
     - high
     - Instances with a pin on the clock network of the path (sta::is_clock), nets with a clock pin, and sequential cells are left out.
     - on trial 7's layout (sign-off --only slack,electrical,clocks, runs/top_close.rst): the clocks group passes (port skew 28.0 ps, clock slew 39.2 ps), and none of its seven swaps is a clock cell; on make's top at b1cd7ba the step made no swap and clocks passes (port skew 27.7 ps, clock slew 38.5 ps); flat timing fails as on the balanced top (hold -35.6 ps), from the partitions' two clocks
   * - VT-3
     - Hold buffers on a setup path could go to SL and give back hold that the fast rounds bought to 10 ps, with 3 ps at FF and 0 ps at SS as the only bound; setup is left at 5 ps against the rounds' 20 ps.
     - medium
     - Hold buffers (hold*, HB*) keep their flavour.
     - on trial 7's layout (sign-off --only slack,electrical,clocks, runs/top_close.rst): slack passes at SS and FF in both modes; trial 7's step swapped no hold buffer (its 7 swaps are listed in runs/top_close.rst)
   * - VT-4
     - SS in shift mode and TT are never loaded by the step, and scan inputs share the functional QN nets, so a swapped buffer there also speeds a shift path.
     - medium
     - None beyond the run.
     - on trial 7's layout (sign-off --only slack,electrical,clocks, runs/top_close.rst): slack and electrical pass at SS, TT and FF in both modes; on make's top at b1cd7ba the whole sign-off run passes slack, electrical and clocks (setup +12.1 ps at SS, hold +8.8 ps at FF, host port skew 27.7 ps at SS, clock slew 38.5 ps at TT; runs/top_close.rst)
   * - VT-5
     - The placement estimate is pessimistic on long changed nets (0.173 fF and 0.032 ohm per um in setRC against 0.012 to 0.020 ohm per um on M4 to M7; 18.8 fF estimated against 10.7 fF extracted), so the slow rounds over-buffer the north band and the fast rounds credit hold nets with wire delay that the route does not give.
     - medium
     - None beyond the run.
     - each round's figures against the next round's extraction (runs/top_close.rst, trial 7); make's top at b1cd7ba: the sign-off's slack group passes at FF in both modes (hold +8.8 ps, whole sign-off run)
   * - VT-6
     - A driver swapped for slew loads its own driver a little more (BUFx2's input 0.533 fF in SL against 0.520 fF in L), one pass gains only a few percent and leaves pins just under the limit where the rounds keep 20%, and a changed report format would make the parse find nothing.
     - low
     - None beyond the run; the step prints how many pins it listed against the violation count.
     - on trial 7's layout (sign-off --only slack,electrical,clocks, runs/top_close.rst): electrical passes, worst slew 314.3 ps against 320 ps (a gate's SE pin, not a swapped driver); on make's top at b1cd7ba the whole sign-off run passes slack, electrical and clocks (setup +12.1 ps at SS, hold +8.8 ps at FF, host port skew 27.7 ps at SS, clock slew 38.5 ps at TT; runs/top_close.rst)
   * - VT-7
     - The undo reads only the worst path of each endpoint: after ten setup passes it can take five passes on one endpoint and then stop the stage, and it also reverts swapped cells that did not cause the miss.
     - low
     - None beyond the run.
     - the undo lines of close_vt_fast.log and close_vt_fast_shift.log
   * - VT-8
     - No cap bounds the swap count, and an SL BUFx2 leaks about 100 times an R one at TT.
     - low
     - None beyond the run.
     - SLVT share of trial 7's top 0.65% (scripts/check_slvt.tcl through make check-slvt in the trial's worktree) and of make's top at b1cd7ba 0.54%; a TT leakage report not run
