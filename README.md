# Tonguefish-CLP

Tonguefish-CLP is the compressed line packer of a CXL memory-expansion controller. It compresses each 64-byte host line into the smallest of seven encodings or stores it raw, packs it bit-aligned into the open 4 KB page of one of four lanes, writes sealed pages to the lane's DRAM channel, and keeps the page, offset and size of every line in a four-way remap cache with SEC-DED. Reads return in request order. The block is implemented in ASAP7 at 1.0625 GHz (941 ps) as a top level, clp_top, holding four hardened lanes (clp_lane) and one hardened remap partition (clp_remap) with 14 SRAMs.

![clp_lane routed](runs/img/clp_lane_final.png)

It is **not signed off** as a whole, and the block as laid out does not yet hold the remap's mend of its owed fetch answers (commit c8b326e) at the top. This checkout's build started empty for the fourth time, and make at cafd367 rebuilt the partitions, both ECO lanes and the top through its fix stage's first round from the committed files (runs/new_machine.rst, "A fourth rebuild from an empty build folder"); every stage figure equals the earlier builds'. Signed off, each by a whole run with SIGNOFF PASS in the second rebuild (make from 338f296, runs/new_machine.rst; no whole run of these was made in the third or fourth): clp_lane (revision A, 28 passed, setup +8.7 ps, hold +1.4 ps), clp_remap with the mend (28 passed, +56.3 / +4.9 ps, runs/remap_owed.rst) and ECO 1's lane (29 passed, +8.6 / +8.0 ps). Open: the top over the mended remap. make rebuilt it through routing (0 violations, setup -118.4 ps at SS, 51,194 cells, as in both earlier builds), and its fix stage had ended round balance of its seven rounds in each of the last three builds, which is as far as a session gets from an empty build folder; its closing, final and view stages, its whole sign-off run, revision B's top and the own checks of both hierarchies have not run on the mended remap. The top's figures in the table below are those of make's top at b1cd7ba, the last finished top layout, built over the remap before the mend, whose whole run said SIGNOFF PASS (29 passed). ECO 2's lane on the stable sort's patch (212 gates, 214 cells added by its ECO stage): its fix stage repairs to a 20 ps setup margin (commit 0e83d82), a stopped repair runs again without buffer removal (commit 6fbe03d), and since commit cafd367 a layout whose detailed route stops on DRT-1231 or leaves a violation is routed in a session of its own. make's fix stage then ended round 2 with 0 router violations, setup +9.8 ps and hold +10.0 ps at FF, and its final stage and views ran (runs/eco2_margin.rst, "Round 2 routed in a session of its own"). Its whole sign-off run on this layout (signoff run signoff/clp_lane_zero_base.toml --record, -j 6, 44 minutes) said SIGNOFF OPEN, 28 passed, setup +9.8 ps and hold +8.0 ps, with only its cell goal open (243 cells added against 150; runs/signoff.csv). Revision B's top over this lane has not been made. Revision B's top's three pending rows rest on its run over the balanced top (commit 7d04805), from before the remap's mend. Flat timing of the whole hierarchy misses hold by up to 36.5 ps between a partition's two clocks (b1cd7ba). signoff/pending lists every open item with its figure.

RTL freeze: the RTL is frozen at commit fa1b213 ("Timing fix stage on the routed database"). A later RTL change needs a reason from a report, a review or a failing test, written in its commit and run record. The one change since is the remap store's of commit c8b326e (runs/remap_owed.rst).

