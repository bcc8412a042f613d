Top ECO revision 1: the egress bus on the south edge at 645-ps fabric budgets
=============================================================================

``make top-eco-rev`` ran on a copy of the routed top of top back end 3 (36,851 placed cells, 45,053 instances with taps) and the slice views of slice back end 3, with the scripts of this commit on 6 threads. It moved the 648 egress pins, their port buffers and 378 register-side cells, added 1,504 BUFx6f repeaters, routed the top twice in detail and ran the flow's four timing rounds in between. Sign-off then ran with ``--only timing,layout,frozen``.

First pass
----------

The first pass started each output's run at the inverter beside the old pin and cut every run evenly. Its first detailed route kept the old wires and stopped after 40 minutes:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress_port2/fab_flit\[104\]$_DFF_P_/SE does not have access point

``eco/route.tcl`` now takes every signal wire off before routing, as the flow does from a global route, and all four routes since then ended with 0 violations, in 49 to 62 minutes each. After that route the SS round read:

.. code-block:: text

   func at SS before the round
   worst slack max -71.12
       final |       0 |      52 |        0 |      0 |     0 |    +0.0% |  -10.464 |    -8082.1 |      -10.5 |      1 | fab_out0_flit[155]

A port 0 register at y = 235 um drove a BUFx3 and its inverter 105 um up the east strip, and the run came back down past it. The bus's stages took about 95 ps per 120 um against 70 in the plan's model, with 40% of the bus on M2 and M3. Sign-off read +5.0 ps of setup on fab_out0_flit[156] after the second route. The inverter and any buffer in front of it now move to the register. With those moves and the even cut, the incremental global route ran for over 25 minutes in its maze stage and was stopped. With the stage at the pin taking the whole 125 um, so that fewer repeaters stand in the south strip, it finished in under a minute.

Revision
--------

.. code-block:: text

   egress: 648 port buffers and 378 register-side cells moved, 1504 repeaters added
   longest run fab_out0_credit, 386.6 um in 4 stages
   func at SS before the round   worst slack max -7.35 (u_dispatch/slice_flit[436])
   func at SS after the ECO      worst slack max 18.61, min 13.97, tns 0.00
   PASS pse_top/changes          6.42%, 2891 of 45053 base instances (1862 added, 1026 moved, 3 resized, 0 removed)

Sign-off, ``signoff run signoff/pse_top_eco.toml --only timing,layout,frozen -j 6``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 114 s
           note: pins: frozen.except allows 648 changes
   FAIL  electrical   11 of 13 items passed, 267 s
           fail slew/func/SS: 2 pins over; worst u_dispatch/_2094_/Y 0.3314 ns (at most 0.32), u_dispatch/_2087_/Y 0.3269 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 268 s
   PASS  clocks       13 of 13 items passed, 681 s
   PASS  sdc          20 of 20 items passed, 682 s
   PASS  ir           2 of 2 items passed, 766 s
   SIGNOFF FAIL pse_top_eco (not signed off): 14 passed; failed: electrical; not applicable: antenna; not run: ...

.. list-table::
   :header-rows: 1

   * - item
     - base, revision's SDC
     - first pass
     - revision
   * - egress outputs at SS
     - +177.8 ps (east-edge pins)
     - +5.0 ps
     - +24.1 ps
   * - credit inputs at SS
     - +243.3 ps
     -
     - +23.1 ps
   * - ingress inputs at SS
     - +99.4 ps
     -
     - +99.0 ps
   * - setup at SS, sign-off
     - -8.7 ps
     - +5.0 ps
     - +18.6 ps
   * - hold at FF, sign-off
     - -13.7 ps
     - +3.2 ps
     - +3.8 ps

The base column is the base's extracted top read with the revision's SDC in a session of our own, and the egress and ingress rows of the revision come from the same kind of session on the flow's final extraction. The base's sign-off figures are those of top sign-off 3 with the base's SDC.

Static IR drop was 1.12%, an estimate on the typical-only SRAM models. Port skew was 39.3 ps and clock skew 78.8 ps.

Not run: equivalence and the RTL comparison, DRC and LVS, the bench, and our flat, clock tree and scan scripts on the revision. The slice is the base's, so ``make check-eco-changes`` compares the slice database with itself.
