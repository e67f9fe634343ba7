# Tonguefish-CLP

Tonguefish-CLP is the compressed line packer of a CXL memory-expansion controller. It compresses each 64-byte host line into the smallest of seven encodings or stores it raw, packs it bit-aligned into the open 4 KB page of one of four lanes, writes sealed pages to the lane's DRAM channel, and keeps the page, offset and size of every line in a four-way remap cache with SEC-DED. Reads return in request order. The block is implemented in ASAP7 at 1.0625 GHz (941 ps) as a top level, clp_top, holding four hardened lanes (clp_lane) and one hardened remap partition (clp_remap) with 14 SRAMs.

![clp_lane routed](runs/img/clp_lane_final.png)

It is **not signed off**. The lane and the remap are routed to GDS by make and have had whole sign-off runs in both modes, which stand OPEN with every failure listed. The top is routed on its new bands with 3,099 router violations left; its fix stage, GDS and whole sign-off run had not finished when this was landed. The figures below are from the runs named in the table. signoff/pending lists every open item.

RTL freeze: the RTL is frozen at commit fa1b213 ("Timing fix stage on the routed database"). A later RTL change needs a reason from a report, a review or a failing test, written in its commit and run record.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk_core period | 941 ps (1.0627 GHz) | constrained at 941.0 ps in every SDC | constraints/ |
| setup and hold slack, routed, SS / FF | 0 | lane +11.5 / +5.9 ps, remap +15.1 / +0.5 ps; top -448.0 ps setup at SS on its global route's estimate, fix stage not finished | runs/first_pass.rst, runs/top_pass.rst |
| top slack after its clock tree, SS setup / SS hold / FF hold | 0 | -124.7 / -46.5 / -112.7 ps with the new bands (FF hold at the repair's buffer cap) | runs/top_pass.rst |
| top setup slack at placement, SS, ideal clocks | | +21.2 ps | runs/first_pass.rst |
| throughput, lines per 1,000 cycles per word | at least 475 | 512 (W = 1) | bench run test=workload |
| remap hit to the farthest lane | at most 7 cycles | 7 | scripts/check_hit_latency.sh |
| lane cells (planned 25,000; limit 37,500 synthesized) | | 35,307 synthesized, 39,468 placed with scan, tree and repair | runs/first_pass.rst |
| remap cells (planned 19,000; limit 28,500 synthesized) | | 16,669 synthesized, 19,955 placed | runs/first_pass.rst |
| top cells (planned 20,000; limit 30,000 synthesized) | | **34,376** (buffers and ties aside) | signoff --only size |
| utilization, start and final | lane 44%, remap 50% at start | lane 43.7% / 46.8%, remap 50.1% / 52.3% | scripts/check_utilization.sh |
| static drop per rail | 1.0% per partition, 2.0% top | lane 0.44% / 0.41%, remap 0.65% / 0.91% (VDD / VSS); top not run | partitions' whole runs |
| port skew at SS | 47.05 ps | **lane 59.6 ps, remap 48.3 ps**; 34.2 and 34.8 ps with the fix stage of branch partition-fix on trial layouts | partitions' whole runs, runs/first_pass.rst |
| SLVT share | at most 25% | lane 0.33%, remap 0.12% | scripts/check_slvt.tcl |
| channels between partitions | at most 12 um | 10.8 um | flow/clp_top/floorplan.tcl, check_floorplan |
| outline | strip of about 7:1 | 1014.34 x 152.28 um, 6.7:1 (north band 33.48 um, south band 20.52 um, doc/specification.rst) | flow/clp_top/floorplan.tcl |
| coverage, lines and branches | 90% | lane 99.7% / 99.7%, remap 99.6% / 98.3% | partitions' whole runs |
| mutants | 85% and 70% | lane 100% / 95%, remap 96.7% / 100% | partitions' whole runs |
| DRC, LVS, routing | clean | lane and remap clean; top 3,099 router violations after 8 bounded iterations, from 8,520 global-route overflows | partitions' whole runs, runs/top_pass.rst |

## Status

Closed: specification and interface, the Murphi models, reference model and system testbench (twelve runs, the corners run among them), RTL (frozen), constraints of both modes, the flow from synthesis to GDS and views in make (placement with port buffers, scan chains restitched by clock leaf after the tree, a timing fix stage on the routed database), the partitions' layouts and whole sign-off runs, and the own checks with their bad inputs: scan shift through the partitions' chains, flat timing (each partition alone, and the whole hierarchy on a trial layout of the top), four-state reset simulation, SLVT share, utilization, remap hit latency, floorplan.

Open (signoff/pending, runs/first_pass.rst and runs/top_pass.rst):

- The top's fix stage, GDS, whole sign-off run, and the own checks that need its final netlist (flat timing of the whole hierarchy, gate-level reset simulation, scan shift through all 42 chains of the final netlist; on the placed top every chain shifts through). Its global route left 8,520 overflows between x = 400 and 600 um, in the north band and on M6 over the remap, and detailed routing, bounded at 8 iterations while the global route overflows, left 3,099 violations. The routed top holds 15,572 hold buffers, 12,747 of them in the north band's centre; they answer a clock tree whose launch and capture share little of their 1.2 to 1.5 ns, and they crowd the bands. The global route's estimate gave setup -448.0 ps.
- In func mode the scan inputs of lanes 2 and 3 cross the strip from the west edge within one cycle (-329.5 ps at the global route's estimate). Branch top-next leaves their setup to shift mode, with the rtl check's proof at scan_en = 0 as its reason; it joins the top's next run.
- The lane's RTL proof, port skew at both partitions and one detoured lane net: fixed on branches lane-rtl-names (synthesis keeps every register; 7,707 of 7,707 proved) and partition-fix (port skew 34.2 and 34.8 ps, no electrical miss, slack met), each shown on trial layouts and waiting for the partitions' rebuild. The lane's die grows by 1.728 um with the first.
- The top's size (34,376 cells against 30,000).

The partitions' figures come from their layouts of commit fa1b213 and their whole sign-off runs with the configuration of commit c5fa78b (runs/signoff.csv); the top's from the make run of the flow of commit 1c18edf (routing) and 8c2ef26 (fix stage, whose incremental global route of 20,032 nets was still running after 31 minutes when this was landed); the trial figures from the branches named above.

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

Other targets: `make synth`, `make floorplan`, `make place` (every level, or `place-clp_lane` and so on), `make model` (the Murphi models, outside CI; needs the Debian package rumur), `make signoff` (every level from a clean checkout, then the sign-off command on each level and `make own-checks`: reset, hit latency, SLVT, scan shift, flat timing, floorplan, utilization and every check against its bad input), `make handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC of each level). THREADS sets the thread count of every tool run (default 4). Stages rerun when the content of their inputs changes.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, ImageMagick (convert, for the run records' pictures), the ASAP7 platform of OpenROAD-flow-scripts in $FLOW_HOME, and rumur for `make model`.
