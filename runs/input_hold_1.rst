Input hold 1: hold at the fabric input registers in a clean build
==================================================================

A ``make signoff`` of 858adfd from a clean checkout ends with SIGNOFF FAIL at pse_top on two items that signoff/pending does not list (figures of that run; this build did not repeat it to its end):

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

Results so far
--------------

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

A buffer ahead of one load of a net leaves the net's other loads timed without its wire until it is routed, which reads them fast: pass 2 of the functional round found paths that pass 1 had left over 8 ps, and the shift round, which times the functional round's new nets so, added 390 buffers more. The 925 buffers may therefore be more than the routed top needs.

Not run at this commit: the route from the guides after the rounds, the steps after it, the ECO revision's rounds, and the sign-off of either top. Whether the change clears the two items is not shown here; until a clean ``make signoff`` passes they stay open, with the figures above.
