# Tonguefish-CLP

Tonguefish-CLP is the compressed line packer of a CXL memory-expansion controller. It compresses each 64-byte host line into the smallest of seven encodings or stores it raw, packs it bit-aligned into the open 4 KB page of one of four lanes, writes sealed pages to the lane's DRAM channel, and keeps the page, offset and size of every line in a four-way remap cache with SEC-DED. Reads return in request order. The block is implemented in ASAP7 at 1.0625 GHz (941 ps) as a top level, clp_top, holding four hardened lanes (clp_lane) and one hardened remap partition (clp_remap) with 14 SRAMs.

![clp_top placed](runs/img/clp_top_place.png)

It is **not signed off**. The levels are placed but not yet routed, so no whole sign-off run has been made. The figures below are from the runs named in the table, on the commit that last changed this file. signoff/pending lists every open item.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk_core period | 941 ps (1.0627 GHz) | constrained at 941.0 ps in every SDC | constraints/ |
| setup slack at placement, SS, ideal clocks | no worse than -47 ps | lane +16.6 ps, remap +32.2 ps, top -52.3 ps (scan feedthroughs of lane 3; functional paths +46 ps or better) | runs/placement_1.rst, runs/placement_2.rst |
| throughput, lines per 1,000 cycles per word | at least 475 | 512 (W = 1) | bench run test=workload |
| remap hit to the farthest lane | at most 7 cycles | 7 | scripts/check_hit_latency.sh |
| lane cells (planned 25,000; limit 75,000) | | 35,309 synthesized, 33,615 placed | runs/first_synthesis.rst |
| remap cells (planned 19,000; limit 57,000) | | 16,518 synthesized, 15,958 placed | runs/first_synthesis.rst |
| top cells (planned 20,000; limit 30,000 synthesized) | | **34,376** (buffers and ties aside) | signoff --only size |
| starting utilization | lane 44%, remap 50% | 43.4%, 49.6% | runs/placement_1.rst |
| SLVT share | at most 25% | 0% at every level | placement reports |
| channels between partitions | at most 12 um | 10.8 um | flow/clp_top/floorplan.tcl, check_floorplan |
| outline | strip of about 7:1 | 1014.34 x 143.64 um, 7.1:1 | runs/placement_1.rst |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | bench passes (10 runs); coverage passes; mutants 28 of 30 and 20 of 20 | signoff --only bench, coverage, mutants |
| routing, clock trees, IR drop, DRC, LVS, gate-level simulation, equivalence | sign-off | **not run** | |

## Status

Closed: the specification and interface (doc/), the Murphi models, the reference model, the RTL of every unit at full size with WORDS_PER_CYCLE at 1, the system testbench (ten runs, all passing, with coverage and mutants passing), the constraints of both modes, the flow to placement with scan stitched by location, the floorplans, the own checks (reset, hit latency, SLVT, scan shift, floorplan), CI.

Open (signoff/pending): the top's size (34,376 cells against 30,000); the top's placement slack (-52.3 ps against -47 ps, all on scan feedthroughs of lane 3 in functional mode); clock trees, routing, GDS and every check that needs them, so no whole sign-off run has been made; RTL freeze has not been declared.

The figures come from the RTL of commit 540588f ("Top: ingress and dispatch pipelined for 941 ps") and the runs recorded in runs/.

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

The test command is `make check` (CI runs it through .ci/run). It runs `signoff run --only lock,design,bench,mutants` on the top, lock and design on the partitions, the unit benches, the lane flow through global placement, synthesis of the remap and the top, `signoff run --early` on every level, and the floorplan check, and ends with a line of passed and failed steps.

Other targets: `make synth`, `make floorplan`, `make place` (every level, or `place-clp_lane` and so on), `make model` (the Murphi models, outside CI; needs the Debian package rumur), `make signoff` (every level from a clean checkout, then the sign-off command and the own checks), `make handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC of each level). THREADS sets the thread count of every tool run (default 4). Stages rerun when the content of their inputs changes.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in $FLOW_HOME, and rumur for `make model`.
