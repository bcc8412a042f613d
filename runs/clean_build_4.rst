Clean build 4: both revisions from the RTL with the reset registers
==================================================================

The RTL of d8345a9 registers every use of a reset synchronizer's output outside the flops that the reset clears (reset domains 1), so the top's netlist changed and both revisions were laid out again, from an empty build folder. The slice's RTL, constraints and flow did not change. NUM_CORES is 6. This build is not one untouched ``make signoff``: the first pass stopped twice, in the ECO revision's egress step and at the base's sign-off, and each stop was mended in the flow and the build resumed from the stage that changed, as recorded below.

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

That route and everything after it (the last swap, fill and GDS, sign-off, ``make check-eco``) had not ended when this record was written. The revision therefore has no sign-off and no run of our scripts on the new RTL, and its stages under build/pse_top_eco are where the next run resumes (``ECO_RESUME=buffer`` repeats the slew-buffer step on eco.odb).

Not done
--------

- No full ``make signoff`` of the final commit: the base's last three steps ran resumed. The first steps are unchanged and the thread count is fixed, so a full run should give the same databases, but that was not shown.
- No ``--release`` run of the slice on this build (its inputs are those of slice release 1), no ``make handoff``, and no reprint of the integration note's tables from clean build 4.
