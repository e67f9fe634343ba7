# Tonguefish-CLP

Tonguefish-CLP is the compressed line packer of a CXL memory-expansion controller. It compresses each 64-byte host line into the smallest of seven encodings or stores it raw, packs it bit-aligned into the open 4 KB page of one of four lanes, writes sealed pages to the lane's DRAM channel, and keeps the page, offset and size of every line in a four-way remap cache with SEC-DED. Reads return in request order. The block is implemented in ASAP7 at 1.0625 GHz (941 ps) as a top level, clp_top, holding four hardened lanes (clp_lane) and one hardened remap partition (clp_remap) with 14 SRAMs.

![clp_lane routed](runs/img/clp_lane_final.png)

It is **not signed off**. Both partitions are signed off: the lane and the remap, rebuilt with the fix stage of this branch, each have a whole sign-off run that says SIGNOFF PASS. The top is routed to GDS by make with router violations left; its whole sign-off run (first layout) failed with every failure listed, and a partial run of its second layout, on the rebuilt partitions, stands open in the same groups. The figures below are from the runs named in the table. signoff/pending lists every open item.

RTL freeze: the RTL is frozen at commit fa1b213 ("Timing fix stage on the routed database"). A later RTL change needs a reason from a report, a review or a failing test, written in its commit and run record.

Netlist freeze of the partitions (revision A): clp_lane and clp_remap are frozen as built by make from commit c10f3c0, with the lane's spare cells; both have SIGNOFF PASS on that flow (runs/revision_a.rst). After the freeze a partition changes only for a reason from a report, a review or a failing test, written in its commit and run record. The ECOs of revision B start from these databases.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk_core period | 941 ps (1.0627 GHz) | constrained at 941.0 ps in every SDC | constraints/ |
| setup and hold slack, routed, worst corner | 0 | lane +15.5 / +3.5 ps, remap +14.5 / +1.3 ps; **top setup -250.4 ps, hold -204.6 ps** (second layout; -430.7 / -170.7 ps on the first) | partitions' whole runs (runs/signoff.csv), runs/top_pass.rst |
| top slack after its clock tree, SS setup / SS hold / FF hold | 0 | -124.7 / -46.5 / -112.7 ps with the new bands (FF hold at the repair's buffer cap) | runs/top_pass.rst |
| top setup slack at placement, SS, ideal clocks | | +21.2 ps | runs/first_pass.rst |
| throughput, lines per 1,000 cycles per word | at least 475 | 512 (W = 1) | bench run test=workload |
| remap hit to the farthest lane | at most 7 cycles | 7 | scripts/check_hit_latency.sh |
| lane cells (planned 50,000; limit 75,000 synthesized) | | 35,567 synthesized, 39,258 placed with spares, scan, tree and repair | lane's whole run, revision A |
| remap cells (planned 38,000; limit 57,000 synthesized) | | 16,669 synthesized, 20,017 placed | remap's whole run, revision A |
| top cells (planned 36,000; limit 54,000 synthesized) | | 34,376 (buffers and ties aside) | signoff --only size |
| placed cells of the whole block | about 129,000 (requirements' estimate) | 237,000 or so: four lanes of 39,258, the remap's 20,017 and the top's 59,930 (second layout) | whole runs |
| utilization, start and final | lane 44%, remap 50% at start | lane 43.7% / 46.8%, remap 50.1% / 52.7%, top 64.6% / 65.8% (first layout) | scripts/check_utilization.sh, whole runs |
| static drop per rail | 1.0% per partition, 2.0% top | lane 0.43% / 0.52%, remap 0.65% / 0.91%, **top 4.39% / 29.5%** (VDD / VSS, first layout; the VSS figure beside a routing short) | whole runs |
| port skew at SS, clk_core | 47.05 ps | lane 32.6 ps, remap 34.8 ps, **top 74.3 ps** (first layout) | whole runs |
| SLVT share | at most 25% | lane 0.2%, remap 0.12%, top 0.2% | stage reports, scripts/check_slvt.tcl |
| channels between partitions | at most 12 um | 10.8 um | flow/clp_top/floorplan.tcl, check_floorplan |
| outline | strip of about 7:1 | 1021.25 x 152.28 um, 6.7:1 (north band 33.48 um, south band 20.52 um, doc/specification.rst) | flow/clp_top/floorplan.tcl |
| coverage, lines and branches | 90% | lane 99.7% / 99.7%, remap 99.6% / 98.3% | partitions' whole runs |
| mutants | 85% and 70% | lane 100% / 95%, remap 96.7% / 100% | partitions' whole runs |
| DRC, LVS, routing | clean | lane and remap clean; **top 1,953 router violations and 126 LVS shorts from 7,847 global-route overflows** (second layout; 3,359, 185 and 276 deck markers on the first) | whole runs, runs/top_pass.rst |

## Status

Closed: specification and interface, the Murphi models, reference model and system testbench (twelve runs, the corners run among them), RTL (frozen), constraints of both modes, the flow from synthesis to GDS and views in make for every level, the partitions (SIGNOFF PASS for clp_lane and clp_remap), a whole sign-off run of every level, and the own checks with their bad inputs on the final netlists of the whole hierarchy (first top layout): scan shift through all 42 chains (longest 3,183 flops), four-state reset simulation at RTL and gate level (the resetless divider flop powered up at 0 and at 1), SLVT share, utilization, remap hit latency, floorplan. Flat timing of the whole hierarchy runs and fails with the top's own figures. The SDC sets no clock-path slew limit, so there is no own clock-slew check; sign-off judges clock slew.

Open (signoff/pending, runs/top_pass.rst):

- The top's layout. The global route of its second layout overflows by 7,847 in the north band's centre and on M6 over the remap, and the router left 1,953 violations there, which bring the deck's markers, the LVS shorts and, on the first layout, a VDD to VSS short and 29.5% of VSS drop. The fix stage does not repair a layout with router violations, so 792 pins exceed the slew limit and setup misses by 250.4 ps at SS. Hold misses by up to 204.6 ps: the top's registers hang on local roots by the nearest partition, whatever unit they belong to, and launch and capture share little of their 1.4 ns. VDD drop reached 4.39% at the remap's centre on the first layout.
- The top's clock tree now keeps the partitions' pins on their spines and shares a root among the top's registers; the next steps are a root for each cluster of connected logic and gated branches balanced against each other, judged by the hold count before routing.
- The top's next make starts from its clock tree, since the lane was rebuilt after the second top layout; the remap's fix stage reruns with the clock-slew pass of commit 62b79d8.
- The top's size (34,376 cells against 30,000).

The partitions' figures come from their whole runs (lane with the flow of commit 62b79d8, remap of ef5f17a; runs/signoff.csv). The top's come from its make runs (first layout: flow of 1c18edf to routing and 4f2901d to GDS, with its whole sign-off run; second layout: flow of 5fc140a to routing and a5dafff to GDS, with a partial sign-off run; runs/top_pass.rst) and the own checks from their make targets on the first layout's final netlists.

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
