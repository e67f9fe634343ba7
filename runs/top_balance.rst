Top, third layout: clock balance on the routed top
==================================================

Flat timing of the fourth run (runs/top_attempt3c.rst) put the worst hold miss inside the remap, -83.8 ps at SS from its write buffer (clk_core) into its backing store's hold register (clk_dram), with the remap's clk_dram pin 90 ps after its clk_core pin, and the worst setup miss of the top's sign-off (-92.8 ps, the write hub's beat multiplexer into lane 3's write link) had the centre's registers and lane 3's link stages 59 ps apart on the routed clock. The tree stage balances on placement estimates, and its padding counts each of a partition's pins with that clock's own insertion delay, where the partition's constraints take both clocks at its ports together.

The fix stage now begins with a balance round on the routed clock at SS (flow/clp_top/balance.tcl, specification, Clock tree of the top), and after the three repair rounds takes closing rounds at SS and FF, since every round that routes again from its placement leaves misses that no round had looked at. This run is make final-clp_top with 8 threads on commit 59807a3 from the fix stage on, over the fourth run's routing (whose stamps match), in build/flow/clp_top.

Balance round
-------------

.. code-block:: text

   balance: clk_core groups to 1117.0 ps at SS
   balance: u_lane0/clk_core advanced by 1 of 1 buffers (4 in its chain)
   balance: u_lane3/clk_core delayed by 1 buffers
   balance: u_remap/clk_core delayed by 1 buffers
   balance: u_remap_clk_core_root/A advanced by 1 of 1 buffers (7 in its chain)
   balance: u_lane3_clk_core_root/A delayed by 2 buffers
   balance: u_remap/clk_dram advanced by 3 of 3 buffers (9 in its chain)
   balance: 4 delay buffers added, 23 removed

The first trial of the round stopped twice. An incremental global route stopped on the first buffer in front of a partition's clock pin (GRT-0703), so the round routes the layout again from its placement. remove_buffers, given the two nearest buffers of one chain, removed every buffer of the design (16,105), so the round takes a delay buffer out by hand.

At SS on the routed clock, before and after (the slow rounds report every group):

