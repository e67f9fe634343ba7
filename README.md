# Tonguefish-CLP

Tonguefish-CLP is the compressed line packer of a CXL memory-expansion controller. It compresses each 64-byte host line into the smallest of seven encodings or stores it raw, packs it bit-aligned into the open 4 KB page of one of four lanes, writes sealed pages to the lane's DRAM channel, and keeps the page, offset and size of every line in a four-way remap cache with SEC-DED. Reads return in request order. The block is implemented in ASAP7 at 1.0625 GHz (941 ps) as a top level, clp_top, holding four hardened lanes (clp_lane) and one hardened remap partition (clp_remap) with 14 SRAMs.

![clp_lane routed](runs/img/clp_lane_final.png)

It is **not signed off**. The partitions are frozen as revision A and both say SIGNOFF PASS on the flow of commit c10f3c0. The top is re-implemented around its data flow and clock (its third layout). Its third attempt was made by make from the tree stage to the GDS and had its first sign-off run (runs/top_attempt3c.rst): the deck, routing, LVS, static drop, clocks (host port skew 25.1 ps) and levels pass; setup misses by 150 ps and hold by 14.4 ps, with 137 slew pins, on causes found in that run and fixed in the committed flow, whose run had not ended at landing. Of revision B's ECOs, ECO 1 has SIGNOFF PASS on the lane; ECO 2 misses its cell budget and setup (runs/eco.rst). The figures below name their runs, and signoff/pending lists every open item.

RTL freeze: the RTL is frozen at commit fa1b213 ("Timing fix stage on the routed database"). A later RTL change needs a reason from a report, a review or a failing test, written in its commit and run record.

