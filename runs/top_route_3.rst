Top back end 3 and top sign-off 3: the routed slice's real views, port buffers, and the first flat figures
===========================================================================================================

The top was rebuilt from placement on the slice of slice back end 3, whose views now carry extracted wires, with ``buffer_ports`` in placement (719 input and 696 output buffers) and the branch-balanced tree of top back end 2. Flow figures by stage (setup at SS, hold at the corner named):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - clock (SS)
   * - placement (ideal clocks)
     - +16.5 ps (slice scan_out to scan_out)
     - +18.5 ps
     -
   * - tree, before repair
     - -139.3 ps
     - -180.0 ps
     - slice pins 319 ps, plus 172.5 ps inside; registers 435 to 522 ps
   * - tree, after repair
     - +8.7 ps
     - +8.6 ps SS, +9.0 ps FF
     -
   * - global route, after the branches were balanced again and repaired
     - +42.7 ps
     - +22.0 ps SS, +5.5 ps FF, +9.3 ps shift FF
     - registers 488 to 563 ps, AXI 699 to 705 ps
   * - detailed route
     -
     -
     - 0 router violations, 47 minutes on 6 threads

The timing ECO (``make top-eco``) then read the routed database with extracted parasitics, one corner and mode a session:

.. code-block:: text

   func at FF     hold -13.72 ps   28 hold buffers, 313 nets to route again
   shift at FF    hold -17.45 ps   32 hold buffers, 64 nets
   shift at SS    hold  -6.21 ps    1 hold buffer, 2 nets
   func at SS     setup -8.35 ps    4 buffers in 11 nets, 12 nets

Its repairs matched sign-off's figures to the picosecond, but its one detailed route did not work. Read back from the routed database, ``detailed_route`` assigns tracks to all 384,709 guides of the design on top of the existing wires, and its first pass had reached 1,203,945 markers at 70% when it was stopped. The finish stage therefore fills the routed database without the ECO, and the misses stand. A second attempt cleared the guides of every net that still had its wires, leaving 2,824 guides on the 384 touched nets. The router then assigned tracks to those alone, but its first pass again counted 570,804 markers at 30%, so the markers come from the existing wires as read back, not from the guides. That attempt was stopped as well, and the cause is open.

Sign-off, ``signoff run signoff/pse_top.toml --record -j 6`` from a clean checkout of commit 4f1741d (build/signoff/pse_top):

.. code-block:: text

   OPEN  electrical   8 pins over 320 ps at SS, worst u_dispatch/_2569_/B3 367.8 ps
   OPEN  slack        setup/func/SS  -8.7 ps, 1 endpoint (u_ingress_port1/read_select[1] to u_dispatch/slice_flit[436])
                      hold/func/FF   -13.7 ps, 71 endpoints (fab_in3_flit[4] to u_ingress_port3/pin_flit[4])
                      hold/shift/FF  -13.7 ps, 82 endpoints
                      hold/func/SS   -7.2 ps (scan_in[7] to u_slot_setup/done_bits[113]/SI)
                      hold/func/TT   -1.2 ps, 2 endpoints
   OPEN  equiv, rtl   macros: the slices' scan_in pins (8 of 949 macro inputs), tool row
   PASS  drc          0 judged markers; the deck ran on 182 of the die's 910 windows, and 77,673 markers
                      in 16 rules that stock blocks break too are not judged
   PASS  ir           VDD 1.14%, VSS 1.28% (at most 1.5%; estimate, typical-only SRAM models)
   PASS  clocks       port skew 39.0 ps of 58.8 on clk at SS, clock slew 24.1 ps of 60 at TT
   PASS  levels       build/signoff/pse_slice/report.json says PASS
   PASS  mutants      29 of 30, 19 of 20; coverage 99.75% of lines, 98.6% of branches
   SIGNOFF OPEN pse_top (not signed off): 25 passed; open: equiv, rtl, slack, electrical

Utilization 74.2% of the top's core (5,574 um2 of standard cells, 59,238 um2 of slices and tables), 36,851 placed cells, 184.4 mW on the workload at TT (estimate).

Our own scripts on the final databases and sign-off's netlists and parasitics (make check-targets check-flat check-scan):

.. code-block:: text

   PASS func/SS/insertion/clk    latest 577.9 ps at u_slice2/u_egress.queue_payload[3][42], mean 544.9 ps, 30940 registers (23992 in slices) (at most 600.0 ps)
   PASS func/SS/skew/clk         90.4 ps, earliest 487.4 ps at u_clock_reset/divided (at most 100.0 ps)
   PASS func/SS/insertion/axi_clk latest 678.7 ps, mean 676.7 ps, 112 registers (at most 715.0 ps)
   PASS func/FF/skew/clk         62.1 ps, earliest 309.6 ps (at most 100.0 ps)
   FAIL func/SS/setup            worst -8.7 ps, total negative -8.7 ps
   PASS func/SS/boundary_setup   41.8 ps, u_slice2/u_match.sts_drop to u_clock_reset/u_setup_gate/u_icg/ENA
   FAIL func/FF/hold             worst -11.5 ps, total negative -113.2 ps
   PASS func/FF/boundary_hold    15.7 ps, u_slice1/u_egress.out_flit[124] to u_egress_port1/fab_flit[124]
   PASS shift/SS/hold            worst 2.5 ps
   FAIL shift/FF/hold            worst -11.5 ps, total negative -111.9 ps
   PASS engine/idle_ratio        2.6%, idle 2.729 mW over workload 103 mW (at most 15.0%)
   PASS engine                   9.9% SLVT, 20584 of 207795 cells (at most 35.0%)
   PASS channel/lower            11.664 um (at most 12.0 um); upper 11.664, west and east 10.776
   PASS pse_top/coverage         31043 scan flops, 0 on no chain, 0 on two
   PASS pse_top/shift0..7        each pattern arrived after 3,876 to 3,881 edges, 0 unknown samples

Flat timing agrees with the top's own: the same setup path at SS, and hold at FF within 2.2 ps of it, with every path across the slice boundary passing. The first flat run, on the first pass with the old views, had read -95.4 ps of setup from a slice's status to the setup clock gate's enable and 127 ps of skew. The clock tree now meets both bounds flat, with 9.6 ps of skew and 22.1 ps of insertion delay to spare at SS, and 36 ps on axi_clk. The idle-power figures rest on typical-only SRAM models and are estimates.

Not run: the ECO's detailed route to the end; sign-off on an ECO revision.
