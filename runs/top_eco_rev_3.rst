Top ECO revision 3: the I/O ECO revision on the rebuilt base
=============================================================

``make top-eco-rev`` (commit 33017d8, with ``-o`` on the base's files so that the base's running build was not touched) started from the routed top of clean build 2 (build/pse_top/route.odb) on 6 threads, beside the base's post-route ECO. Its routes met the same DRT-1231 stops as the base's, and its last steps were run by hand with the scripts that the flow now runs, so this build is not one untouched ``make top-eco-rev``.

Egress move
-----------

.. code-block:: text

   egress: 648 port buffers and 394 register-side cells moved, 1551 repeaters added
   egress: 2593 cells new, moved or resized; wires taken off 4548 nets (1307 had wires)
   longest run fab_out0_credit, 383.2 um in 4 stages
   egress at SS, global route: outputs 33.4 ps, credits 40.8 ps

Routes and rounds
-----------------

- The route of the changed nets stopped with DRT-1231 on u_regs/gen_slice[0].drop_header[19]/D, a pin that the egress move had not touched; eco/eco.tcl's fallback took every wire off and routed from the guides: 42.4 min, 0 violations.
- The flow's rounds: func at FF hold -24.89 ps, 135 hold buffers (622 nets); shift at FF +4.47 ps, 25 hold buffers (50 nets); shift at SS +29.59 ps, nothing; func at SS setup -34.24 ps, 18 buffers on 22 slew nets and setup repair (60 nets).
- The second route, with that pin's net taken off in advance, stopped on u_dispatch/slice_flit[423]/D, the base's second stop. It was stopped by hand during its next attempt, and the top was routed from the guides (eco_fallback, the steps of eco/eco.tcl's fallback): 50.1 min, 0 violations. The flow's ECO route then read func at SS: worst slack max 5.64 ps, min 26.67 ps.
- The first sign-off run failed only on slew at SS: place5320/Y 327.0 ps and u_egress_port2/fab_flit[29]/D 324.2 ps (limit 320). flow/pse_top/slew_swap.tcl swapped place5320, place5528 (the driver of that D pin) and place5325 from RVT to LVT, and the finish stage ran again. That first run was stopped before its IR, DRC and mutants checks ended; up to then frozen, equiv, slack (42 of 42), clocks, LVS, bench, coverage, gate simulation, rtl and power had passed.

Sign-off
--------

``signoff run signoff/pse_top_eco.toml -j 6 --record`` on the final database:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  electrical   13 of 13 items passed, 344 s
   PASS  slack        42 of 42 items passed, 347 s
   PASS  bench        15 of 15 items passed, 522 s
   PASS  lvs          7 of 7 items passed, 542 s
   PASS  rtl          6 of 6 items passed, 577 s
   PASS  clocks       13 of 13 items passed, 781 s
   PASS  mutants      2 of 2 items passed, 1617 s
   PASS  drc          3 of 3 items passed, 2064 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pse_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures: setup +5.6 ps at SS and hold +5.0 ps at FF at the 645-ps fabric budgets, static IR drop 0.86% (6.0 mV, est.), port skew 32.0 ps, sign-off's clock skew 89.7 ps, 37,309 placed cells (73.8%), 186.1 mW on the workload at TT (est.), 608,876 um of wire, 0 router violations.

``make check-eco-changes`` against the base's routed database:

.. code-block:: text

   PASS pse_top/changes          6.84%, 2959 of 43239 base instances (1905 added, 1041 moved, 13 resized, 0 removed) (at most 12.0%)
   PASS pse_top/registers        0 added, 0 removed  (none added or removed)
   PASS pse_slice/changes        0.00%, 0 of 39317 base instances (0 added, 0 moved, 0 resized, 0 removed) (at most 5.0%)
   PASS pse_slice/registers      0 added, 0 removed  (none added or removed)

Our other scripts on the revision (make check-eco, in the clone): the channels, the SLVT share (engine 11.0%) and the flat clock tree passed (at SS 583.0 ps on clk and 677.1 ps on axi_clk, skew 96.7 ps on clk; at FF skew 62.8 ps in the shift mode); the idle-power ratio, the placed-cell count, flat timing at 645 ps and the scan shift had not ended at this commit.

Later results of our scripts, before the last commit: flat timing at 645 ps passed func at SS (setup +10.8 ps, hold +26.7 ps), func at FF (hold +5.0 ps, boundary hold +9.0 ps) and shift at SS; the idle-power ratio is 2.6% (est.; 2.752 mW over 104.7 mW), read with ``--reuse`` as for the base. Flat timing shift at FF then passed (hold +7.3 ps), and the scan shift passed through the revision's chains (31,043 scan flops, each on one chain, every pattern through). Not ended at the last commit: the placed-cell count.
