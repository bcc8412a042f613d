Top back end 2: sign-off of the first pass, and a second pass with a balanced tree
==================================================================================

The first pass (top_route_1) was signed off in full with the routed slice's
views. Its tree reaches the slices' clock pins about 130 ps before the top's
registers, not at the same time. The rows slice0 to slice3 of cts_clock.txt
in that pass were already the pins plus the view's internal latency (mid
118 to 145 ps at SS), so the slices' registers stood at 494 to 500 ps at
SS, among the top's (443 to 514 ps). The report now lists the pins apart:

.. code-block:: text

   slice clock pins at SS: about 365 ps, internal latency 131.7 ps
   slice clock pins at FF: about 227 ps, internal latency 77.6 ps

The tree. Three BUFx24 carry clk from its pin down the gap between the
columns to a hub beside the root gates. Each register group hangs from the
hub or from its gate by a branch: a chain of BUFx2 at the centre, BUFx16f
at most 95 um apart to the group's centroid, and a tree of the tree
builder's for that group alone. Groups are the strips, the channel and the
gaps between the slices, cut into pieces of 80 um (35 groups). Each slice
clock pin has a BUFx12 beside its gate. The chains bring the groups and the
slices (pin plus internal latency) to the latest branch, averaged over SS
and FF, and hold the divider 11% earlier so that the AXI registers stay
under 715 ps. The root gates and the divider path (inverter, BUFx4, AO22)
were taken to LVT. Timing is repaired in one openroad session for each
corner and mode, because with SS and FF loaded together the divided clock
takes its source latency from SS on the late side (302 ps of false hold
misses at FF on the AXI registers).

Sign-off of the first pass (build/signoff/pse_top_full, run at 11:21):
placement, macros, grid, routing (0 violations, 0 opens, 0 shorts), DRC (0
judged markers on 182 of 910 windows), LVS, IR drop (VDD 1.14%, VSS 1.28%
of 1.5%), power (183.9 mW at TT), port skew (26.6 ps of 58.8 at SS) and
clock slew (31.3 ps of 60 at TT) passed their own items and failed only on
their pending rows. The rest:

.. code-block:: text

   item                 figure      endpoints   where
   setup func SS        -32.3 ps    5           u_axi_slave/host_write to u_regs/host_rdata
   hold func SS         -20.6 ps    3           fab_out0_credit to u_egress_port0/credit_pending
   hold func FF         -19.3 ps    202         191 inside u_ingress_port1
   hold shift SS        -26.3 ps    68          AXI inputs to u_axi_slave
   hold shift FF        -36.4 ps    284         as func FF, and the AXI inputs
   output hold shift    -2.0 ps     1           clk to axi_clk_out
   slew SS              474 ps      30 pins     crossbar selects in u_dispatch (limit 320)

Register clock latency of the top at sign-off (slices' registers not
counted by sign-off):

.. code-block:: text

   clock     corner   mean       earliest              latest
   clk       SS       523.6 ps   474.5 ps (divider)    550.2 ps
   clk       FF       338.3 ps   304.9 ps (divider)    355.1 ps
   axi_clk   SS       663.4 ps   660.8 ps              665.6 ps

Four items of that run needed configuration rather than layout work. They were listed in signoff/pse_top.toml with their reasons, and structure and crossings then passed on the same database (build/signoff/cfg_top):

- structure: axi_bresp[0] and axi_rresp[0] are constant, because the slave answers OKAY or SLVERR only, and axi_araddr[1:0] and axi_awaddr[1:0] are unread, because registers sit at word-aligned addresses.
- crossings: rst_n and axi_rst_n reach only the reset synchronizers' two stages, as a reset scheme.
- equiv and rtl, item macros: the slices' scan_in pins (8 of 949 macro inputs) differ from the RTL, because the stitching puts a top segment ahead of each slice chain. [[inserted]] takes only the top's own ports, and naming the slice pins there is refused ("matches no port of the final netlist"), so the item stays pending with a reason that starts with 'tool:'. The other 941 macro inputs, 690 outputs and 7,065 registers were proved equal. The scan-shift simulation of the top's chains stands in for the 8 pins.

Causes. The setup misses are AXI-to-clk crossings: their AXI registers sit
140 ps after the clk registers, and global routing had read them 44 ps
better than extraction. The hold misses inside u_ingress_port1 are port
registers (group free_west3, at 323 ps at FF) feeding buffer entries
(ingress_west3, 353 ps): the two branches were even at the tree stage and
drifted 30 ps apart in routing, and the 5% derates add 30 ps more on a path
whose clocks part at the hub. The shift mode had not been repaired at all.
The slews come from long select nets whose extracted slew was up to 30%
above the estimate.

Changes for the second pass:

- The shift mode is repaired for hold at FF after the tree and after
  global routing, with the SEQ Liberty read from a copy in which the clock
  gates pass the clock while SE is high.
- After global routing the branches are balanced again on global-route
  parasitics, before any repair.
- Setup is repaired with a 40 ps margin after global routing, and
  repair_design keeps 30% of the slew limit and 20% of the load limit.
- Hold keeps 15 ps at SS and 10 ps at FF after global routing. A margin of
  15 ps at FF made hold repair add 1,400 buffers on one slice output that
  never gained, and that run was stopped.
- axi_clk_out leaves 10% after the AXI registers' mean, because in the
  shift mode it is timed as data against the registers' mean and the
  derates on its own clock path took 30 ps.

Second pass at global route (build/pse_top, flow figures, func mode at SS after the last repair):

.. code-block:: text

   worst slack max 40.06
   worst slack min 24.82
   clk at SS: 467.3 to 544.5 ps, spread 77.2 ps
   clk at FF: 297.4 to 344.3 ps, spread 46.9 ps
   slice clock pins at SS (ps): slice3 391.4, slice2 404.2, slice1 394.4, slice0 404.3, internal latency 131.7 ps

The slices' registers now stand at 523 to 536 ps at SS, among the top's (467 to 545 ps), where the first pass had them about 190 ps later. The spread over every register on clk, slices included, is 77 ps at SS and 47 ps at FF by the flow's own estimate, under the 100 ps of skew and with the latest register at 545 ps, under the 600 ps of insertion delay. The FF session still showed slews up to 788 ps on scan-enable pins, which the last SS session repaired (its electrical report is empty); FF and shift figures after the last session were not reported.

The second pass stopped in detailed routing when the session ended, and was not signed off. The slice was then rerun from placement with port buffers, which changes its views, so the top's third pass starts again from placement with the same tree and repair scripts.
