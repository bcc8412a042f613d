Input hold 1: hold at the fabric input registers in a clean build
==================================================================

A ``make signoff`` of 858adfd from a clean checkout ends with SIGNOFF FAIL at pse_top on two items that signoff/pending does not list (figures of that run; this build did not repeat it):

.. code-block:: text

   pse_top:slack:hold/func/FF: -0.002355 ns (at least 0), fab_in3_flit[8] to u_ingress_port3/pin_flit[8]$_DFF_P_/D; 1 of 15041 endpoints miss
   pse_top:slack:hold/shift/FF: -0.002009 ns (at least 0), fab_in3_flit[8] to u_ingress_port3/pin_flit[8]$_DFF_P_/D; 1 of 15041 endpoints miss

The signed-off layouts of revision 1.2 (slice pins 1) came from a resumed build, not from that make, so they did not show it.

Build
-----

This build (clean build 5) started from an empty build folder with NUM_CORES = 6, the committed RTL and the flow of 858adfd, with flow/pse_top/eco_round.tcl and flow/pse_top/hold_swap.tcl changed as below. The comment above the input margin in eco_round.tcl was reworded after the build had started; its code is the one that ran. No stage before the top's post-route ECO reads either file, so the slice, its views and the top up to its detailed route are those of the flow of 858adfd.

