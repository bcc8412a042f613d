Clean build 3: one untouched make signoff from a fresh clone
============================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit deb309d, with build/ a link to an empty folder, started at 10:32 and left alone: no stage, file or setting was touched while it ran. NUM_CORES is 6 (flow/backend.mk).

Timeline and what each part gave
--------------------------------

.. code-block:: text

   10:32  start; slice synthesis
   11:08  slice final.odb and GDS (route 0 violations); 11:10 slice views, one corner a session
   11:10  top synthesis; 11:19 tree; 11:43 global route; 12:25 detailed route (39.3 min, 0 violations)
   12:28  post-route ECO rounds (FF func, FF shift, SS shift, SS func)
   12:53  eco_route:   [ERROR DRT-1231] Pin u_regs/gen_slice\[0\].drop_header\[19\]$_DFF_P_/D does not have access point
   13:20  eco_route_2: [ERROR DRT-1231] Pin u_dispatch/slice_flit\[423\]$_DFF_P_/D does not have access point
          "the route of the touched nets failed, routing every net from the guides"
   14:03  route from the guides: 37,431 nets, 40.4 min, router violations 0
          func at SS: worst slack max 6.77, min 19.66, tns max 0.00
          slew: place5320, place5325 BUFx3_ASAP7_75t_R -> BUFx3_ASAP7_75t_L; slew swaps: 2
   14:04  top final.odb and GDS
   11:33  SIGNOFF PASS pse_slice (3 cores, beside the top's first stages)
   14:40  SIGNOFF PASS pse_top (6 cores, beside the ECO revision's build)

The flow's DRT-1231 handling (flow/pse_top/retry.tcl: two attempts, each after the named net's wires are taken off; then flow/pse_top/strip_nets.tcl takes every signal wire off and the top is routed from its guides) and the slew swap (flow/pse_top/slew_swap.tcl) ran by themselves; in clean build 2 the same steps had been run by hand.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

record is not applicable because the run wrote its figures (``--record``); runs/signoff.csv came out unchanged, every figure equal to clean builds 1 and 2.

Same layouts as clean builds 1 and 2
------------------------------------

The run repeats the earlier builds exactly, at 6 threads: the slice's route.odb and final.odb and the top's route.odb, eco_ss_func.odb, eco.odb and final.odb are byte for byte those of clean builds 1 and 2 (md5sum). The GDS files have the same size and differ only in their date records (151 BGNLIB/BGNSTR records in the slice, 206 in the top; every other record equal, compared record by record). Every other file that the two sign-off configurations name is equal too: both synthesized netlists and the slice's LEF and three Liberty views. The release runs of pse_slice and pse_top (release_1.rst) and ``make handoff`` (handoff_1.rst), made on clean builds 1 and 2, therefore read the same databases as this run's.

Figures (from this run's report.json, equal to clean builds 1 and 2): slice setup +122.3 ps at SS, hold +8.1 ps at FF, 54.0%, IR 1.49% (est.), 37,242 placed cells; top setup +6.8 ps at SS, hold +2.0 ps at FF (shift; +2.4 ps func), IR 0.78% (est.), port skew 32.0 ps, clock skew 89.0 ps, 35,773 placed cells, 182.9 mW (est.).

Our scripts on the base
-----------------------

``make -k check-targets check-scan check-flat CHECK_BUILD=build/checks_early`` in the same clone, started at 14:45 once pse_top had passed, beside the make (which runs the same targets after the ECO revision's sign-off). The same commands on the same layouts; it ended with 0 after 37 minutes: 73 PASS lines, no FAIL. Excerpt:

.. code-block:: text

   PASS utilization              54.0% of 13045.0 um2, 39317 instances (final database, 53.0 to 55.0%)
   PASS aspect                   1:1.287 (102.384 x 131.760 um) (1:1.25 to 1:1.35)
   PASS channel/lower            11.664 um between u_slice2 and u_slice3 (above 0, at most 12.0 um)
   PASS channel/west             10.776 um between u_slice2 and u_slice0 (above 0, at most 12.0 um)
   PASS engine                   11.1% SLVT, 20580 of 184741 cells, four slices and the top (at most 35.0%)
   PASS func/SS/insertion/clk    latest 583.5 ps ... mean 553.5 ps, 30940 registers (23992 in slices)
   PASS func/SS/skew/clk         98.4 ps, earliest 485.2 ps at u_clock_reset/divided$_DFF_P_/CLK (at most 100.0 ps)
   PASS func/SS/insertion/axi_clk latest 675.7 ps ... 112 registers (at most 715.0 ps)
   PASS func/FF/skew/clk         64.3 ps
   PASS engine/idle_ratio        2.7%, idle 2.739 mW over workload 101.5 mW (at most 15.0%)
   NOTE engine     184741 placed cells in four slices and the top, 18 SRAM macros
   PASS pse_top/coverage         31043 scan flops, 0 on no chain, 0 on two (every scan flop on exactly one chain)
   PASS pse_top/shift7           pattern arrived after 3876 edges, 0 unknown samples after the flush
   PASS func/SS/setup            worst 6.8 ps, total negative 0.0 ps
   PASS func/FF/hold             worst 6.7 ps, total negative 0.0 ps
   PASS func/FF/boundary_hold    16.5 ps, u_slice1/u_egress.out_flit[97]$_DFFE_PP_/QN to u_egress_port1/fab_flit[97]$_DFF_P_/D
   PASS shift/FF/hold            worst 6.4 ps, total negative 0.0 ps

The idle-power ratio was measured in one pass here (the six power runs under build/checks_early/power), and equals the figure read with ``--reuse`` on clean build 2. The flat clock skew at SS, 98.4 ps against 100 ps, is the tightest margin of the base.

The ECO revision in the same run
--------------------------------

``make top-eco-rev`` started from the base's route.odb at 12:25, beside the base's post-route ECO (6 threads each), and ran by itself:

.. code-block:: text

   12:26  egress pins moved, egress repeaters placed (eco/egress.tcl)
   12:55  egress_routed:   DRT-1231 on u_regs/gen_slice\[0\].drop_header\[19\]$_DFF_P_/D
   13:26  egress_routed_2: DRT-1231 on u_dispatch/slice_flit\[423\]$_DFF_P_/D
   14:11  "ECO: the route of the changed nets failed, routing every net from the guides": router violations 0
   14:15  rounds at FF func, FF shift, SS shift, SS func
   14:44  eco_routed:   DRT-1231 on the same drop_header[19] pin
   15:14  eco_routed_2: DRT-1231 on the same slice_flit[423] pin
   15:58  route from the guides: router violations 0
   15:59  func at SS: worst slack max 5.64, min 26.67
          slew: place5320, place5528, place5325 BUFx3_ASAP7_75t_R -> BUFx3_ASAP7_75t_L
   16:00  final.odb and GDS

Its final.odb, eco_ss_func.odb and constraints folder are byte for byte those of top ECO revision 3, and its GDS differs only in its date records (206). Revision 3 had stripped the drop_header[19] net by hand ahead of its first attempt; the router then stopped on other pins, and both runs ended in the same route from the guides. The release run of pse_top_eco on revision 3 (release_1.rst) therefore read this run's database too.

Then, after the base's sign-off, the make signed the revision off (6 cores, 16:00 to 16:37):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  slack        42 of 42 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 488 s
   PASS  ir           2 of 2 items passed, 949 s
   PASS  mutants      2 of 2 items passed, 1668 s
   PASS  drc          3 of 3 items passed, 2221 s
   SIGNOFF PASS pse_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

runs/signoff.csv again came out unchanged: setup +5.6 ps at SS, hold +5.0 ps at FF, IR 0.86% (est.), port skew 32.0 ps, 37,309 placed cells, 186.1 mW (est.). The make then went on to our scripts (check-targets, check-scan, check-flat, then check-eco).

Each top route here stopped twice on DRT-1231 before the route from the guides, always on the same two pins: six attempts of about 28 minutes that lead nowhere in a make signoff (two in the base, two in each of the revision's two routes). The base flow is frozen, so this stays as it is and is listed as a weakness.

Our scripts on the ECO revision
-------------------------------

The targets of ``make check-eco`` with its settings (TOP_DB the revision's final.odb, TOP_RUN the make's pse_top_eco sign-off, the revision's functional SDC and configuration) but CHECK_BUILD=build/checks_eco_early, started at 16:40 in the same clone beside the make, which runs check-eco itself after the base's scripts. It ended with 0 after 44 minutes: 69 PASS lines, no FAIL. Excerpt:

.. code-block:: text

   PASS channel/lower            11.664 um between u_slice2 and u_slice3 (above 0, at most 12.0 um)
   PASS engine                   11.0% SLVT, 20580 of 186277 cells, four slices and the top (at most 35.0%)
   PASS func/SS/insertion/clk    latest 583.0 ps ... mean 552.7 ps, 30940 registers (23992 in slices)
   PASS func/SS/skew/clk         96.7 ps, earliest 486.3 ps at u_clock_reset/divided$_DFF_P_/CLK (at most 100.0 ps)
   PASS func/SS/insertion/axi_clk latest 677.1 ps ... 112 registers (at most 715.0 ps)
   PASS func/FF/skew/clk         62.8 ps
   PASS engine/idle_ratio        2.6%, idle 2.752 mW over workload 104.7 mW (at most 15.0%)
   NOTE engine     186277 placed cells in four slices and the top, 18 SRAM macros
   PASS func/SS/setup            worst 10.8 ps, total negative 0.0 ps
   PASS func/FF/hold             worst 5.0 ps, total negative 0.0 ps
   PASS func/FF/boundary_hold    9.0 ps, u_slice1/u_egress.out_flit[97]$_DFFE_PP_/QN to u_egress_port1/fab_flit[97]$_DFF_P_/D
   PASS shift/FF/hold            worst 7.3 ps, total negative 0.0 ps
   PASS pse_top/coverage         31043 scan flops, 0 on no chain, 0 on two (every scan flop on exactly one chain)
   PASS pse_top/changes          6.84%, 2959 of 43239 base instances (1905 added, 1041 moved, 13 resized, 0 removed) (at most 12.0%)
   PASS pse_top/registers        0 added, 0 removed  (none added or removed)
   PASS pse_slice/changes        0.00%, 0 of 39317 base instances (0 added, 0 moved, 0 resized, 0 removed) (at most 5.0%)

The revision's idle ratio was measured in one pass here. Flat timing is at the revision's 645-ps fabric budgets. The make's own run of the base's scripts (check-targets, check-scan, check-flat, in build/checks) had then ended too: 73 PASS lines, no FAIL, the same as the run beside it. Its check-eco had not ended at the last commit of this record, so the make's exit code is not recorded.