Netlist freeze of the partitions (revision A): clp_lane is frozen as built by make from commit c10f3c0, with its spare cells (runs/revision_a.rst). clp_remap was frozen at the same commit and is now revision A as built by make from commit c8b326e, whose RTL mends the owed fetch answers (runs/remap_owed.rst). Both have SIGNOFF PASS in this checkout's build. After the freeze a partition changes only for a reason from a report, a review or a failing test, written in its commit and run record. The ECOs of revision B start from these databases.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk_core period | 941 ps (1.0627 GHz) | constrained at 941.0 ps in every SDC | constraints/ |
| setup and hold slack, routed, worst corner | 0 | lane +8.7 / +1.4 ps (revision A; the same in this checkout's build, runs/new_machine.rst), remap +56.3 / +4.9 ps (c8b326e's RTL; the same in this build; +14.5 / +9.1 ps before the mend); ECO 1's lane +8.6 / +8.0 ps (the same in this build), ECO 2's +9.8 / +8.0 ps (make at cafd367 in this build, whole run SIGNOFF OPEN on its cell goal alone, runs/eco2_margin.rst; +4.8 / +8.0 ps at c1de7a6 on an earlier patch); **top +12.1 / +8.8 ps** (make's top through the closing stage at b1cd7ba, whole sign-off run); -70.3 ps at SS with the balance round alone (release 1.0), -150.0 ps and -14.4 ps on the third attempt; trial 7 +11.0 / +8.5 ps | partitions' whole runs (runs/remap_owed.rst, runs/revision_a.rst), runs/eco.rst (rebuild), sign-off timing in runs/top_balance.rst; the release run's whole runs of every configuration (runs/release.rst) |
| top slack after its clock tree and hold repair, global route, SS setup / SS hold / FF hold | setup -47 ps, hold 0 (the gate before routing) | third attempt: -21.8 / +15.6 / -9.2 ps, 14 slew and capacitance pins, 4,754 hold buffers and 1,576 delay cells (missed); second attempt: -11.9 / +4.8 / -3.8 ps with about 2,170; 14,790 buffers on the second layout | runs/top_attempt3c.rst, runs/top_attempt3b.rst |
| top at placement, global route with the partitions blocked, SS, ideal clocks | no overflow, setup -47 ps | third layout, second attempt: no overflow, setup -41.5 ps (met); -517.9 ps in the first attempt, whose global route halved M7 over the partitions | runs/top_attempt3b.rst, runs/top_grt.rst |
| throughput, lines per 1,000 cycles per word | at least 475 | 512 (W = 1) | bench run test=workload |
| remap hit to the farthest lane | at most 7 cycles | 7 | scripts/check_hit_latency.sh |
| lane cells (planned 50,000; limit 75,000 synthesized) | | 35,567 synthesized, 39,258 placed with spares, scan, tree and repair | lane's whole runs, revision A and at 3cec8e9 |
| remap cells (planned 38,000; limit 57,000 synthesized) | | 16,479 synthesized, 20,241 placed (16,669 and 20,017 before the mend) | remap's whole run at 3cec8e9 (runs/remap_owed.rst) |
| top cells (planned 36,000; limit 54,000 synthesized) | | 34,376 (buffers and ties aside) | signoff --only size |
| placed cells of the whole block | about 129,000 (requirements' estimate) | 181,280 as the sign-off's levels check counts them (third layout, third attempt); four lanes of 39,258, the remap's 20,017 and the top's 51,378 by the stage reports | sign-off run without the deck (runs/top_attempt3c.rst), whole runs |
| utilization, start and final | lane 44%, remap 50% at start | lane 43.5% / 46.3%, remap 50.1% / 52.4%, top 64.6% / 65.4% (revision A, balanced top) | scripts/check_utilization.sh on the release build (runs/top_close.rst) |
| static drop per rail | 1.0% per partition, 2.0% top | lane 0.52%, remap 0.76% (worst rail, whole runs at 3cec8e9; the remap 0.91% before the mend); **top 1.45% VDD, 1.38% VSS** (make's top at b1cd7ba, whole sign-off run; 1.45% and 1.36% on the third attempt), grid of flow/clp_top/pdn.tcl | whole runs, runs/top_attempt3c.rst |
| host port skew at SS, clk_core | 47.05 ps | top 27.7 ps on make's top at b1cd7ba, clock slew 38.5 ps at TT (whole sign-off run, runs/top_close.rst); 23.5 ps on the balanced layout, clock slew 40.3 ps at TT (runs/top_balance.rst); 25.1 ps (third layout, third attempt; 74.3 ps on the first layout, 55.3 ps on the second); clock slew 38.0 ps at TT against 60 | runs/top_attempt3c.rst |
| SLVT share | at most 25% | lane 0.2%, remap 0.2% (final stage at 3cec8e9; 0.11% before the mend), top 0.54% (make's top at b1cd7ba) | stage reports, scripts/check_slvt.tcl |
| channels between partitions | at most 12 um | 10.8 um | flow/clp_top/floorplan.tcl, check_floorplan |
| outline | strip of about 7:1 | 1021.25 x 152.28 um, 6.7:1 (north band 29.16 um, south band 24.84 um, doc/specification.rst) | flow/clp_top/floorplan.tcl |
| coverage, lines and branches | 90% | lane 99.7% / 99.7%, remap 99.6% / 98.3% | partitions' whole runs at 3cec8e9 (the same as revision A's) |
| mutants | 85% and 70% | lane 100% / 95%, remap 93.3% / 100% | partitions' whole runs at 3cec8e9 (the same as revision A's) |
| DRC, LVS, routing | clean | lane and remap clean (whole runs at 3cec8e9; revision A, ECO 1); make's top at b1cd7ba: deck, routing and LVS pass (whole sign-off run); top, third layout, third attempt: the deck passes (330 of 1,648 windows, 258 rules), routing and LVS pass (0 violations, shorts and opens); the second layout had 1,953 router violations and 126 LVS shorts | whole runs, runs/top_attempt3c.rst, runs/top_pass.rst |

## Status

Closed: specification and interface, the Murphi models, reference model and system testbench, RTL (frozen), constraints of both modes, the flow from synthesis to GDS and views in make for every level, the partitions (revision A, SIGNOFF PASS for clp_lane and for clp_remap with the mend of c8b326e, again in this checkout's build on a new machine, runs/new_machine.rst; netlist freeze declared above), the lane's spare cells, and the own checks with their bad inputs: on the final netlists of the third top layout's third attempt scan shift through all 42 chains (longest 3,183 flops), four-state reset simulation at RTL and gate level, SLVT share and utilization pass; the remap hit latency and floorplan checks read the RTL and the floorplans, which did not change, and passed when last run (first top layout). Flat timing of the whole hierarchy runs and fails with the top's figures. Revision B's RTL, bench, model and document patches (eco/) apply exactly by make eco-sources (made again at e4ee468 against the current sources), and every run of the system testbench and the unit benches passes in both revision-B trees at e4ee468 (runs/revision_b_bench.rst, "Patches made again at e4ee468"); make check's step "revision B sources and benches" fails when a patch does not apply exactly or a bench of either tree does not elaborate. ECO 1 is signed off on the lane as a scripted stage on revision A's routed database (SIGNOFF PASS, runs/eco.rst, again in this checkout's build), and the seal loop's routed slack is recorded for the design review (+263.2 ps on revision A, +194.4 ps after ECO 1). The system bench's corners run and the compressor's unit bench hold one line for each bit of the fit tests of codes 5 and 6 (bits 7 to 31 and 15 to 31, both signs, the even and the odd word), so a fit test that ignores one bit fails them (doc/verification.rst, Mutants); make check at commit 1b2c1aa, run by .ci/run with an empty HOME from a clean clone, passed its 14 steps (revision B sources and benches among them), with the top's sign-off mutant check at 28 of 30 and 20 of 20 in control logic.

The whole block's placed cells (about 228,000 by the stage reports, 181,280 as the sign-off's levels check counts them on the third attempt) are far above the requirements' estimate of about 129,000. The lane synthesizes to 35,567 cells at WORDS_PER_CYCLE = 1, the smallest setting that meets the throughput goal, against the 25,000 the estimate assumed, and four lanes carry that. The top's line buffering follows from the 64-bit lane links: the write hub holds two 512-bit lines for each lane and the read hub one. Nothing was padded or cut to move a count.

Open (signoff/pending, runs/):

- The top over the mended remap (runs/new_machine.rst). make rebuilt it in this build through routing (0 violations, setup -118.4 ps at SS, 51,194 cells) and was running its fix stage when this README was written (round balance ended in 78 minutes; round fast was routing again from its placement). From an empty build folder a session reaches about round balance or fast: the whole top needs its seven fix rounds (about 35 to 70 minutes each, each routed again from placement) and its closing stage (2 h 46 min in an earlier build) after about 3 h to routing, more than one session holds. Each round of the fix and closing stages writes a note of the stage's stamp and its databases' sha256, so make goes on from the last ended round if the build folder survives; otherwise the top is made again from its synthesis (about 3.5 h to the end of round balance on this machine). Still to run on the mended remap: the rest of the fix stage, the closing, final and view stages, the top's whole sign-off run, revision B's top and its run, the own checks of both hierarchies (make own-checks, make own-checks-b) and the hand-off views of both revisions. Until then the last finished top layout is make's top at b1cd7ba, over the remap before the mend.
- ECO 2 (runs/eco2_margin.rst, runs/new_machine.rst, runs/eco2_search.rst): rebuilt in this build on the stable sort's patch (212 gates; the ECO stage added 214 cells with 10 spares and 0 router violations). Its fix stage repairs to 20 ps of setup margin, since at 3 ps the repaired nets read 10 to 11 ps slower routed than estimated and the stage ended at -6.1 ps (earlier machine). Round 1 reads -38.6 ps at SS. Round 2's repair stops with RSZ-0074 on net1643, _06960_ and net1665 in turn, keeps each (commit 6fbe03d) and routes 142 nets again; its detailed route stops with DRT-1231 on u_expand.line_stream[498]_reg/SE after coming down to 24 violations, in this build as in the run by hand of the last one. Since commit cafd367 the stage then routes the layout in a new session, which here ended with 0 violations (612, 34, 27, 0 over its passes); round 2 ends at setup +9.8 ps, hold +10.0 ps at FF and 0 slew misses, and the final stage and views follow. Its whole sign-off run on this layout (signoff run signoff/clp_lane_zero_base.toml --record, -j 6, 44 minutes) said SIGNOFF OPEN, 28 passed, setup +9.8 ps and hold +8.0 ps, with only its cell goal open (243 cells added against 150; runs/signoff.csv). Revision B's top, its whole run and the own checks of revision B's hierarchy wait for revision A's top. Its cell goal stays open (233 cells added against 150 in its last whole run, on the earlier machine at c1de7a6, after three attempts at the patch's structure).
- Flat timing of the whole hierarchy on make's top at b1cd7ba fails with hold -36.5 ps at SS and -35.3 ps at FF in function mode, -29.7 and -32.7 ps in shift mode, and setup -55.3 ps at SS (runs/top_close.rst), on paths between a partition's two clocks that the top's views cannot carry. The cause is the derate on the top's tree after the two clocks part (about 39 ps at 5% early and late on lane 0's 368 and 420 ps), which the partitions' own sign-off does not count; it needs a divider gate at each partition or an inter-clock hold uncertainty in the partitions' constraints, both changes of revision A.
- The gate after the tree is missed (third attempt: hold -9.2 ps at FF, 14 slew pins, 4,754 hold buffers and 1,576 delay cells against the target of hundreds, runs/top_attempt3c.rst).
- Own checks, last run on make's top at b1cd7ba (runs/top_close.rst): scan shift through all 42 chains, the four-state reset simulation at RTL and on the three final netlists, SLVT share (top 0.54%), the top's views on the forwarded clock outputs and the forwarded-clock report pass; flat timing fails (above); utilization failed there for want of the top's placement report in that build.
- The skew between each forwarded clock and its port's data is measured, not judged, since the specification gives no limit: each forwarded clock leads its port registers by 163.9 to 251.9 ps at SS and 91.2 to 147.3 ps at FF on the balanced top (runs/forwarded_clocks.rst).
- Revision B's top was last rebuilt on the balanced top, over the remap before its mend (make top-b, runs/top_balance.rst): setup -70.3 ps at SS, 40 slew pins at SS, and its levels check fails on ECO 2's open cell goal. Its pending rows (clp_top-b:slack:setup/func/SS, clp_top-b:electrical:slew/*/SS, clp_top-b:levels) rest on that run and have not been checked against a run over the mended remap; the levels row names the whole check. It waits for revision A's top over the mended remap and ECO 2's views.
- Release 1.0 (below) predates the closing stage and the mend, and carries the misses of its own table.
Figures come from the runs named in the table: the stage reports of this checkout's build, make at commit cafd367 with ECO 2's whole sign-off run on its layout (runs/new_machine.rst, "A fourth rebuild from an empty build folder", runs/eco2_margin.rst), those of the third rebuild, make from commit ae3da44 and make eco from 6fbe03d, with ECO 2's round 2 by hand (runs/new_machine.rst, "A third rebuild from an empty build folder"), the whole runs of clp_lane, clp_remap and ECO 1 and the top's stages up to its fix rounds in the second rebuild, make from commit 338f296 (runs/new_machine.rst, "A second rebuild from an empty build folder"), and the same in the first new machine's build from commit aae3dd9 on, the partitions' whole runs in the earlier machine's build at commit 3cec8e9 (runs/remap_owed.rst), those of revision A (flow of c10f3c0), the ECOs' whole runs on the current flow (runs/eco.rst), the top's first and second layouts (flows of 4f2901d and a5dafff), the third layout's second attempt (runs/top_attempt3b.rst), its third attempt and fourth run (runs/top_attempt3c.rst) the balanced layout (commit 59807a3, runs/top_balance.rst) the closing stage's trials (commits 1008815 to b9b0f74, runs/top_close.rst; trial 7's sign-off runs from a worktree at 92537c2), make's top through the closing stage with its whole sign-off run and own checks in an earlier machine's build at b1cd7ba (runs/top_close.rst) and the release run (make signoff in the release build at d193060, both tops run again there with --record, runs/release.rst), and ECO 2's rebuild by make eco at c1de7a6 with its whole sign-off run on the earlier machine (runs/eco2_search.rst). This README describes main at the commit that carries it.

## Release 1.0

Release 1.0 is commit a2ea551 (its message begins with "Release 1.0:"). Its figures come from the release build, a clean clone of main with its own empty build folder under /var/cache, which made every stage at the pinned thread counts. make signoff was run there at a2ea551 itself (twelfth session, 3 h 55 min; make remade no stage) and gave (runs/release.rst, "Confirmation at the release commit"):

| configuration | verdict | open items (signoff/pending) |
|---|---|---|
| clp_lane, revision A | SIGNOFF PASS, 29 passed | |
| clp_remap | SIGNOFF PASS, 29 passed | |
| clp_lane_seal_residue, ECO 1 | SIGNOFF PASS, 30 passed | |
| clp_lane_zero_base, ECO 2 | SIGNOFF OPEN, 29 passed | goals: 250 cells added against 150 |
| clp_top, revision A | SIGNOFF OPEN, 28 passed | slack: setup -70.3 ps at SS (hr_ready into the read hub's response-skid gates); electrical: 40 slew pins at SS |
| clp_top_b, revision B | SIGNOFF OPEN, 28 passed | slack and electrical as revision A's top; levels: ECO 2's lane is open |
| own checks, both revisions | all pass but flat timing | flat timing: hold -35.0 ps (A) and -25.4 ps (B), setup -54.8 ps (A) and -67.4 ps (B) |

Every verdict and figure equals that of the first make signoff in the same build at d193060 and of the two tops' runs there with --record (runs/release.rst), and both tops' record groups now pass against runs/signoff.csv. make signoff ends with an error because the own checks' status is not 0 (flat timing, listed); every sign-off run's status was 0. Release 1.0 is therefore signed off at clp_lane, clp_remap and ECO 1, and carries the listed misses of ECO 2, both tops and flat timing.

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

The test command is `make check` (CI runs it through .ci/run). It runs `signoff run --only lock,design,bench,coverage,mutants` on the top, lock and design on the partitions, the unit benches, the revision-B sources check (tests/eco_sources/check.sh: make eco-sources with every patch of eco/ applied exactly, the system testbench and every unit bench of both revision-B trees elaborated with Verilator, and a tree with a bench name declared twice, which must fail), the lane flow through global placement, synthesis of the remap and the top, `signoff run --early` on every level, the floorplan check, the trial of the top's fix and closing stages going on from their last ended round (tests/flow_resume/trial.sh, with openroad stood in), and the trial of a stage cut off after its script wrote its target, which must run again (tests/flow_cutoff/trial.sh, with make's stamp and run macros and a stand-in stage), and ends with a line of passed and failed steps.

Other targets: `make synth`, `make floorplan`, `make place` (every level, or `place-clp_lane` and so on), `make model` (the Murphi models, outside CI; needs the Debian package rumur), `make signoff` (every level of both revisions from a clean checkout, then the sign-off command on each configuration, the ECO steps and clp_top_b among them, and `make own-checks`: reset, hit latency, SLVT, scan shift, flat timing, floorplan, utilization and every check against its bad input, with the checks that read layouts run again on revision B's hierarchy; the partitions' four sign-off runs (3 cores each) and the own checks stand side by side, then the two tops' runs follow one after the other on 8 cores each, since two top runs side by side exceeded the machine's memory; each run's log and exit status are kept in build/signoff), `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for every level of both revisions, into build/handoff/A and build/handoff/B with a manifest), `make top-b` (revision B's top: revision A's routed top over revision B's lane views, in build/flow/clp_top_b). Each stage runs at the thread count that made its recorded database (PINNED_THREADS in the Makefile: the lane 8, its floorplan 4; the remap 4, its tree and routing 7; the top 8; the ECO stages and revision B's top 4), since a stage repeats its result exactly only at the count it ran with; THREADS (default 4) sets the rest. Stages rerun when the content of their inputs changes.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ImageMagick (convert, for the run records' pictures), the ASAP7 platform of OpenROAD-flow-scripts in $FLOW_HOME, and rumur for `make model`.