.. code-block:: text

   20:32  make slice-final slice-views and make top-synth, side by side
   21:50  make signoff (no SIGNOFF_FLAGS)
   23:30  SIGNOFF PASS pse_slice (29 passed, in the make)
   00:25  top route.odb: 0 router violations (detailed route 105 min beside the slice's sign-off)
   00:26  post-route ECO of the base and the ECO revision's flow start, side by side

Cause
-----

Read here on the routed top before its post-route ECO (build/pse_top/route.odb, the parasitics that the first round extracts, FF, functional mode, in an OpenROAD session with the flow's constraints): 37 endpoints miss hold, 36 of them on paths from an input port, and 495 paths from an input port are under 20 ps. The reported path reads -3.11 ps there:

.. code-block:: text

   u_ingress_port0/entry[1][91]$_DFFE_PP_/CLK   334.47  (the register nearest the mean arrival, from which the budgets count)
   fab_in3_flit[8] (in)                         335.06  input delay 0
   hold12786, hold11990, hold9838, input7583    388.04  four BUFx2_ASAP7_75t_R
   u_ingress_port3/pin_flit[8]$_DFF_P_/D        413.19
   u_ingress_port3/pin_flit[8]$_DFF_P_/CLK      408.85  74 ps after the mean
   required (8 ps uncertainty, hold time)       416.30  slack -3.11 ps

A fabric input register clocked after the mean needs that difference, the 8-ps uncertainty and its hold time from the wire and its buffers. Every cell on such a path is a buffer in RVT, the slowest threshold that the top uses. The post-route rounds repair it to their 8-ps margin, but the routes from the guides after them move every wire, and the only repair after the last route is the hold swap, which takes cells to a slower threshold and so cannot act on these paths. The hold swap also stopped at the first path with no cell left to swap. Run on the same database and parasitics (scratch copy), it passed over 65 such paths, all but two from input ports, among them u_ingress_port3/pin_flit[8] at -3.11 ps.

Change
------

- flow/pse_top/eco_round.tcl: in each round at FF (both modes), after the hold repair, a path from an input port under 20 ps gets a BUFx2_ASAP7_75t_R ahead of its endpoint, placed at the endpoint's pin and legalized with the round's other new cells; up to six passes. Such paths have hundreds of ps of setup to spare (530 ps of 1,176.5 ps is the outside's budget, and the AXI inputs 940 ps of 2,353 ps).
- flow/pse_top/hold_swap.tcl: a path with no cell left to swap is passed over for the next one under the margin, and every path still short of hold after the swaps is printed as ``HOLD SHORT``.

Rounds
------

.. code-block:: text

   eco_ff_func   hold -23.66 ps before; 211 hold buffers (repair_timing)
                 input hold pass 1: 494 endpoints under 20 ps, worst 8.10 ps
                 input hold pass 2: 37 endpoints under 20 ps, worst 1.42 ps
                 input hold pass 3: 4 endpoints under 20 ps, worst 13.07 ps
                 input hold: 535 buffers; 0 input paths under 20 ps
                 legalization: max displacement 4.8 um; 1,451 nets to route again
   eco_ff_shift  input hold pass 1: 377 endpoints under 20 ps, worst 8.07 ps
                 input hold pass 2: 13 endpoints under 20 ps, worst 19.07 ps
                 input hold: 390 buffers; 0 input paths under 20 ps
   eco_ss_shift  setup +924.8 ps, hold +5.1 ps before; 1 hold buffer
   eco_ss_func   setup -29.11 ps before (u_dispatch/slice_flit[270], inside the top), +8.67 ps after
                 (13 buffers, 7 cells resized); hold at SS +21.0 ps

A buffer ahead of one load of a net leaves the net's other loads timed without its wire until it is routed, which reads them fast: pass 2 of the functional round found paths that pass 1 had left over 8 ps, and the shift round, which times the functional round's new nets so, added 390 buffers more. The 925 buffers may therefore be more than the routed top needs. A buffer ahead of an endpoint also delays every other path into it; the rounds at FF do not time setup, and the round at SS that follows repairs what they cost (-29.11 ps before it here).

Routes and the last steps
-------------------------

The route from the guides after the rounds (eco_route_all) ended at 02:24 with 0 router violations (102.6 min) and read setup +6.59 ps at SS. Read on that database and its extraction in an OpenROAD session with the flow's constraints (FF, both modes, scratch copy): no endpoint under 0, worst hold +7.53 ps; the input paths' worst +9.56 ps (func, 9 under 20 ps) and +9.67 ps (shift, 12 under 20 ps). The route had taken up to about 10 ps of the 20-ps margin.

The slew-buffer step then gave four slice nets within 20% of the 300-ps limit six buffers (u_slice1/in_flit[155] at 250.1 ps the worst), and the top was routed from the guides once more. The session ended in that route; this build resumed at that step from the saved eco.odb with the make's command and ``FLOW_ECO_RESUME=buffer`` (flow of 5f271ee, whose base steps are those of c3e58d8), which repeats the six buffers:

.. code-block:: text

   04:24  resume (6 threads, beside the ECO revision's route)
   06:08  eco_route_buffered: 0 router violations (101.4 min); func at SS: max +5.45 ps, min +19.52 ps
          slew_swap_buffered: 0 slew swaps, 0 setup swaps
          hold_swap_func, hold_swap_shift: worst hold at FF +6.01 ps, 0 swaps, no HOLD SHORT
   06:11  finish: fill and GDS

The base's eco.sum was written again from the committed inputs after the resume, so that make takes the stage as built: the rounds had run with flow/pse_top/eco_round.tcl before its comment was reworded (the code is the same; ``diff`` of the copied flow against the committed one shows only the comment).

Sign-off
--------

``signoff run signoff/pse_top.toml -j 6`` on that layout (06:12 to 07:23):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 670 s
   PASS  slack        42 of 42 items passed, 672 s
   ...   (every other check PASS or N/A, drc included)
   FAIL  record       22 of 23 items passed, 0 s
         fail cell_area_um2: 5528.8, recorded as 5412 (within 108)
   SIGNOFF FAIL pse_top (not signed off): 29 passed; failed: record

Both items of the failing make now pass: the worst hold at FF is +6.0 ps in each mode (u_egress_port0/slice_credit to u_clock_reset/gate_reset_n), and the slack check finds no endpoint under 0, fab_in3_flit[8] to u_ingress_port3/pin_flit[8] included. Setup is +5.5 ps at SS (u_axi_slave/host_write to u_regs/host_rdata[11]), hold at SS +19.5 ps. The record check compares the figures with runs/signoff.csv, which held those of slice pins 1: the 925 buffers add 117 um2 of cell area (2.2%), over the record's 2% band. ``signoff run signoff/pse_top.toml -j 6 --record`` on the same layout renews the base's rows of runs/signoff.csv; its verdict is below.

.. code-block:: text

   signoff run signoff/pse_top.toml -j 6 --record   (07:35 to 08:45)
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed, 3952 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The pse_top rows of runs/signoff.csv are now this layout's: cell area 5,528.84 um2 (5,412.01 before), setup +5.451 ps, hold +6.009 ps, power 183.511 mW (est.), wire 475,896 um. The pse_slice and pse_top_eco rows are unchanged (clean build 4 and slice pins 1).

Our own scripts
---------------

``make -k check-targets check-scan check-flat`` on the same layout (the sign-off run above for the parasitics) fails the flat clock tree at SS:

.. code-block:: text

   FAIL func/SS/insertion/clk    latest 606.2 ps at u_slice0/u_egress.queue_payload[6][36]$_DFFE_PP_/CLK, mean 564.6 ps, 30941 registers (23992 in slices) (at most 600.0 ps)
   FAIL func/SS/skew/clk         115.6 ps, earliest 490.6 ps at u_clock_reset/divided$_DFF_P_/CLK (at most 100.0 ps)
   PASS func/FF/insertion/clk    latest 396.7 ps at u_slice0/u_egress.queue_payload[6][36]$_DFFE_PP_/CLK, mean 362.3 ps, 30941 registers (23992 in slices) (at most 600.0 ps)
   PASS func/FF/skew/clk         81.2 ps, earliest 315.5 ps at u_clock_reset/divided$_DFF_P_/CLK (at most 100.0 ps)

shift/SS/insertion/scan_clk and shift/SS/skew/scan_clk fail with the same figures, and flat timing at SS in the functional mode misses setup by 1.0 ps across the slice boundary:

.. code-block:: text

   FAIL func/SS/setup            worst -1.0 ps, total negative -1.0 ps (worst at least 0 ps)
   FAIL func/SS/boundary_setup   -1.0 ps, u_slice0/u_egress.sts_done$_SDFF_PN0_/QN to u_clock_reset/u_setup_gate/u_icg/ENA (worst at least 0 ps)
   PASS func/FF/hold             worst 2.3 ps, total negative 0.0 ps (worst at least 0 ps)
   PASS func/FF/boundary_hold    2.3 ps, u_egress_port0/slice_credit$_DFF_P_/QN to u_slice0/u_egress.credit_in$_SDFF_PN0_/D (worst at least 0 ps)

The other 71 lines pass: outline, channels, Vt share (engine 11.1% SLVT), idle power (2.8%), the scan traces and shifts of both levels, flat hold and slew in all four scenes, and the shift mode's flat setup. The sign-off run with ``--record`` rewrote the sign-off folder while the flat shift scenes ran; both read the same layout.

Flat timing at SS (checks/flat_design.tcl, the same netlists and parasitics) puts the registers of u_slice0 at 573.8 to 606.2 ps, those of u_slice1 at 543.2 to 575.5 ps, u_slice2 554.3 to 586.6 ps, u_slice3 550.1 to 582.4 ps, and the top's at 490.6 to 596.6 ps. On one register pair the root buffer of u_slice0 reads 84.2 ps from clkbuf_branch_slice0, where u_slice1's reads 56.6 ps and u_slice2's 64.1 ps. The top alone, in OpenROAD with the flow's own extraction at SS, reads the same before and after the post-route ECO:

.. code-block:: text

                       route.odb (before the ECO)     eco.odb (after it)
   u_slice0/clk        391.1 ps, slew 114.2 ps        391.6 ps, slew 112.0 ps
   u_slice1/clk        368.5 ps, slew 52.8 ps         370.5 ps, slew 52.7 ps
   u_slice2/clk        377.5 ps, slew 66.4 ps         378.4 ps, slew 66.5 ps
   u_slice3/clk        376.6 ps, slew 54.1 ps         376.9 ps, slew 54.1 ps
   top registers       491.2 to 598.4 ps              490.6 to 596.6 ps

So the miss comes from the top's stages up to its detailed route, which are those of 858adfd, not from the change above: the tree's estimate at global route put the slice clock pins at 352.9 to 362.8 ps at SS (u_slice0 360.3 ps), and the routed branch to u_slice0 arrives about 31 ps later with twice the other branches' slew. Clean build 4's base read 586.7 ps and 83.1 ps (runs/clean_build_4.rst).

The routed wire of each branch net, summed by layer from the database (a scratch OpenROAD Python script, route.odb; final.odb differs by under 2 um a layer):

.. code-block:: text

   clkbuf_branch_slice0_net -> u_slice0/clk   M2 49.8 um, M3 16.4, M4 6.8, M5 0.4; 46 vias
   clkbuf_branch_slice1_net -> u_slice1/clk   M4 27.0 um, M6 25.2, M2 to M5 1.0; 16 vias
   clkbuf_branch_slice2_net -> u_slice2/clk   M4 54.3 um, M2 2.5, M3 4.2; 10 vias
   clkbuf_branch_slice3_net -> u_slice3/clk   M4 50.5 um, M2 1.8, M3 0.1; 6 vias

The flow's global route takes clock nets on M4 and above (set_routing_layers -clock M4-M7), yet the branch to u_slice0 runs two thirds of its length on M2, and none of the four nets has a non-default rule. Why the detailed route left M4 for this net was not found here. Not run: a repair of the tree or of this wire on this layout.

ECO revision
------------

The revision resumed at 04:25 at its route after the rounds (``ECO_RESUME=route``, 5f271ee, the flow copied again into its folder; the copy differs from the one that ran the rounds only in the comment above) from the saved eco_ss_func.odb. Before the stop, its rounds had added 170 and 173 hold buffers and 471 and 285 input-path buffers at FF; its round at SS started from -200.92 ps, with slews up to 643.8 ps at u_dispatch/slice_flit[609]/D after the egress move's route, and ended at +5.7 ps by the resizer's estimate.

.. code-block:: text

   eco_routed          route from the guides: 0 violations (112 min)
   eco_route           func at SS: max -95.49 ps, min +26.60 ps, tns -457.96 ps
   slew_swap           3 slew swaps; setup -86.04 ps at SS, 11 pins over the slew limit
   eco2 rounds         FF func: 3 hold buffers, 13 input-path buffers; FF shift: 3 input-path buffers;
                       SS shift: nothing to repair; SS func: 1 buffer, 3 cells resized
   eco2_routed         route from the guides: 0 violations (106.4 min)
   eco_route_second    func at SS: max -92.12 ps, min +26.52 ps
   slew_swap_second    3 slew swaps, 21 setup swaps (the worst path into u_dispatch/slice_flit[609], -75.1 ps); max +16.48 ps
   slew_buffer         16 buffers; route from the guides started 08:20, not finished at this commit

Clean build 4's revision read -53.50 ps after its first route (runs/clean_build_4.rst); whether the input-path buffers add to this revision's setup misses was not measured. The revision's last route, slew fix, hold swap, finish and sign-off, and our scripts on it, were not run at this commit.

What stays open
---------------

- The flat clock tree of the base at SS: insertion 606.2 ps against 600 ps and skew 115.6 ps against 100 ps, from the top's stages before the post-route ECO (the clock branch to u_slice0 routed mostly on M2), and with it flat setup at SS, -1.0 ps from u_slice0/u_egress.sts_done to u_clock_reset/u_setup_gate/u_icg/ENA. Sign-off's own clocks and slack checks pass; these are our flat scripts' targets.
- The ECO revision of this build: not finished, not signed off.
- The base of this build was not written as hand-off views; the views and tables of doc/integration.rst stay those of slice pins 1.