Netlist freeze of the partitions (revision A): clp_lane and clp_remap are frozen as built by make from commit c10f3c0, with the lane's spare cells; both have SIGNOFF PASS on that flow (runs/revision_a.rst). After the freeze a partition changes only for a reason from a report, a review or a failing test, written in its commit and run record. The ECOs of revision B start from these databases.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk_core period | 941 ps (1.0627 GHz) | constrained at 941.0 ps in every SDC | constraints/ |
| setup and hold slack, routed, worst corner | 0 | lane +8.7 / +1.4 ps, remap +14.5 / +9.1 ps (revision A); ECO 1's lane +8.6 / +8.0 ps; **top setup -150.0 ps at SS, hold -14.4 ps at FF in shift mode and -5.8 ps in function mode** (third layout, third attempt) | partitions' whole runs (runs/revision_a.rst), runs/eco.rst, sign-off run without the deck in runs/top_attempt3c.rst |
| top slack after its clock tree and hold repair, global route, SS setup / SS hold / FF hold | setup -47 ps, hold 0 (the gate before routing) | third attempt: -21.8 / +15.6 / -9.2 ps, 14 slew and capacitance pins, 4,754 hold buffers and 1,576 delay cells (missed); second attempt: -11.9 / +4.8 / -3.8 ps with about 2,170; 14,790 buffers on the second layout | runs/top_attempt3c.rst, runs/top_attempt3b.rst |
| top at placement, global route with the partitions blocked, SS, ideal clocks | no overflow, setup -47 ps | third layout, second attempt: no overflow, setup -41.5 ps (met); -517.9 ps in the first attempt, whose global route halved M7 over the partitions | runs/top_attempt3b.rst, runs/top_grt.rst |
| throughput, lines per 1,000 cycles per word | at least 475 | 512 (W = 1) | bench run test=workload |
| remap hit to the farthest lane | at most 7 cycles | 7 | scripts/check_hit_latency.sh |
| lane cells (planned 50,000; limit 75,000 synthesized) | | 35,567 synthesized, 39,258 placed with spares, scan, tree and repair | lane's whole run, revision A |
| remap cells (planned 38,000; limit 57,000 synthesized) | | 16,669 synthesized, 20,017 placed | remap's whole run, revision A |
| top cells (planned 36,000; limit 54,000 synthesized) | | 34,376 (buffers and ties aside) | signoff --only size |
| placed cells of the whole block | about 129,000 (requirements' estimate) | 181,280 as the sign-off's levels check counts them (third layout, third attempt); four lanes of 39,258, the remap's 20,017 and the top's 51,378 by the stage reports | sign-off run without the deck (runs/top_attempt3c.rst), whole runs |
| utilization, start and final | lane 44%, remap 50% at start | lane 43.7% / 46.8%, remap 50.1% / 52.7%, top 64.6% / 65.8% (first layout) | scripts/check_utilization.sh, whole runs |
| static drop per rail | 1.0% per partition, 2.0% top | lane 0.52%, remap 0.91% (worst rail, revision A); **top 1.45% VDD, 1.36% VSS** (third layout, third attempt, grid of flow/clp_top/pdn.tcl) | whole runs, runs/top_attempt3c.rst |
| host port skew at SS, clk_core | 47.05 ps | top 25.1 ps (third layout, third attempt; 74.3 ps on the first layout, 55.3 ps on the second); clock slew 38.0 ps at TT against 60 | runs/top_attempt3c.rst |
| SLVT share | at most 25% | lane 0.2%, remap 0.12%, top 0.2% | stage reports, scripts/check_slvt.tcl |
| channels between partitions | at most 12 um | 10.8 um | flow/clp_top/floorplan.tcl, check_floorplan |
| outline | strip of about 7:1 | 1021.25 x 152.28 um, 6.7:1 (north band 33.48 um, south band 20.52 um, doc/specification.rst) | flow/clp_top/floorplan.tcl |
| coverage, lines and branches | 90% | lane 99.7% / 99.7%, remap 99.6% / 98.3% | partitions' whole runs, revision A |
| mutants | 85% and 70% | lane 100% / 95%, remap 93.3% / 100% | partitions' whole runs, revision A |
| DRC, LVS, routing | clean | lane and remap clean (revision A, ECO 1); top, third layout, third attempt: the deck passes (330 of 1,648 windows, 258 rules), routing and LVS pass (0 violations, shorts and opens); the second layout had 1,953 router violations and 126 LVS shorts | whole runs, runs/top_attempt3c.rst, runs/top_pass.rst |

## Status

Closed: specification and interface, the Murphi models, reference model and system testbench, RTL (frozen), constraints of both modes, the flow from synthesis to GDS and views in make for every level, the partitions (revision A, SIGNOFF PASS for clp_lane and clp_remap on the flow of c10f3c0, netlist freeze declared above), the lane's spare cells, and the own checks with their bad inputs: on the final netlists of the third top layout's third attempt scan shift through all 42 chains (longest 3,183 flops), four-state reset simulation at RTL and gate level, SLVT share and utilization pass; the remap hit latency and floorplan checks read the RTL and the floorplans, which did not change, and passed when last run (first top layout). Flat timing of the whole hierarchy runs and fails with the top's figures. Revision B's RTL, bench, model and document patches (eco/) apply by make eco-sources, and every run of the system testbench and the unit benches passes in both revision-B trees (runs/revision_b_bench.rst). ECO 1 is signed off on the lane as a scripted stage on revision A's routed database (SIGNOFF PASS, runs/eco.rst), and the seal loop's routed slack is recorded for the design review (+263.2 ps on revision A, +194.4 ps after ECO 1).

The whole block's placed cells (about 228,000 by the stage reports, 181,280 as the sign-off's levels check counts them on the third attempt) are far above the requirements' estimate of about 129,000. The lane synthesizes to 35,567 cells at WORDS_PER_CYCLE = 1, the smallest setting that meets the throughput goal, against the 25,000 the estimate assumed, and four lanes carry that. The top's line buffering follows from the 64-bit lane links: the write hub holds two 512-bit lines for each lane and the read hub one. Nothing was padded or cut to move a count.

Open (signoff/pending, runs/):

