Slice pins 1: a slew limit on the slice's inputs
================================================

Clean build 4 passed sign-off at both revisions while our flat timing read pins over Liberty's 320 ps behind slice inputs: in the base 45 at SS (the worst 472.3 ps at u_slice2/hold4538/A behind cfg_rank[4]) and in the ECO revision 4 (340.3 ps behind cfg_rank[5]). The cause is in the slice's timing views. ``write_timing_model`` writes no max_transition on an input, so the top's repairs and the top's sign-off, which both time the slice by its views, judged no slew at a slice pin. The slow edges come from the configuration nets (cfg_rank, cfg_size, cfg_slot, cfg_valid) and two scan inputs, which the top drives from one buffer over wires that reach the same pin of all four slices.

This record covers two resumed runs, one per revision, on the layouts of clean build 4. Neither revision was laid out again from its placement.

Fix
---

- flow/input_slew.tcl (commit 9fd4e7e) gives every input of a level's Liberty views a max_transition of 300 ps: the kit's 320 ps on the cells behind the pins, less a margin for the level's own wire. The session that writes the views drives every input at 300 ps and stops when a cell behind a pin reads over 320 ps. The slice's views read at most 17.2 ps of added slew (clkbuf_0_clk/A, SS; the data inputs add under 1 ps). With the limit set to 310 ps the same session stopped: ``FLOW ERROR: clkbuf_0_clk/A reads 326.522675 ps behind clk at 310.0 ps``. The hand-off views get the same limit.
- In the top's slew-buffer step (flow/pse_top/slew_buffer.tcl), a slice pin over its limit no longer gets a buffer of its own, which had lengthened a net feeding all four slices in clean build 4 (703 ps). The resizer repairs the whole net (``rsz::repair_net_cmd``) with a 20% margin under the view's limit. From commit fa656ba, nets that reach 240 ps at any slice pin are repaired too.
- A hold swap after the last route (flow/pse_top/hold_swap.tcl, fa656ba). The last route from the guides moves every wire and nothing after it repaired hold. The combinational cells of a path under 3 ps of hold at FF, in each mode, take the next slower threshold of the same layout, from the endpoint back, and a swap whose path then reads under 10 ps of setup at SS is taken back. No wire changes.

ECO revision
------------

The revision resumed at its last slew fix (``ECO_RESUME=fix``, flow of 9fd4e7e) from its signed-off eco.odb. Seven slice pins were over 300 ps on three nets (u_slice0/cfg_rank[5] 340.1 ps the worst). The resizer gave those nets five BUFx2 cells, and every wire was taken off for a route from the guides (40.4 min, 0 violations). The flow then read setup +7.83 ps at SS and hold +25.2 ps at SS, no slice pin over 300 ps and no cell pin over 320 ps. Its sign-off failed on one endpoint:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 301 s
         fail hold/shift/FF: -0.000275 ns (at least 0), axi_wdata[28] to u_axi_slave/host_wdata[28]$_DFFE_PP_/D

The path runs from the port through three hold buffers and two gates in RVT to an AO21x1 in LVT. The hold swap (``ECO_RESUME=hold``, flow of fa656ba) took that AO21x1 to RVT. The flow read -0.28 ps before the swap and +0.18 ps after it. The path to host_wdata[3] is then the worst, with no cell left to swap, and the step stops at such a path, so paths between +0.18 and +3 ps were left as they were. The swap kept its setup.

.. code-block:: text

   hold shift: u_axi_slave/_619_ AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_R (path to u_axi_slave/host_wdata[28]$_DFFE_PP_/D, -0.3 ps)
   hold shift: no cell left to swap on the path to u_axi_slave/host_wdata[3]$_DFFE_PP_/D
   SIGNOFF PASS pse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Sign-off (``-j 6``, 23:03 to 23:34, build/signoff/pinslew_pse_top_eco) read setup +7.8 ps at SS, hold +0.18 ps at FF (shift), +6.0 ps at FF (func), port skew 42.9 ps, clock skew 84.8 ps, static IR drop 0.81% (est.), 37,205 placed cells, 1,932 cells added, 1,028 moved and 111 resized against the base's routed top.

Base
----

