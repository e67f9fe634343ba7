# Tonguefish-CLP

Tonguefish-CLP is the compressed line packer of a CXL memory-expansion controller. It compresses each 64-byte host line into the smallest of seven encodings or stores it raw, packs it bit-aligned into the open 4 KB page of one of four lanes, writes sealed pages to the lane's DRAM channel, and keeps the page, offset and size of every line in a four-way remap cache with SEC-DED. Reads return in request order. The block is implemented in ASAP7 at 1.0625 GHz (941 ps) as a top level, clp_top, holding four hardened lanes (clp_lane) and one hardened remap partition (clp_remap) with 14 SRAMs.

![clp_lane routed](runs/img/clp_lane_final.png)

It is **not signed off**. The lane and the remap are routed to GDS by make and have had whole sign-off runs in both modes. The top has a new clock tree; its detailed routing was stopped for a new floorplan of its bands, so it has no GDS and no whole sign-off run yet. The figures below are from the runs named in the table. signoff/pending lists every open item.

RTL freeze: the RTL is frozen at commit fa1b213 ("Timing fix stage on the routed database"). A later RTL change needs a reason from a report, a review or a failing test, written in its commit and run record.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk_core period | 941 ps (1.0627 GHz) | constrained at 941.0 ps in every SDC | constraints/ |
| setup and hold slack, routed, SS / FF | 0 | lane +11.5 / +5.9 ps, remap +15.1 / +0.5 ps; top not routed | runs/first_pass.rst |
| top slack after its clock tree, SS setup / SS hold / FF hold | 0 | -124.7 / -46.5 / -112.7 ps with the new bands (FF hold at the repair's buffer cap); -146.8 / +1.1 / -106 ps with equal bands | runs/top_pass.rst |
| top setup slack at placement, SS, ideal clocks | | +21.2 ps | runs/first_pass.rst |
| throughput, lines per 1,000 cycles per word | at least 475 | 512 (W = 1) | bench run test=workload |
| remap hit to the farthest lane | at most 7 cycles | 7 | scripts/check_hit_latency.sh |
| lane cells (planned 25,000; limit 37,500 synthesized) | | 35,307 synthesized, 39,468 placed with scan, tree and repair | runs/first_pass.rst |
| remap cells (planned 19,000; limit 28,500 synthesized) | | 16,669 synthesized, 19,955 placed | runs/first_pass.rst |
| top cells (planned 20,000; limit 30,000 synthesized) | | **34,376** (buffers and ties aside) | signoff --only size |
| utilization, start and final | lane 44%, remap 50% at start | lane 43.7% / 46.8%, remap 50.1% / 52.3% | scripts/check_utilization.sh |
| static drop per rail | 1.0% per partition, 2.0% top | lane 0.44%, remap 0.91%; top not run | runs/first_pass.rst |
| port skew at SS | 47.05 ps | **lane 59.6 ps, remap 48.3 ps** | runs/first_pass.rst |
| SLVT share | at most 25% | lane 0.33%, remap 0.12% | scripts/check_slvt.tcl |
| channels between partitions | at most 12 um | 10.8 um | flow/clp_top/floorplan.tcl, check_floorplan |
| outline | strip of about 7:1 | 1014.34 x 152.28 um, 6.7:1 (north band 33.48 um, south band 20.52 um, doc/specification.rst) | flow/clp_top/floorplan.tcl |
| coverage, lines and branches | 90% | lane 99.7% / 99.7%, remap 99.6% / 98.3% | partitions' whole runs |
| mutants | 85% and 70% | lane 86.7% / 95.0% (whole run); remap 93.3% / 90.0% with the directed run | lane's whole run; remap signoff --only mutants |
| DRC, LVS, routing | clean | lane and remap clean; top not run | runs/first_pass.rst |

## Status

Closed: specification and interface, the Murphi models, reference model and system testbench (twelve runs), RTL (frozen), constraints of both modes, the flow from synthesis to GDS and views in make (placement with port buffers, scan chains restitched by clock leaf after the tree, a timing fix stage on the routed database), the partitions' layouts and whole sign-off runs, and the own checks with their bad inputs: scan shift through the partitions' chains, flat timing (each partition alone so far), four-state reset simulation, SLVT share, utilization, remap hit latency, floorplan.

Open (signoff/pending, runs/first_pass.rst and runs/top_pass.rst): the top's routing, GDS and whole sign-off run. Its clock tree now hangs the top's registers on a local root for each partition, delayed to the partition's internal arrival, and hold is repaired in sessions of one corner each; after the tree the top missed setup by 146.8 ps and fast-corner hold by 106 ps, and its global route left 44,773 overflows, mostly on M6 where the top's logic crowds the north band's centre; detailed routing stood at 21,554 violations after seven iterations when it was stopped for the new floorplan. A trial that kept each lane's hub slices over that lane broke single-cycle handshakes with the ingress (-764.5 ps at placement), so the centre of the north band needs its own floorplan. Moving the partition row 24 rows south (north band 33.48 um, south band 20.52 um, same outline) left no overflow in the placed top's global route, where equal bands left 5,813; the floorplan of commit 30d78b9 takes it, and the next top run starts from it. In func mode the scan inputs of lanes 2 and 3 cross the strip from the west edge within the 10 ps that the constraints give them, which the global route's estimate missed by 334 ps. Also open: port skew at both partitions; one detoured lane net over its slew and capacitance limits; the lane's RTL proof behind registers that synthesis renamed; the top's size. Scan shift through all 42 chains, flat timing of the whole hierarchy and the top's power and drop need the top's final netlist. The corners bench run has not yet been in a whole sign-off run.

The partitions' figures come from their layouts of commit fa1b213 and their sign-off runs recorded in runs/signoff.csv; the top's from the make run of the flow of commit 21c484d (runs/top_pass.rst); the remap's mutants from signoff --only mutants after commit de454d6.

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
