Clean build 4: both revisions from the RTL with the reset registers
==================================================================

The RTL of d8345a9 registers every use of a reset synchronizer's output outside the flops that the reset clears (reset domains 1), so the top's netlist changed and both revisions were laid out again, from an empty build folder. The slice's RTL, constraints and flow did not change. NUM_CORES is 6. This build is not one untouched ``make signoff``: the first pass stopped twice, in the ECO revision's egress step and at the base's sign-off, and the ECO revision's sign-off then failed twice on one slew each; each stop was mended in the flow and the build resumed from the stage that changed, as recorded below. Its end: SIGNOFF PASS at all three levels, also with ``--release``, and our scripts on both revisions, whose new flat slew item fails on both.

Timeline
--------

.. code-block:: text

   08:26  make slice-final slice-views (commit 7c2d213; slice inputs equal to d8345a9's)
   09:03  slice final.odb and GDS, 0 router violations
   09:06  make signoff SIGNOFF_FLAGS=--record at 3429074 (RTL and flow of d8345a9)
   09:11  top synthesis: 27,109 cells (7,062 flops, two more than before)
   09:20  tree; 09:42 global route; 10:34 detailed route (49.7 min, 0 violations)
   10:36  ECO revision: eco/egress.tcl stops at its global-route check
          egress at SS, global route: outputs -34.9 ps, credits 48.9 ps
   10:38  base: rounds (FF func, FF shift, SS shift, SS func), every wire off
   11:33  base: route from the guides, 0 violations
          func at SS after the ECO: worst slack max -55.30, min 8.60
          slew swaps: 3 (RVT to LVT)
   11:35  base final.odb and GDS; sign-off on it (below) fails slack and electrical
   09:44  SIGNOFF PASS pse_slice (3 cores, beside the top)

pse_slice
---------

The slice's sign-off in the make passed with the figures of clean build 3: setup +122.3 ps at SS, hold +8.1 ps at FF, 54.0%, static IR drop 1.49% (est.), 37,242 placed cells, clock skew 32.4 ps, port skew 9.7 ps.

.. code-block:: text

   SIGNOFF PASS pse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO revision: egress step
-------------------------

eco/egress.tcl routed the changed nets globally around the base's wires. On this base 152 of the 2,517 repeater nets came out more than 30% longer than their run; egress_net_779 (fab_out1_flit[137]) ran 437 um of guides for a 125-um stage, and its last repeater drove 62 fF with a 593-ps slew, so the outputs missed by 34.9 ps. With every wire taken off and every net routed globally again (the revision's SDC read first, so that the clock nets keep to M4 and above), the outputs came to +114.9 ps but the credits to -6.4 ps. The credit path showed a second fault: the walk along an input's chain of single loads excluded the port buffer instead of the chain's last cell, so it stopped after the first cell, and fab_out0_credit's hold buffer and input buffer stayed at the old east pin, 115 um from credit_pending, with the input buffer driving that wire (167-ps slew). Both were mended in e94eb9f. On the same route.odb:

.. code-block:: text

   egress: 648 port buffers and 371 register-side cells moved, 1546 repeaters added
   egress: 2565 cells new, moved or resized
   longest run fab_out0_credit, 434.0 um in 4 stages
   egress at SS, global route: outputs 96.5 ps, credits 43.2 ps

``make top-eco-rev`` then started again at 11:25 from the base's route.odb.

Base: first sign-off
--------------------

``signoff run signoff/pse_top.toml -j 6 --record`` in the make, on the first pass's final.odb, failed two checks (the make was stopped after them):

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 527 s
         fail slew/func/SS: 2 pins over; worst wire8395/A 0.3586 ns (at most 0.32), place5838/A 0.3296 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed, 530 s
         fail output_setup/func/SS: -0.029275 ns (at least 0), u_ingress_port1/entry[0][46]$_DFFE_PP_/QN to scan_out[2]

The SS func round had seen both slews (351.3 and 335.3 ps) and a setup miss of -2.8 ps, and repaired them on nets that it then timed without wires. The route from the guides moved every wire, and the path to scan_out[2], through a BUFx2 (wire13340) that drives a long wire, ended 55 ps short before the slew swaps. A swap of the path's cells to faster thresholds alone, tried on a copy, gave +2.70 ps but left wire8395/A at 340 ps and place5838/A at 326 ps, because a BUFx2 in SLVT still cannot drive that wire.

