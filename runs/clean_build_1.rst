Clean build 1: make signoff from a fresh clone of 0d7f553
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 0d7f553 with an empty build folder, on 6 threads for the flow and 3 for the slice's sign-off beside it. The commit changed the top's M6 grid (the pitch that puts a VDD/VSS pair on each row of slices' centre line) and removed the 5% lead of the fabric input registers' branches.

IR drop with the new grid, before the build
-------------------------------------------

Top sign-off 4 read 10.8 mV (1.547%) at VSS on u_slice0 and u_slice1 and 6.0 mV on u_slice2 and u_slice3. The drop analysis feeds a slice's current through one node on each of its supply pin shapes (its M5 straps), at the middle of the shape, so the drop at a slice rests on how far its centre line lies from the nearest M6 strap of the net: 1.65 um for the upper row and 0.49 um for the lower row in that layout. Before the build, sign-off's own drop scripts (build/signoff/pse_top/ir/VDD.tcl and VSS.tcl of top sign-off 4) ran again in a session of our own on the final database of top back end 4 with only its supply nets rebuilt by the new flow/pse_top/pdn.tcl (M6 pitch 5.482 um, a VDD/VSS pair centred on each row's centre line):

.. code-block:: text

   VDD  Worstcase IR drop: 5.60e-03 V   Percentage drop: 0.80 %
   VSS  Worstcase IR drop: 5.61e-03 V   Percentage drop: 0.80 %
   worst node: clkbuf_branch_free_port_west1 (129.28, 148.50), at the clock root in the channel

This is an estimate on typical-only SRAM models and not a sign-off run; the rebuilt top's own sign-off run gives the figure.

Slice
-----

The slice rebuilt from synthesis in about 45 minutes, with the same figures as slice back end 4: 37,242 placed cells, 54.03% utilization, 37.97 mW (est.), setup +122.3 ps at SS and hold +8.1 ps at FF. Its sign-off gave:

.. code-block:: text

   SIGNOFF PASS pse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

The top stopped after global route, in the flow's own check after hold repair in the shift mode at FF:

.. code-block:: text

   shift at FF
   worst slack min -5.08
   [INFO RSZ-0046] Found 508 endpoints with hold violations.
       final |       0 |     120 |            0 |    +0.0% |  -5.078 |  -5.078 | axi_clk_out
   scan_clk at FF: mean 335.2 ps, earliest 294.1 ps, latest 351.9 ps, 7060 registers
   FLOW ERROR: timing in shift at FF after global route: setup 967.778527852937 ps, hold -5.078076868199613 ps

In the shift mode axi_clk_out carries scan_clk as data, with a minimum output delay of 0 against the registers' mean arrival, and repair does not buffer a clock net. Without the fabric input branches' lead the mean at FF rose from 327.2 to 335.2 ps, while axi_clk_out still left its buffer 24.9 ps after the AXI registers at FF (target 10% of their latency, which the pads reach only in part at FF). The flow's own checks after the top, and the top's sign-off run with ``--record``, then ran on no top and failed; that run also took the top's rows out of runs/signoff.csv, which the next recorded run wrote again.

Fix
---

balance.tcl now puts axi_clk_out 18% after the AXI registers (commit 201ef5c). In the same clone the next ``make signoff`` (clean build 2) rebuilt the top from its tree, reading the slice that this run built; the slice's stages were current by content and did not run again.