.. list-table::
   :header-rows: 1

   * - group
     - before the round (ps)
     - after the slow round's reroute (ps)
   * - clk_core groups (five partitions' registers, five roots), spread
     - 1,074.2 to 1,135.7
     - 1,120.3 to 1,143.9
   * - centre's root against lane 3's root
     - 1,133.1 and 1,074.2
     - 1,120.3 and 1,143.9
   * - remap clk_dram pin against its clk_core pin
     - +90.6
     - -4.7
   * - lanes' clk_dram pins against their clk_core pins
     - +13.2 to +43.7
     - -22.5 to +7.5

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - before repair
     - nets touched
     - route
   * - balance (SS)
     - setup -102.4 ps, hold -21.9 ps
     - 4 added, 23 removed delay buffers
     - from placement, 0 violations
   * - fast (FF, func)
     - hold -20.7 ps (1,421 endpoints)
     - 4,512
     - from placement, 0 violations
   * - fast_shift (FF, shift)
     - hold -5.4 ps (323 endpoints; -14.5 ps on the fourth run)
     - 870
     - from placement, 0 violations
   * - slow (SS)
     - setup -92.2 ps, 183 slew and capacitance pins
     - 337
     - incremental, stopped on DRT-1231, then from placement
   * - slow_end (SS)
     - setup -31.4 ps, 73 slew and capacitance pins
     - 247
     - incremental, stopped on DRT-1231, then from placement
   * - fast_end (FF, func)
     - hold -15.2 ps (231 endpoints)
     - 634
     - from placement, 0 violations
   * - fast_shift_end (FF, shift)
     - hold -6.7 ps (409 endpoints)
     - 1,219
     - from placement, 0 violations

Each route from placement moves the parasitics enough that the next round finds new misses of 5 to 30 ps, and every incremental route of the slow rounds stopped on a flop's scan enable without an access point. The stage does not converge in its seven rounds; the last route is not looked at again. The final layout has 53,599 cells (65.4% utilization).

![layout](img/clp_top_a3_balance_final.png)

Sign-off timing
---------------

signoff run signoff/clp_top.toml --only slack,electrical,clocks -j 6 (build/signoff/top_bal_timing):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed  fail slew/func/SS and shift/SS: 40 pins over; worst g_lane[2].u_links.cell128/Y 0.3936 ns
   OPEN  slack        29 of 30 items passed  fail setup/func/SS: -0.07032 ns, hr_ready to
                                             u_read_hub.u_response.g_skid.u_skid_gate.u_icg_part1/ENA; 51 of 27934 endpoints miss

.. list-table::
   :header-rows: 1

   * - sign-off
     - fourth run
     - this run
   * - setup at SS
     - -92.8 ps (86 endpoints)
     - -70.3 ps (51 endpoints)
   * - hold at FF, func and shift
     - -14.4 ps (1 endpoint)
     - met
   * - slew pins at SS / TT and FF
     - 61 / 4
     - 40 / 0
   * - capacitance pins
     - 0
     - 0

Hold is met at every corner in both modes for the first time on a routed top. The worst setup path is now the host's hr_ready into the clock-gate enables of the read hub's response skid: the input budget counts 380 ps from the mean register arrival, the gate's clock stands about 240 ps ahead of its registers, and the fast rounds put five hold buffers on hr_ready ahead of its fan-out, where the read hub's registers needed them and the gates' enables did not. The report lists the five worst endpoints of the group, all of them these gates, so which others make up the 51 was not read; flat timing has the write hub's beat multiplexer into lane 0's write link at -49.7 ps. The clocks group passed (below); the deck, routing, LVS and the other groups were not run on this layout.

Flat timing
-----------

scripts/check_flat_timing.sh on this run's final netlists (build/flat_timing/clp_top): all six sessions end; the check fails.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS (ps)
     - hold WNS (ps), fourth run
     - hold WNS (ps), this run
   * - SS func
     - -54.8
     - -83.8
     - -35.0
   * - SS shift
     - +3,356.7
     - -77.2
     - -28.1
   * - TT func
     - +116.0
     - -61.0
     - -32.6
   * - TT shift
     - +4,459.6
     - (stopped)
     - -28.6
   * - FF func
     - +193.9
     - -51.1
     - -34.1
   * - FF shift
     - +4,750.7
     - -48.8
     - -31.5

The remap's write buffer into its backing store no longer fails. The worst hold paths are now lane 0's drain (u_drain.g_entry[1].low[117] into u_drain.pg_wr_data[117], -35.0 ps at SS and -31.5 ps at FF in shift mode) and, at FF, the remap's backing store into its miss unit (u_store.fetch_code[42] into u_miss.code[42], -18.7 ps), paths between a partition's two clocks that the top's views cannot carry. Lane 0's clk_dram pin ended 22.5 ps ahead of its clk_core pin after the reroutes at SS, and the clk_dram path's gate and mux scale otherwise than the clk_core path's buffers at FF. The worst setup path of flat timing (-54.8 ps, -113.6 ps on the fourth run) runs from lane 0's link stage into the remap's update queue.

Open
----

- Setup at SS on the host's hr_ready into the read hub's clock-gate enables (-70.3 ps), and 40 slew pins at SS left by the last route from placement.
- Flat timing hold between each partition's two clocks, -35.0 ps at worst.
- The fix stage's rounds do not converge: each route from placement leaves new misses, and the incremental routes stop on DRT-1231.
- The tree stage's padding rule still counts each clock with its own insertion delay.

Revision B's top
----------------

make top-b rebuilt revision B's top over this layout with the ECO lanes of the rebuild (runs/eco.rst), and signoff run signoff/clp_top_b.toml --only slack,electrical,levels -j 4 (build/signoff/top_b_timing) reads the same as revision A's top: setup -70.3 ps at SS on 52 endpoints (hr_ready into the same gate enables), hold met (+5.5 ps), 40 slew pins at SS. Its levels check fails on ECO 2's lane, whose run did not pass (its cell goal is open). The three are listed in signoff/pending. The clocks group of the sign-off timing run above passed after 54 minutes (13 of 13 items): host port skew 23.5 ps at SS against 47.05 ps (25.1 ps on the third attempt), clock slew 40.3 ps at TT against 60 ps.
