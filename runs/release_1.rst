Release 1.0 runs
================

``signoff run signoff/NAME.toml --release`` at each level where nothing was open, with its own ``--out``, in the clone of clean builds 1 and 2. The release bars add the record check (the main figures within 2% of runs/signoff.csv) to the whole run.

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
