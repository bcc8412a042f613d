Top ECO revision 2: rehearsal on top back end 4
===============================================

The ECO revision's scripts of commit 69835e4 (without its later change to the timing rounds' trigger) ran on a copy of the routed top of top back end 4 (route.odb, 43,655 instances with taps) and the slice of slice back end 4, on 6 threads, by the commands of ``make top-eco-rev`` with that build as the base. Sign-off then ran whole: ``signoff run signoff/pse_top_eco.toml -j 6``. This base is not the one delivered: it still has the IR drop and port skew misses of top sign-off 4, which both show again here. The run checked the revision's scripts end to end before the base's rebuild.

Egress move and routing
-----------------------

.. code-block:: text

   egress: 648 port buffers and 394 register-side cells moved, 1550 repeaters added
   egress: 2592 cells new, moved or resized; wires taken off 4546 nets (1306 had wires)
   longest run fab_out0_credit, 437.8 um in 4 stages
   egress at SS, global route: outputs 31.3 ps, credits 43.7 ps
   egress_routed: detailed route of the stripped nets, 34.2 min, 0 violations
   eco_ss_func: func at SS before the round, worst slack max -22.38; 16 buffers for 18 slew violations, 12 cells resized; nets to route again: 54
   eco_routed: detailed route of those nets, 28.6 min, 0 violations
   func at SS after the ECO: worst slack max 6.07, min 13.15, tns max 0.00

The first version of ``eco/egress.tcl`` took the wires off before the incremental global route. All 4,546 nets then went to its maze stage, which had not ended after 20 minutes; the process was stopped and the wires now go after that route. Both detailed routes kept every other wire and ended with 0 violations, in 34 and 29 minutes, where the first version, which took every wire off, needed 49 to 62 minutes a route (top ECO revision 1). The whole revision took 1 h 20 min.

The FF rounds found +0.12 ps (func) and +0.86 ps (shift) of hold and repaired nothing, because a round repaired only negative slack.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 98 s
   PASS  frozen       7 of 7 items passed, 102 s
           note: pins: frozen.except allows 648 changes
   FAIL  electrical   13 of 14 items passed, 106 s
           fail pending/*: nothing fails under the pending row pse_top_eco:electrical: remove the row
   FAIL  slack        41 of 42 items passed, 108 s
           fail hold/func/FF: -8.8e-05 ns (at least 0), u_regs/host_rdata[23]$_SDFFE_PN0P_/QN to u_axi_slave/axi_rdata[23]$_SDFFE_PN0P_/D; 1 of 15037 endpoints miss, by 8.8e-05 ns in all
   PASS  lvs          7 of 7 items passed, 530 s
   PASS  bench        15 of 15 items passed, 614 s
   FAIL  clocks       12 of 13 items passed, 757 s
           fail port_skew/func/SS/clk: 0.076575 ns (at most 0.058825), u_ingress_port0/pin_flit[136]$_DFF_P_/CLK at 0.4482, mean 0.5248; 197 of 1304 port registers over
   FAIL  ir           1 of 2 items passed, 962 s
           fail drop/VSS: 1.5473 % (at most 1.5), 10.8 mV at u_slice0 (70.068, 219.24)
   PASS  rtl          6 of 6 items passed, 1012 s
   PASS  mutants      2 of 2 items passed, 1679 s
   PASS  drc          3 of 3 items passed, 2109 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pse_top_eco: run once with --record, and commit it
   SIGNOFF FAIL pse_top_eco (not signed off): 26 passed; failed: ir, slack, clocks, electrical, record; not applicable: antenna, rebuilt, faults

``make check-eco-changes`` on this database:

.. code-block:: text

   PASS pse_top/changes          5.99%, 2617 of 43655 base instances (1566 added, 1041 moved, 10 resized, 0 removed) (at most 12.0%)
   PASS pse_top/registers        0 added, 0 removed  (none added or removed)
   PASS pse_slice/changes        0.00%, 0 of 39317 base instances (0 added, 0 moved, 0 resized, 0 removed) (at most 5.0%)

``make test-eco-changes`` made a top with 13% of its cells moved and one new flop, and the check failed on both items as it should.

Causes and fixes
----------------

- IR drop and port skew are the base's (top sign-off 4), fixed in the rebuilt base by the top grid's M6 pitch and the removal of the fabric input branches' lead.
- Hold -0.09 ps at FF: the FF round saw +0.12 ps and did nothing. The rounds now repair whenever a slack is under the margin that they repair to (hold 8 ps, setup 5 ps), in the base's post-route ECO as well.
- The stale pending row for the revision's slews (top ECO revision 1) failed the electrical check, since nothing failed under it: the row is gone. The slew misses of revision 1 did not come back once the routes kept the wires of untouched nets.
- The record check needs a first run with ``--record``.

Equivalence with the frozen RTL, DRC on the command's draw of windows, LVS, the bench, coverage, mutants and gate simulation passed on the revision here for the first time.
