Clean build 2: the base top rebuilt in the clone of clean build 1 (top back end 5)
===================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran again in the clone of clean build 1 after commit 201ef5c (axi_clk_out 18% after the AXI registers) and a4d91f7 (rounds repair slack under their margins). The slice's stages were current by content and did not run; its sign-off ran again and passed. The top was rebuilt from its tree on 6 threads. The post-route ECO stage did not end by itself, and its last steps were run by hand with the same scripts that the flow now runs (below), so this build is not one untouched ``make signoff``.

Tree to detailed route
----------------------

.. code-block:: text

   SS: axi_clk_out at its buffer 784.7 ps, AXI registers 673.7 ps      (FF: 451.3 and 396.4 ps)
   repair_grt_slow   worst slack max 40.40, min 12.69
   repair_grt_fast   worst slack max 260.45, min 12.91
   repair_grt_shift  worst slack max 967.78, min 13.03     (clean build 1: min -5.08 on axi_clk_out)
   Design area 60361 um^2 74% utilization
   route: 40.7 min, router violations: 0

Post-route ECO
--------------

.. code-block:: text

   func at FF before the round    worst slack min -21.17 -> 210 hold buffers, 656 nets to route again
   shift at FF before the round   worst slack min 4.04   -> 26 hold buffers, 52 nets
   shift at SS before the round   worst slack min 17.79  -> nothing to repair
   func at SS before the round    worst slack max -29.01 -> 15 buffers on 17 slew nets, 20 setup endpoints, 42 nets

The detailed route of those nets, keeping every other wire, stopped three times with DRT-1231, each time on a new pin of a net that no round had touched, about 25 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs/gen_slice\[0\].drop_header\[19\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_dispatch/slice_flit\[423\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_ingress_port0/entry\[5\]\[155\]$_DFFE_PP_/SE does not have access point

After each stop the flow (route_until_access, commit 645128e) took the named net's wires off and routed again. After the third, every signal wire of the rounds' database was taken off and the top routed from the guides, by hand with eco/route.tcl's strip-all mode of that commit, then the flow's ECO route (which found every net wired and timed the top) and the finish stage. Commit defe496 makes this the flow's own fallback after two attempts (flow/pse_top/strip_nets.tcl with FLOW_STRIP_ALL).

.. code-block:: text

   route from the guides: 47.3 min, router violations: 0
   func at SS after the ECO: worst slack max 6.77, min 19.66, tns max 0.00

The first sign-off run of this database failed only on slew: place5320/Y, a BUFx3 in RVT that drives all four slices, read 335.5 ps at SS (limit 320 ps) in both modes, because the route from the guides changed the wires after the rounds' slew repair. flow/pse_top/slew_swap.tcl (commit 442bf62) read the ECO stage's extraction, found place5320/Y at 335.54 ps and place5325/Y at 300.13 ps (within 20 ps of the limit) and swapped both to BUFx3_ASAP7_75t_L, which has the same layout and pins; a second pass swapped nothing. The finish stage then ran again. That first run was stopped before its DRC and mutants ended.

Sign-off
--------

``signoff run signoff/pse_top.toml -j 6 --record`` on the final database (clone at 33017d8, with slew_swap.tcl of 442bf62):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 152 s
   PASS  electrical   13 of 13 items passed, 301 s
   PASS  slack        42 of 42 items passed, 306 s
   PASS  lvs          7 of 7 items passed, 492 s
   PASS  bench        15 of 15 items passed, 668 s
   PASS  rtl          6 of 6 items passed, 685 s
   PASS  clocks       13 of 13 items passed, 784 s
   PASS  gatesim      24 of 24 items passed, 843 s
   PASS  ir           2 of 2 items passed, 967 s
   PASS  mutants      2 of 2 items passed, 1587 s
   PASS  drc          3 of 3 items passed, 2073 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top sign-off 4
     - clean build 2
   * - setup at SS
     - +5.3 ps
     - +6.8 ps
   * - hold at FF
     - +7.3 ps
     - +2.0 ps
   * - static IR drop (est.)
     - 1.547% (VSS, at u_slice0)
     - 0.78% (5.5 mV)
   * - port skew at SS
     - 75.9 ps
     - 32.0 ps
   * - clock skew (sign-off's figure)
     -
     - 89.0 ps
   * - placed cells, utilization
     - 35,994, 73.6%
     - 35,773, 73.5%
   * - power on the workload at TT (est.)
     - 182.9 mW
     - 182.9 mW
   * - wire length
     - 470,708 um
     - 469,862 um

Our scripts on this build (make check-targets check-scan check-flat, in the clone): the slice outline (54.0%, 1:1.287), the channels (11.664 and 10.776 um), the SLVT share (engine 11.1%) and the flat clock tree passed (at SS 583.5 ps on clk and 675.7 ps on axi_clk, skew 98.4 ps on clk and 3.7 ps on axi_clk; at FF skew 64.3 ps; the shift mode the same); the idle-power ratio, the placed-cell count, the scan shift and flat timing had not ended at this commit.

Later results of our scripts, before the last commit: the scan shift passed on all ten chains (31,043 scan flops, each on one chain, every pattern through with no unknown bit); flat timing func at SS passed (setup +6.8 ps, hold +27.8 ps, boundary +32.2 ps setup and +37.5 ps hold); the idle-power ratio is 2.7% (est.; standard cells idle 2.739 mW over 101.5 mW on the workload), read with ``checks/idle_power.py --reuse`` because the base's and the revision's power runs, side by side, emptied one slice folder each. Flat timing then passed in all four scenes (func at FF hold +6.7 ps, boundary hold +16.5 ps; shift at SS hold +28.4 ps; shift at FF hold +6.4 ps). Not ended at the last commit: the placed-cell count.