The first trial (flow of 9fd4e7e, ``FLOW_ECO_RESUME=buffer`` from the signed-off eco.odb) repaired the 22 nets over 300 ps with 43 cells and routed from the guides (35.5 min, 0 violations, setup +8.31 ps at SS). The route then took seven slice pins of nets that had not been repaired over 300 ps, the worst u_slice1/scan_in[0] at 347.2 ps and cfg_rank[2] at 312.6 ps. That layout was set aside before its sign-off ended. This is why nets within 20% of the limit are now repaired as well.

The second trial started again from the signed-off eco.odb with the flow of fa656ba. It repaired 44 nets (22 over 300 ps, 22 between 240 and 300 ps) with 78 cells, routed from the guides, and read setup +0.33 ps at SS, hold +10.3 ps at SS, and no slice pin or cell pin over 300 ps. The hold swap found nothing under 3 ps (FF func +5.10 ps, shift +5.75 ps).

Sign-off (``-j 6``, 23:10 to 23:41, build/signoff/pinslew_pse_top):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 245 s
   PASS  slack        42 of 42 items passed, 246 s
   SIGNOFF PASS pse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It read setup +0.33 ps at SS (the flow read +0.33 ps too), hold +5.1 ps at FF (func) and +5.75 ps (shift), port skew 51.9 ps, clock skew 95.8 ps, static IR drop 0.78% (est.) and 35,522 placed cells in the top, 317 more than in clean build 4 (78 from the repair).

Record and release runs
-----------------------

Each top then ran once with ``--record`` (00:00 to 00:34, default folders build/signoff/pse_top and build/signoff/pse_top_eco), which wrote runs/signoff.csv, and once with ``--release`` (00:34 to 01:04, build/signoff/release_pse_top and release_pse_top_eco), on the same databases:

.. code-block:: text

   SIGNOFF PASS pse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pse_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS pse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

A first ``--release --record`` run stopped at once: ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``. The slice's runs of clean build 4 (SIGNOFF PASS, and with ``--release``) stand, since its layout did not change. Only its views did, and the top's runs read those.

Flat timing
-----------

Our scripts ran on both revisions against these sign-off runs (``make check-targets check-scan check-flat`` with ``TOP_RUN=build/signoff/pinslew_pse_top``, and the targets of ``make check-eco`` with the revision's run): 77 PASS in the base and 73 in the ECO revision, no FAIL. Flat timing of both levels finds no pin over its Liberty limit in any scene:

.. list-table::
   :header-rows: 1

   * - flat timing
     - base, clean build 4
     - base, slice pins 1
     - ECO revision, clean build 4
     - ECO revision, slice pins 1
   * - pins over Liberty's limit at SS
     - 45 (worst 472.3 ps)
     - 0
     - 4 (worst 340.3 ps)
     - 0
   * - pins over it at FF
     - 13 (worst 387.0 ps)
     - 0
     - 0
     - 0
   * - setup at SS (func)
     - +8.2 ps
     - +0.3 ps
     - +3.5 ps
     - +7.8 ps
   * - hold at FF (func, shift)
     - +7.5, +9.6 ps
     - +5.1, +7.5 ps
     - +5.3, +8.0 ps
     - +6.0, +3.5 ps
   * - setup across the slice boundary at SS
     - +38.6 ps
     - +2.9 ps
     - +35.8 ps
     - +35.9 ps

The base's boundary setup path (u_slice0/u_egress.sts_done to the root gate's enable u_clock_reset/u_setup_gate/u_icg/ENA) lost 35.7 ps in the last route, and with the worst setup path it is now within 3 ps of zero. The hand-off views (``make handoff``) were written again from these layouts. The top's views add at most 0.6 ps of slew behind a top pin at 300 ps, so they carry the same limit.

Not done
--------

- Neither revision was laid out again from its placement with the new views, so the top's placement, tree and global route never saw the slice pins' limit. A full ``make signoff`` would rebuild the top from the start, since the views are inputs of every top stage.
- The ECO revision's slew fix ran with the flow of 9fd4e7e, which repairs only the nets over 300 ps. The flow of fa656ba would also have repaired the nets between 240 and 300 ps.
- The margins are the thinnest of the design: hold +0.18 ps in the ECO revision (shift at FF), setup +0.3 ps in the base.