The post-route ECO therefore gained a second pass (853a9f4): the four rounds again on the routed database, whose nets all have wires, every wire off, one more route from the guides, and a last swap that takes slew drivers and the cells of paths that miss setup at SS to their next faster threshold. The ECO revision's flow got the same pass (2182ce5). The base resumed at the second pass from the saved eco.odb, with the make's command and ``FLOW_ECO_RESUME=second``; the first pass is unchanged, so a full run of the new flow gives the same database.

.. code-block:: text

   eco2_ff_func   func at FF: worst slack min 8.14; nothing to repair
   eco2_ff_shift  shift at FF: min 7.63; 2 hold buffers, 4 nets to route again
   eco2_ss_shift  shift at SS: min 11.08; nothing to repair
   eco2_ss_func   func at SS: max -29.27; 2 buffers on 7 slew nets, 2 cells to LVT, 17 nets to route again

The second pass's route from the guides ended at -21.45 ps (func at SS), and the last swap took 21 cells on the paths to scan_out[2] and u_regs/host_rdata[11] to faster thresholds (+6.19 ps, TNS 0) and three slew drivers. The sign-off run on that layout (after its finish stage) passed every check but one:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 420 s
         fail slew/func/SS: 1 pins over; worst place5838/A 0.3265 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 423 s
   PASS  drc          3 of 3 items passed, 3249 s
   SIGNOFF FAIL pse_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

place5838/A sits at the end of net8352, a 161-um run from wire8352 (a BUFx12f, by then in SLVT) whose routed wire is longer than either estimate shows: placement estimates read it under the limit, and a repair on the guides' estimates stopped on RSZ-0074. flow/pse_top/slew_buffer.tcl (2eed7df) puts a buffer halfway along each net that is still over the limit after the last swap, and the top is routed from the guides once more. The base resumed at that step (``FLOW_ECO_RESUME=buffer``, with the flow of 2eed7df):

.. code-block:: text

   slew buffer: slew_buffer_1 on net8352 for place5838/A
   eco_route_buffered: 60.3 min, 0 violations
   func at SS after the ECO: worst slack max 8.25, min 14.41, tns max 0.00
   slew swaps: 0, setup swaps: 0

Base: sign-off
--------------

