Release 1.0 runs
================

``signoff run signoff/NAME.toml --release`` at each level where nothing was open, with its own ``--out``, in the clone of clean builds 1 and 2 (pse_slice and pse_top) and of top ECO revision 3 (pse_top_eco). The release bars add the record check (the main figures within 2% of runs/signoff.csv) to the whole run.

pse_slice
---------

Started in the clone at commit a4d91f7, which moved to 33017d8 while the run went on; neither changed an input of the slice, whose RTL, constraints and flow are unchanged since 205c2e0. The layout is that of clean build 1 (slice back end 5), identical in every figure to slice back end 4. Command: ``signoff run signoff/pse_slice.toml --release -j 3 --out build/signoff/release_pse_slice``.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  slack        36 of 36 items passed, 692 s
   PASS  bench        15 of 15 items passed, 910 s
   PASS  clocks       10 of 10 items passed, 923 s
   PASS  ir           2 of 2 items passed, 1059 s
   PASS  gatesim      24 of 24 items passed, 1239 s
   PASS  rtl          6 of 6 items passed, 1283 s
   PASS  drc          3 of 3 items passed, 1286 s
   PASS  mutants      2 of 2 items passed, 1313 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: setup +122.3 ps at SS, hold +8.1 ps at FF, utilization 54.0%, die 13,490 um2, static IR drop 1.49% (est.), clock skew 32.4 ps, port skew 9.7 ps, power 37.97 mW (est.), 37,242 placed cells, 0 router violations, lines and branches 100%, mutants 100% and 100% in control.

pse_top
-------

Run in the clone at commit deb309d, whose sign-off configuration, constraints and limits are those that signed off clean build 2; the layout is clean build 2's (flow commit 442bf62). Command: ``signoff run signoff/pse_top.toml --release -j 4 --out build/signoff/release_pse_top``, beside the ECO revision's release run (4 cores each). It took 55 minutes, most of it in drc.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 26 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  structure    7 of 7 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    3 of 3 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  placement    4 of 4 items passed, 135 s
   PASS  grid         7 of 7 items passed, 170 s
   PASS  electrical   13 of 13 items passed, 320 s
   PASS  parasitics   3 of 3 items passed, 321 s
   PASS  slack        42 of 42 items passed, 322 s
   PASS  corners      11 of 11 items passed, 322 s
   PASS  lvs          7 of 7 items passed, 511 s
   PASS  exceptions   3 of 3 items passed, 994 s
   PASS  clocks       13 of 13 items passed, 994 s
   PASS  constrained  19 of 19 items passed, 994 s
   PASS  sdc          20 of 20 items passed, 995 s
   PASS  power        3 of 3 items passed, 1044 s
   PASS  routing      6 of 6 items passed, 1092 s
   PASS  rtl          6 of 6 items passed, 1094 s
   PASS  macros       15 of 15 items passed, 1094 s
   PASS  bench        15 of 15 items passed, 1095 s
   PASS  coverage     3 of 3 items passed, 1144 s
   PASS  ir           2 of 2 items passed, 1343 s
   PASS  gatesim      24 of 24 items passed, 1425 s
   PASS  mutants      2 of 2 items passed, 2552 s
   PASS  drc          3 of 3 items passed, 3273 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures: setup +6.8 ps at SS, hold +2.0 ps at FF (shift mode; +2.4 ps in the functional mode), static IR drop 0.78% (est.), clock skew 89.0 ps, port skew 32.0 ps, power 182.9 mW (est.), 35,773 placed cells, utilization 73.5%. The record check compared them with runs/signoff.csv (23 figures within 2%).

pse_top_eco
-----------

Run in the same clone at commit deb309d, on the layout of top ECO revision 3. Command: ``signoff run signoff/pse_top_eco.toml --release -j 4 --out build/signoff/release_pse_top_eco``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  design       14 of 14 items passed, 51 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 65 s
   PASS  frozen       7 of 7 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  grid         7 of 7 items passed, 329 s
   PASS  parasitics   3 of 3 items passed, 356 s
   PASS  placement    4 of 4 items passed, 356 s
   PASS  electrical   13 of 13 items passed, 356 s
   PASS  slack        42 of 42 items passed, 363 s
   PASS  corners      11 of 11 items passed, 364 s
   PASS  crossings    3 of 3 items passed, 364 s
   PASS  lvs          7 of 7 items passed, 551 s
   PASS  coverage     3 of 3 items passed, 572 s
   PASS  routing      6 of 6 items passed, 858 s
   PASS  bench        15 of 15 items passed, 868 s
   PASS  macros       15 of 15 items passed, 957 s
   PASS  power        3 of 3 items passed, 1023 s
   PASS  exceptions   3 of 3 items passed, 1157 s
   PASS  clocks       13 of 13 items passed, 1158 s
   PASS  constrained  19 of 19 items passed, 1158 s
   PASS  sdc          20 of 20 items passed, 1159 s
   PASS  ir           2 of 2 items passed, 1240 s
   PASS  gatesim      24 of 24 items passed, 1266 s
   PASS  rtl          6 of 6 items passed, 1266 s
   PASS  mutants      2 of 2 items passed, 2483 s
   PASS  drc          3 of 3 items passed, 3223 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Figures: setup +5.6 ps at SS, hold +5.0 ps at FF, static IR drop 0.86% (est.), clock skew 89.7 ps, port skew 32.0 ps, power 186.1 mW (est.), 37,309 placed cells, utilization 73.8%. The frozen check held the clock tree, the outline, the logic and every pin but the egress bus against clean build 2's routed top; equiv and rtl compared the revision with the frozen RTL.

These two release runs were made on the layouts of clean build 2 and top ECO revision 3, whose last post-route steps were run by hand (clean_build_2.rst, top_eco_rev_3.rst), and not on the layouts of one untouched ``make signoff``.
