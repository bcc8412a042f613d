Runs
====

Each row is one run that decided something. Setup WNS is at SS, hold at FF. Figures from placement and the tree are the flow's own estimates, and the sign-off row is the sign-off command's. The records beside this table give the tool lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - slice place 1
     - pse_slice
     - placement
     - +72.9
     - 0
     -
     -
     -
     - 4,575 (synthesis)
     - slice_place_1.rst
   * - slice place 2
     - pse_slice
     - placement
     - +243.7
     - 0
     - -7.3 (ideal clocks)
     -
     -
     - 47.8% utilization
     - slice_place_2.rst
   * - top place 1
     - pse_top
     - placement
     - +119.3
     - 0
     -
     -
     -
     - 27,107 cells
     - slice_place_2.rst
   * - slice back end 1
     - pse_slice
     - GDS and a whole sign-off run
     - +136.3
     - 0
     - +13.5
     - 0
     - 0
     - 5,663 (52.5%)
     - slice_route_1.rst
   * - slice back end 2
     - pse_slice
     - detailed route (repeat)
     - +151.4 (global route)
     - 0
     - +20.3 (global route)
     - 0
     - 0 router violations
     - 7,437 (52%)
     - slice_route_2.rst
   * - function 1
     - pse_top
     - lock, design, bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - function_1.rst
   * - slice sign-off 2
     - pse_slice
     - whole sign-off run, recorded
     - +136.3
     - 0
     - +13.5
     - 0
     - 0
     - 5,663 (52.5%)
     - slice_signoff_2.rst
   * - top back end 1
     - pse_top
     - GDS, then a whole sign-off run (top_route_2.rst)
     - +5.7 (global route); -32.3 at sign-off
     - 0
     - +7.7 (global route); -19.3 at sign-off
     - 0
     - 0 router violations
     - 64,942 (74%)
     - top_route_1.rst
   * - top back end 2
     - pse_top
     - global route (stopped in detailed route)
     - +40.1 (global route)
     - 0
     - +24.8 at SS (global route)
     - 0
     -
     - 65,033 (74%)
     - top_route_2.rst
   * - slice back end 3, slice sign-off 3
     - pse_slice
     - GDS and a whole sign-off run, recorded: SIGNOFF PASS
     - +177.3
     - 0
     - +3.2
     - 0
     - 0
     - 5,679 (52.6%)
     - slice_route_3.rst
   * - function 2
     - both
     - bench and mutants
     -
     -
     -
     -
     -
     -
     - function_2.rst
   * - top back end 3, top sign-off 3
     - pse_top
     - GDS and a whole sign-off run, recorded: OPEN
     - -8.7
     - -8.7
     - -13.7
     - 0
     - 0
     - 5,574 cells + 59,238 blocks (74.2%)
     - top_route_3.rst
   * - slice hold 1
     - pse_slice
     - tree and global route on the placed database of slice back end 3
     - +168.5
     - 0
     - +13.0
     - 0
     -
     - 7,055 cells, taps and stores
     - slice_hold_1.rst
   * - wire RC 1
     - both
     - per-layer fit of the wire estimate to the extraction of top back end 3
     - +28.8 (was +43.2, sign-off -8.7)
     -
     -
     -
     -
     -
     - wire_rc_1.rst
   * - slice back end 4, slice sign-off 4
     - pse_slice
     - GDS and a whole sign-off run, recorded: SIGNOFF PASS
     - +122.3
     - 0
     - +8.1
     - 0
     - 0
     - 5,276 (54.0%)
     - slice_hold_1.rst
   * - formal 1
     - both
     - proofs of the two mutants that survive the top's bench
     -
     -
     -
     -
     -
     -
     - formal_1.rst
   * - top back end 4, top sign-off 4
     - pse_top
     - GDS through the post-route ECO and a whole sign-off run, recorded: FAIL, then OPEN (IR drop, port skew)
     - +5.3
     - 0
     - +7.3
     - 0
     - 0
     - 35,994 placed cells (73.6%)
     - top_route_4.rst, top_eco_1.rst
   * - top ECO revision 1 (on top back end 3), sign-off
     - pse_top
     - GDS of the I/O ECO revision, sign-off timing, layout and frozen: FAIL on 2 slew pins
     - +18.6
     - 0
     - +3.8
     -
     - not run (0 router violations)
     - 5,820 cells + 59,238 blocks
     - top_eco_rev_1.rst
   * - top ECO revision 2 (rehearsal on top back end 4), sign-off
     - pse_top
     - GDS of the I/O ECO revision and a whole sign-off run: FAIL (the base's IR drop and port skew, hold -0.09 ps at FF, a stale pending row, no record yet)
     - +6.1 (flow)
     - 0
     - -0.1
     -
     - 0
     - 5.99% of the top's instances changed
     - top_eco_rev_2.rst
   * - clean build 1 (slice back end 5, slice sign-off 5)
     - both
     - make signoff from an empty build: slice GDS and SIGNOFF PASS, recorded; the top stopped after global route (shift hold -5.1 ps on axi_clk_out at FF)
     - +122.3 (slice)
     - 0
     - +8.1 (slice)
     - 0
     - 0
     - 5,276 (54.0%)
     - clean_build_1.rst
   * - slice release 1
     - pse_slice
     - signoff run --release: SIGNOFF PASS
     - +122.3
     - 0
     - +8.1
     - 0
     - 0
     - 5,276 (54.0%)
     - release_1.rst
   * - clean build 2 (top back end 5, top sign-off 5)
     - pse_top
     - make signoff in the clone, top from its tree; post-route ECO finished by hand (route from the guides, 2 LVT swaps); whole sign-off run, recorded: SIGNOFF PASS
     - +6.8
     - 0
     - +2.0
     - 0
     - 0
     - 35,773 placed cells (73.5%)
     - clean_build_2.rst
   * - top ECO revision 3, sign-off
     - pse_top
     - I/O ECO revision on clean build 2's routed top, routes from the guides, 3 LVT swaps; whole sign-off run, recorded: SIGNOFF PASS
     - +5.6
     - 0
     - +5.0
     - 0
     - 0
     - 37,309 placed cells (73.8%); 6.84% of the top changed
     - top_eco_rev_3.rst
   * - top release 1
     - pse_top
     - signoff run --release on clean build 2's layout: SIGNOFF PASS
     - +6.8
     - 0
     - +2.0
     - 0
     - 0
     - 35,773 placed cells (73.5%)
     - release_1.rst
   * - top ECO release 1
     - pse_top
     - signoff run --release on top ECO revision 3's layout (pse_top_eco): SIGNOFF PASS
     - +5.6
     - 0
     - +5.0
     - 0
     - 0
     - 37,309 placed cells (73.8%)
     - release_1.rst
   * - hand-off 1
     - both
     - make handoff on clean builds 1 and 2 and top ECO revision 3: every view written
     -
     -
     -
     -
     -
     -
     - handoff_1.rst
   * - clean build 3
     - both
     - one untouched make signoff from a fresh clone of deb309d: SIGNOFF PASS at pse_slice, pse_top and pse_top_eco, layouts byte for byte those of clean builds 1 and 2 and top ECO revision 3; our base scripts pass
     - +6.8
     - 0
     - +2.0
     - 0
     - 0
     - 35,773 placed cells (73.5%)
     - clean_build_3.rst
   * - reset domains 1
     - pse_top
     - bench ``reset_edges`` and ``make reset-domains`` on the RTL before and after the reset-register fix: both fail before it and pass after it
     -
     -
     -
     -
     -
     -
     - reset_domains_1.rst
   * - clean build 4
     - both
     - both revisions from the RTL with the reset registers, resumed after each flow mend (egress global route, second pass of the post-route ECO, last swap, slew buffers; in the ECO revision 300-ps slew buffers and a last slew fix): SIGNOFF PASS at pse_slice, pse_top and pse_top_eco, each also with --release; our scripts pass on both but for the new flat slew item, which fails on both (slews behind slice inputs)
     - +8.2
     - 0
     - +6.8
     - 0
     - 0
     - 35,444 placed cells (73.4%)
     - clean_build_4.rst
   * - clean build 4, ECO revision
     - pse_top_eco
     - sign-off after the last slew fix and a route from the guides: SIGNOFF PASS (30 checks); the two routes before it failed electrical on one pin each (323.4 and 332.8 ps)
     - +3.5
     - 0
     - +4.0
     - 0
     - 0
     - 37,200 placed cells
     - clean_build_4.rst
   * - interface 1
     - pse_top
     - bench ``scans`` (seed 1) on the RTL of 84e735c with a flit monitor at the fabric ports: 13 cycles from fab_in to fab_out without contention
     -
     -
     -
     -
     -
     -
     - interface_1.rst
   * - slice pins 1, base
     - pse_top
     - the base of clean build 4 resumed at its slew-buffer step with a 300-ps limit on the slice views' inputs: 44 nets into the slices repaired (78 cells), a route from the guides, hold swap (none needed); SIGNOFF PASS (30 checks), also with --release; flat slew passes
     - +0.3
     - 0
     - +5.1
     - 0
     - 0
     - 35,522 placed cells (73.4%)
     - slice_pins_1.rst
   * - slice pins 1, ECO revision
     - pse_top_eco
     - the ECO revision of clean build 4 resumed at its last slew fix: 3 nets into the slices repaired (5 cells), a route from the guides; sign-off failed hold by 0.3 ps (shift, FF); one hold swap; SIGNOFF PASS (31 checks), also with --release; flat slew passes
     - +7.8
     - 0
     - +0.2
     - 0
     - 0
     - 37,205 placed cells (73.7%)
     - slice_pins_1.rst
   * - input hold 1
     - pse_top
     - clean build 5 (empty build folder, make signoff, resumed once at the slew-buffer step) with a 20-ps hold margin for input paths in the rounds at FF (925 buffers): sign-off passes every timing item, SIGNOFF PASS with --record (29 checks); our scripts fail the flat clock tree at SS (insertion 606.2 ps, skew 115.6 ps) and flat setup at SS (-1.0 ps at the boundary of u_slice0), from the top's clock branch to u_slice0 as routed before the ECO
     - +5.5
     - 0
     - +6.0
     -
     - 0
     - 5,528.8 (cells)
     - input_hold_1.rst