- The top, third layout, third attempt (runs/top_attempt3c.rst): made by make from the tree stage (tree and routing on the scripts of commit 13ed152, fix stage on those of 6b01f99), routed with 0 router violations, repaired by the fix stage with two routes from placement after DRT-1231 stops. Its first sign-off run, in two parts (every group but the deck, and the deck), passes the deck, routing, LVS, static drop, clocks and levels; it misses setup by 150 ps at SS (102 endpoints), hold by 5.8 ps at FF in function mode and 14.4 ps in shift mode (226 channel inputs), with 137 slew and 4 capacitance pins. The causes are found in that run: repair_design took delay cells as wire repeaters, the fix stage's repair left the clock gates' test enables under case analysis, and no round timed shift mode. The fixes are committed (c9ae7ea to 0c8d6aa); their run by make ended after the landing and its sign-off timing reads setup -92.8 ps (the write hub's beat multiplexer and a 400 um wire to lane 3 in one cycle), hold -14.4 ps at FF on one endpoint, 61 slew pins and no capacitance pin (runs/top_attempt3c.rst). The deck's run on it passes as well. This is the third of the three attempts that the closure allows, so the top's slack and electrical misses are listed with these best figures.
- The gate after the tree is missed in all three attempts (third: hold -9.2 ps at FF, 14 slew pins, 4,754 hold buffers and 1,576 delay cells against the target of hundreds); the hold buffers stand mostly in chains (3,856 of 4,754 drive another buffer).
- Own checks on the third attempt's final netlists (runs/top_attempt3c.rst): scan shift through all 42 chains, the four-state reset simulation, SLVT share and utilization pass; flat timing fails, and shows what the top's sign-off cannot: hold misses inside the remap (-82.5 ps at SS) from its clk_core registers into its clk_dram registers, since the top delivers the remap's clk_dram about 264 ps after its clk_core. Balancing each partition's two clock pins is the next fix to the top's tree.
- A weakness found by reading the flow: the fix stage of the partitions and ECOs (flow/lib/fix.tcl) routes again only the nets of cells whose master or place changed, so a pin swap by setup repair keeps wires that end on the old pins. ECO 2's fix stage swapped pins on 17 cells, and its LVS check passed. The top's fix stage has this fixed (runs/top_attempt3c.rst); the library's is not, since changing it reruns the frozen partitions.
- Revision B's layout (runs/eco.rst): ECO 1 signs off with 144 cells added, 72 of them the fix stage's hold repair of revision A's own endpoints. ECO 2's third attempt translates each bit of the emitted line from the new netlist's terms (a gate a field bit, selects built once for each word): its patch takes 218 cells and the fix stage 42, 260 against the goal of 150, which is missed after three attempts, and setup misses by 13.8 ps on the expander's beat path at SS (whole sign-off run: SIGNOFF FAIL on slack and goals). Both ECO layouts pass the scan shift check; the revision-B top and the hand-off by revision are not in main.
- Revision B's top (make top-b, signoff/clp_top_b.toml) and the hand-off of both revisions (make handoff, build/handoff/A and B) are in make (runs/handoff.rst). The top of revision B has had lock, design and frozen run on the second routed top only, and is rebuilt with the top. Release 1.0 is not made.

Figures come from the runs named in the table: the partitions' whole runs of revision A (flow of c10f3c0), ECO 1's whole run (runs/eco.rst), the top's first and second layouts (flows of 4f2901d and a5dafff), the third layout's second attempt (flows of 46a60e7 to 37f0dce, runs/top_attempt3b.rst) and its third attempt (scripts of 13ed152 and 6b01f99, runs/top_attempt3c.rst). This README describes main at the commit that carries it.

## Layout

| path | content |
|---|---|
| rtl/ | SystemVerilog: common wrappers and package, lane, remap, top |
| sim/ | simulation models of the SRAM macros and the clock-gate cell |
| tb/ | the system testbench (tb/clp_tb.sv) and the unit benches (tb/unit/) |
| model/ | the reference model (clp_ref_pkg.sv) and the Murphi protocol models |
| constraints/ | SDC of each level and mode (func, shift) |
| flow/ | the Tcl flow library (flow/lib/) and each level's setup, floorplan, clock and ECO files |
| designs/, signoff/ | sign-off design descriptions and configurations, with the locked limits |
| scripts/ | the project's own checks and the test command |
| doc/ | specification, interface, integration notes, design review, protocol models |
| runs/ | run table and run records |

## Use

The test command is `make check` (CI runs it through .ci/run). It runs `signoff run --only lock,design,bench,coverage,mutants` on the top, lock and design on the partitions, the unit benches, the lane flow through global placement, synthesis of the remap and the top, `signoff run --early` on every level, and the floorplan check, and ends with a line of passed and failed steps.

Other targets: `make synth`, `make floorplan`, `make place` (every level, or `place-clp_lane` and so on), `make model` (the Murphi models, outside CI; needs the Debian package rumur), `make signoff` (every level of both revisions from a clean checkout, then the sign-off command on each configuration, the ECO steps and clp_top_b among them, and `make own-checks`: reset, hit latency, SLVT, scan shift, flat timing, floorplan, utilization and every check against its bad input, with the checks that read layouts run again on revision B's hierarchy), `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for every level of both revisions, into build/handoff/A and build/handoff/B with a manifest), `make top-b` (revision B's top: revision A's routed top over revision B's lane views, in build/flow/clp_top_b). Each stage runs at the thread count that made its recorded database (PINNED_THREADS in the Makefile: the lane 8, its floorplan 4; the remap 4, its tree and routing 7; the top 8; the ECO stages and revision B's top 4), since a stage repeats its result exactly only at the count it ran with; THREADS (default 4) sets the rest. Stages rerun when the content of their inputs changes.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ImageMagick (convert, for the run records' pictures), the ASAP7 platform of OpenROAD-flow-scripts in $FLOW_HOME, and rumur for `make model`.