``signoff run signoff/pse_top.toml -j 6 --record`` on the final database (14:06 to 14:45, beside the ECO revision's second pass):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 394 s
   PASS  slack        42 of 42 items passed, 396 s
   PASS  lvs          7 of 7 items passed, 649 s
   PASS  gatesim      24 of 24 items passed, 1116 s
   PASS  ir           2 of 2 items passed, 1203 s
   PASS  mutants      2 of 2 items passed, 1915 s
   PASS  drc          3 of 3 items passed, 2495 s
   SIGNOFF PASS pse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures (report.json, renewed in runs/signoff.csv), against clean build 3 on the RTL before the reset registers:

.. list-table::
   :header-rows: 1

   * - figure
     - clean build 3 (deb309d)
     - clean build 4
   * - setup at SS
     - +6.8 ps
     - +8.2 ps
   * - hold at FF
     - +2.0 ps (shift)
     - +6.8 ps (func), +7.4 ps (shift)
   * - port skew
     - 32.0 ps
     - 53.1 ps (limit 58.8 ps)
   * - clock skew (sign-off)
     - 89.0 ps
     - 94.2 ps
   * - static IR drop
     - 0.78% (est.)
     - 0.78% (est.)
   * - power on the workload
     - 182.9 mW (est.)
     - 182.9 mW (est.)
   * - placed cells, utilization
     - 35,773, 73.5%
     - 35,444, 73.4%
   * - synthesized cells
     - 27,107
     - 27,109
   * - lines, branches, mutants
     - 99.7%, 98.6%, 29 of 30 and 19 of 20
     - 99.75%, 98.6%, 29 of 30 and 19 of 20

The port skew rose from 32.0 to 53.1 ps: the three routes from the guides moved the fabric ports' clock and data wires, and nothing in the flow holds that figure. It is the tightest margin of this base.

Base: our scripts
-----------------

``make -k check-targets check-scan check-flat`` on the final layouts and that sign-off run (14:46 to 15:22): 73 PASS lines, no FAIL, exit 0. Excerpt:

.. code-block:: text

   PASS channel/lower            11.664 um between u_slice2 and u_slice3 (above 0, at most 12.0 um)
   PASS engine                   11.2% SLVT, 20599 of 184412 cells, four slices and the top (at most 35.0%)
   PASS func/SS/insertion/clk    latest 581.4 ps at u_slice0/u_egress.queue_payload[6][36]$_DFFE_PP_/CLK, mean 552.1 ps, 30941 registers (23992 in slices) (at most 600.0 ps)
   PASS func/SS/skew/clk         94.9 ps, earliest 486.5 ps at u_clock_reset/divided$_DFF_P_/CLK (at most 100.0 ps)
   PASS func/SS/insertion/axi_clk latest 685.4 ps at u_axi_slave/host_wdata[14]$_DFFE_PP_/CLK, mean 683.4 ps, 113 registers (0 in slices) (at most 715.0 ps)
   PASS func/FF/skew/clk         64.4 ps, earliest 313.3 ps at u_clock_reset/divided$_DFF_P_/CLK (at most 100.0 ps)
   PASS engine/idle_ratio        2.8%, idle 2.872 mW over workload 101.5 mW (at most 15.0%)
   PASS pse_top/coverage         31045 scan flops, 0 on no chain, 0 on two (every scan flop on exactly one chain)
   PASS func/SS/setup            worst 8.2 ps, total negative 0.0 ps (worst at least 0 ps)
   PASS func/FF/hold             worst 7.5 ps, total negative 0.0 ps (worst at least 0 ps)
   PASS func/FF/boundary_hold    11.3 ps, u_egress_port0/slice_credit$_DFF_P_/QN to u_slice0/u_egress.credit_in$_SDFF_PN0_/D (worst at least 0 ps)
   PASS shift/FF/hold            worst 9.6 ps, total negative 0.0 ps (worst at least 0 ps)

The AXI tree has 113 registers (112 before), axi_core_reset_n being the new one, and the top has 31,045 scan flops (31,043 before), the two new reset registers among them.

Base: release run
-----------------

``signoff run signoff/pse_top.toml --release -j 6 --out build/signoff/release_pse_top`` on the same database (15:24 to 15:58, beside the ECO revision's route):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 935 s
   PASS  mutants      2 of 2 items passed, 1753 s
   PASS  drc          3 of 3 items passed, 2098 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

ECO revision
------------

``make top-eco-rev`` (from 11:25, with the egress step of e94eb9f and the flow copied at its start) ran the first pass to its end: egress route from the guides (61.8 min, 0 violations), rounds (func at FF hold -4.63 ps, 151 hold buffers; shift at FF -8.94 ps, 11 hold buffers; func at SS -272.5 ps with a worst slew of 930 ps, 74 buffers on 87 slew nets and 66 resized cells, +5.1 ps by the repair's own estimate), a route from the guides, and its ECO route at SS: worst slack max -53.50, min 23.84, tns -289.08. Its GDS was written at 13:57, and the make then ended with an error whose cause its logs do not show. The full global route of the egress step had moved most of the base's wires, so the rounds had far more to repair than in release 1.0.

It resumed at 13:57 with the flow of bb18b9d copied into its folder (``ECO_RESUME=swap``):

.. code-block:: text

   slew_swap        after the swaps: setup -53.34 ps at SS, 92 pins over the slew limit
   eco2_ff_func     func at FF: min 5.30; 1 hold buffer
   eco2_ss_func     func at SS: max -53.34; 40 buffers on 52 slew nets, 4 resized, +5.1 ps estimated
   eco_route_second func at SS after the ECO: worst slack max -32.34, min 25.34, tns -77.48
   slew_swap_second slew swaps: 32, setup swaps: 32, worst slack max 4.20
   slew_buffer      slew buffers: 20
   15:00            route from the guides of the buffered revision started

That route ended at 15:50 with 0 violations (46.7 min). Its ECO route read -1.63 ps of setup at SS (hold +21.92 ps), the last swap took two slew drivers and six cells of the path to u_clock_reset/u_setup_gate/u_icg/ENA to faster thresholds (+3.81 ps by the flow's reading), and the finish stage wrote the GDS at 15:51.

ECO revision: first sign-off
----------------------------

``signoff run signoff/pse_top_eco.toml -j 6 --record`` on that layout (16:09 to 16:42) failed one check:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 112 s
   FAIL  electrical   11 of 13 items passed, 322 s
         fail slew/func/SS: 1 pins over; worst u_dispatch/slice_flit[609]$_DFF_P_/D 0.3234 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst u_dispatch/slice_flit[609]$_DFF_P_/D 0.3234 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 324 s
   PASS  drc          3 of 3 items passed, 1987 s
   SIGNOFF FAIL pse_top_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

Setup +3.8 ps at SS and hold +4.0 ps at FF; every other check passed. The pin is the end of a 110-um run (36 fF of wire) from place4283, a BUFx5 that the second pass had already taken to SLVT: the driver's own slew is 63.6 ps and the wire adds 107 ps of delay. The flow read it at 317.96 ps after the second pass, under Liberty's 320 ps, so the slew-buffer step, which then took pins over Liberty's limit, left it alone, and the route after the buffers moved its wire to 323.40 ps (the same figure as sign-off's, on the flow's own extraction).

Slews at the slice pins
-----------------------

Reading the same report for the revision showed pins far over 320 ps that sign-off does not judge: u_slice0/cfg_rank[7] at 519.1 ps, and 77 more slice inputs over 300 ps. The slice's timing view carries no slew limit on its inputs (write_timing_model writes none), so neither the top's repairs nor sign-off limit the edge that a top net brings to a slice pin, while the cells behind the pin have Liberty's 320 ps. Flat timing has every cell of both levels, so ``checks/flat_timing.tcl`` now counts the pins over their Liberty limit in each scene. On the signed-off base of this build it fails (func at SS, 14:46 layout):

.. code-block:: text

   FAIL func/SS/slew             45 pins over Liberty's limit, worst 472.3 ps at u_slice2/hold4538/A (limit 320.0 ps) (no pin over its limit)

u_slice2/hold4538 is a hold buffer behind the slice pin cfg_rank[4], which the top drives from one BUFx4 at (114, 299) um over 41 fF of wire to all four slices. The release 1.0 layouts were not measured this way.

Slew buffers at 300 ps
----------------------

Both revisions then resumed at the slew-buffer step (``ECO_RESUME=buffer``, ``FLOW_ECO_RESUME=buffer``; commit 110f376) with a design-wide limit of 300 ps, so that slice pins were held to the limit of the cells behind them and the route after the buffers had 20 ps to move a wire:

.. code-block:: text

   ECO revision  slew buffers: 82 (77 on slice pins)   route from the guides 43.2 min, 0 violations
                 func at SS after the ECO: max -18.84, min 21.32; last swap: +4.13 ps
                 after it: u_dispatch/slice_flit[203]/D 332.77 ps, u_slice0/cfg_rank[5] 342.26 ps
   base          slew buffers: 64                      route from the guides, 0 violations
                 last swap: +9.23 ps; after it: u_slice0/cfg_size[2] 703.4 ps, slew_buffer_65/A 573.5 ps

The step gives each pin over the limit a buffer of its own, halfway from the driver. On a net that feeds several slices that is the wrong cure: net5563 (a BUFx4 at (114, 299) um to cfg_size[2] of all four slices) had 40.7 fF of wire before, and with u_slice2's load moved to a buffer the route gave the other three 64.4 fF and 703 ps. Each route from the guides also moves every other wire: between two routes the slew at u_slice0/cfg_rank[5] went from 309.7 to under 300 to 342.3 ps, and at slice_flit[203]/D from under 300 to 332.8 ps. The base's result was therefore set aside, and the base keeps its signed-off layout of 14:03 (final.odb 089ae71a, final.gds 7f8c517f, restored from the saved copy and the hand-off's copy of the same GDS). The ECO revision's sign-off on this layout (18:12, -j 5) failed electrical again on slice_flit[203]/D alone (setup +4.1 ps, hold +2.7 ps).

Last slew fix
-------------

One more step in eco/eco.tcl (b031358, ``ECO_RESUME=fix``) gives every pin over Liberty's limit, as sign-off reads it, a buffer: here one, slew_buffer_103 on net13430 for slice_flit[203]/D, legalized 29.8 um from its halfway point. Two ways to route it were run side by side:

- the new buffer's two nets alone, every other wire kept, with the nets named by DRT-1231 losing their wires too before each retry: the router stopped on DRT-1231 on u_dispatch/slice_flit[111]/SE (attempt 1, 8 min) and on u_dispatch/slice_flit[591]/SI (attempt 2, 27 min), pins that nothing had changed; the third attempt was stopped when the other way had ended;
- every wire off and a route from the guides, as elsewhere in the flow: 47.1 min, 0 violations; ECO route at SS max +3.47 ps, min 23.15 ps; the last swap took one slew driver; no cell pin over 320 ps by the flow's reading (the worst slice_flit[614]/D at 303.6 ps), slice pins up to 340.1 ps (cfg_rank[5]).

The second is the flow's step. It ran in a copy of the revision's folder and its stages were copied back into build/pse_top_eco/pse_top before sign-off (final.odb 8b88d10a, final.gds 2b3c5d21).

ECO revision: sign-off
----------------------

``signoff run signoff/pse_top_eco.toml -j 6 --record`` on that layout (19:06 to 19:37):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  electrical   13 of 13 items passed, 313 s
   PASS  slack        42 of 42 items passed, 314 s
   PASS  lvs          7 of 7 items passed, 475 s
   PASS  gatesim      24 of 24 items passed, 856 s
   PASS  ir           2 of 2 items passed, 859 s
   PASS  mutants      2 of 2 items passed, 1478 s
   PASS  drc          3 of 3 items passed, 1868 s
   SIGNOFF PASS pse_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures (report.json, renewed in runs/signoff.csv), against release 1.0's revision (top ECO revision 3, RTL before the reset registers):

.. list-table::
   :header-rows: 1

   * - figure
     - top ECO revision 3
     - clean build 4
   * - setup at SS
     - +5.6 ps
     - +3.5 ps
   * - hold at FF
     - +5.0 ps
     - +4.0 ps
   * - port skew, clock skew (sign-off)
     - 32.0 ps, 96.7 ps
     - 39.9 ps, 83.1 ps
   * - static IR drop
     - 0.86% (est.)
     - 0.81% (est.)
   * - power on the workload
     - 186.1 mW (est.)
     - 186.4 mW (est.)
   * - placed cells
     - 37,309
     - 37,200
   * - against the base (frozen check)
     - 1,905 added, 1,041 moved, 13 resized
     - 1,927 added, 1,028 moved, 110 resized
   * - lines, branches, mutants
     - 99.7%, 98.6%, 29 of 30 and 19 of 20
     - 99.8%, 98.6%, 29 of 30 and 19 of 20

The frozen check held the clock tree, outline, logic and every pin but the egress bus to the base's route.odb, and the equivalence check compared the final netlist with the RTL of d8345a9.

ECO revision: our scripts
-------------------------

``make -k check-eco`` on that layout and sign-off run (19:37 to 20:07): 71 PASS lines and 2 FAIL lines (the flat slew item at SS in both modes), exit 2. Excerpt:

.. code-block:: text

   PASS channel/lower            11.664 um between u_slice2 and u_slice3 (above 0, at most 12.0 um)
   PASS engine                   11.1% SLVT, 20648 of 186168 cells, four slices and the top (at most 35.0%)
   PASS func/SS/insertion/clk    latest 586.7 ps at u_dispatch/slice_flit[317]$_DFF_P_/CLK, mean 556.5 ps, 30941 registers (23992 in slices) (at most 600.0 ps)
   PASS func/SS/skew/clk         83.1 ps, earliest 503.6 ps at u_clock_reset/divided$_DFF_P_/CLK (at most 100.0 ps)
   PASS func/SS/insertion/axi_clk latest 702.7 ps at u_axi_slave/read_address[12]$_DFFE_PP_/CLK, mean 700.8 ps, 113 registers (0 in slices) (at most 715.0 ps)
   PASS func/FF/skew/clk         51.3 ps, earliest 328.9 ps at u_clock_reset/divided$_DFF_P_/CLK (at most 100.0 ps)
   PASS engine/idle_ratio        2.8%, idle 2.891 mW over workload 105.1 mW (at most 15.0%)
   PASS func/SS/setup            worst 3.5 ps, total negative 0.0 ps (worst at least 0 ps)
   FAIL func/SS/slew             4 pins over Liberty's limit, worst 340.3 ps at u_slice0/hold4534/A (limit 320.0 ps) (no pin over its limit)
   PASS func/FF/hold             worst 5.3 ps, total negative 0.0 ps (worst at least 0 ps)
   PASS func/FF/boundary_hold    16.6 ps, u_slice3/u_egress.out_flit[140]$_DFFE_PP_/QN to u_egress_port3/fab_flit[140]$_DFF_P_/D (worst at least 0 ps)
   PASS shift/FF/hold            worst 8.0 ps, total negative 0.0 ps (worst at least 0 ps)
   PASS pse_top/coverage         31045 scan flops, 0 on no chain, 0 on two (every scan flop on exactly one chain)
   PASS pse_top/changes          7.09%, 3056 of 43108 base instances (1927 added, 1019 moved, 110 resized, 0 removed) (at most 12.0%)
   PASS pse_top/registers        0 added, 0 removed  (none added or removed)

The flat slew item is new (110f376) and fails on both revisions; see Slews at the slice pins. On the base, ``make check-flat`` with it (19:54) gave the same setup, hold and boundary figures as before and FAIL slew in every scene but none: 45 pins at SS in both modes, 13 at FF (worst 387.0 ps at u_slice3/hold4671/A).

Release runs
------------

Each ``signoff run NAME.toml --release`` with its own ``--out`` on the databases above; the release bars add the record check (the main figures within 2% of runs/signoff.csv).

.. code-block:: text

   pse_slice    (16:42 to 17:03, -j 3)  SIGNOFF PASS pse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pse_top      (15:24 to 15:58, -j 6)  SIGNOFF PASS pse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   pse_top_eco  (19:38 to 20:08, -j 6)  SIGNOFF PASS pse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Hand-off
--------

``make handoff`` wrote the views of the slice and the base top at 16:15 from the layouts above (the base's final.odb and GDS are the ones restored after the 300-ps attempt, with the same sums), and those of the ECO revision's top at 19:37 to 19:39 from its final layout. Sizes in bytes:

.. code-block:: text

   base/pse_slice: gds 62,565,112; lef 68,355; v 4,370,854; slow/typical/fast lib 345,655 / 345,227 / 344,948; spef 67,494,467; func sdc 196,622; shift sdc 200,772
   base/pse_top:   gds 162,055,436; lef 255,874; v 6,460,789; slow/typical/fast lib 1,110,198 / 1,108,679 / 1,107,283; spef 76,377,201; func sdc 608,868; shift sdc 639,039
   eco/pse_top:    gds 165,310,076; lef 251,100; v 6,648,412; slow/typical/fast lib 1,111,580 / 1,109,251 / 1,108,181; spef 82,094,433; func sdc 608,868; shift sdc 639,039

``flow/integration_tables.tcl`` printed the pin and scan chain tables again from both final databases: the pin tables equal those of clean build 2 and top ECO revision 3, and chain 7 holds two more top flops (879, 3,878 in all). The views were not timed again against the layouts.

A fresh run of the slice
------------------------

``make slice-final slice-views`` of b26595d in a separate worktree with an empty build folder (16:10 to 16:41, 6 threads a stage) gave the same synth.v, route.odb, final.odb, netlist and Liberty views as clean build 4, byte for byte. Its final.gds differs in 906 bytes, all inside the date fields of the library record and of the 150 cell records. The top's stages of that run were stopped when the base's flow changed at 16:47, so no fresh run of the top was completed.

Not done
--------

- No full ``make signoff`` of the final commit: both revisions' last steps ran resumed, the ECO revision's last fix in a copy of its folder. The first steps are unchanged and the thread count is fixed, so a full run should give the same databases; that is shown for the slice only.
- The slews at the slice inputs are not mended (see Slews at the slice pins): our flat-timing script fails on both revisions.
