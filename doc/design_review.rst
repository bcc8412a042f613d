Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each row below is a fault shown by a failing case, with the fix that the plan and the interface note now carry and the test or run that covers it. A second read of the plan added rows 14 to 16. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One slice credit for a four-cycle dispatch loop: dispatch sends one flit every 4 cycles, 108.8 Gb/s per engine.
     - serious
     - 5-entry slice ingress FIFO, passed through when empty, 5 credits at reset.
     - bench ``workload`` (combine_gbps >= 435); back-to-back dispatch in ``scans``
   * - 2
     - M waits on egress: 32 CONTRIBs for rank 0 of 256-rank scans fill the job queue, M holds the next flit, and the fabric's credit loops deadlock.
     - serious
     - M never waits on egress. A matching arrival without a job entry is stored and woken later, a CONTRIB writes x(r) with its sends pending.
     - pipeline model with a one-credit egress; bench ``credits`` (credits withheld for long stretches, every scan completes)
   * - 3
     - Egress credits lost while a slice's root gate is shut: a credit returns to a stopped clock, and after as many idle periods as the link depth the slice can never send.
     - serious
     - The top raises the slice's enable one cycle before it passes a credit, and the slice keeps the count.
     - bench ``credits`` (idle gaps with credits outstanding, credits return to the link depth), on RTL and netlists (gate simulation in slice sign-off 3 and top sign-off 3)
   * - 4
     - A partial reaches a slot before it opens, or a slot is reused too early, and is dropped, so its scan hangs.
     - serious
     - Two software ordering rules in the interface note. A flit that breaks them is dropped and counted with its header kept.
     - message model (counterexample without the rules, none with them); bench ``errors``
   * - 5
     - A core reset stopped axi_clk: RVALID fell without a handshake, and AXI flops with synchronous resets saw no edge.
     - serious
     - The divider is held only while both resets are asserted. The AXI slave stays out of the core reset, holds its ready outputs low during it and ends accepted transfers with SLVERR. The register unit takes no AXI request after the first clk edge of the AXI reset until the AXI domain has left reset.
     - bench ``resets``; four-state Icarus run
   * - 6
     - Nothing carried axi_clk or its phase out: a master dividing clk itself is one clk period off half the time.
     - serious
     - axi_clk_out, a forwarded clock on the north edge that clocks the AXI master, with the AXI ports timed against it.
     - sign-off timing of the AXI ports against axi_clk_out at both corners (top sign-off 3: the AXI ports pass, port skew passes); the bench's AXI master runs on axi_clk_out
   * - 7
     - Head-of-line blocking in dispatch: with uniform destinations a 4x4 crossbar with one FIFO per port saturates near 285 Gb/s.
     - serious
     - The port steering rule (a flit for rank r arrives on port r mod 4). The crossbar stays for other flits.
     - bench ``workload`` on steered ports; the unsteered part of ``scans`` records its rate
   * - 8
     - Moving the egress registers to spare leaves in the south strip for the ECO breaks the port-register window with the tree frozen, and nearly uses up the instance limit.
     - serious
     - The egress registers stay on their leaves in the east strip. Only the port buffers move, with repeaters on the longer nets, and the south strip is kept at low density.
     - ECO sign-off run (signoff/pse_top_eco.toml, [frozen] with the clock tree kept) and our count of added and moved instances (checks/eco_changes.tcl): on the base of clean build 4 the frozen check passed in a whole SIGNOFF PASS run and 7.10% of the top's instances changed, 0% of the slice's, no flop added (slice pins 1, ECO revision)
   * - 9
     - The slice outline left no room for scan, hold buffers and repair (about 62% after growth at 88 x 115 um) and 115 um is not a multiple of 2.16 um.
     - minor
     - The outline is sized from the first synthesis with that growth, with its height a multiple of 2.16 um.
     - floorplan check in CI; placed utilization of each placement run; checks/slice_outline.tcl on the routed slice, 54.0% in a 13,490 um2 die (slice sign-off 4)
   * - 10
     - A match in the cycle of its slot's write-back reads the stale partial, because the 1R1W store returns the old word.
     - minor
     - An arrival for a slot whose operation is in flight, or that meets its write-back, is stored and woken after the write-back.
     - pipeline model; directed case in ``scans``
   * - 11
     - The header had no room for a 10-bit tag.
     - minor
     - A 6-bit scan tag in the header and in the running-partial store.
     - interface note; stale-tag case in ``errors``
   * - 12
     - For N = 256 at least 127 arrivals are always early, so a full scan reaches only about 0.82 combines per cycle.
     - minor
     - The 435 Gb/s target refers to the sustained workload (steered ports, partners present). A full-scan run records its own rate.
     - bench ``workload`` and ``scans``
   * - 13
     - Root gates could hide the core reset from the top's own flops, which have synchronous resets.
     - minor
     - Every root gate is enabled while the core reset is asserted.
     - four-state Icarus run; bench ``resets`` from a random start
   * - 14
     - A delayed stage-0 send carries a later stage's partial: rank 5 of N = 8 with x4 stored early and the job queue full. The wake-up goes first, the pending send then reads x4 + x5, and x4 is counted twice at rank 6.
     - serious
     - While a slot has a pending send, its arrivals are stored and no wake-up issues for it. The send goes first.
     - pipeline model (counterexample without the rule); bench ``pending``
   * - 15
     - A core reset in mid-traffic clears the ingress buffers, so their credits never return, and reloads the egress count while the fabric still holds flits.
     - serious
     - Link restart: the fabric end is reset with rst_n, flits and credits in flight are lost, both ends start at zero credits, and each receiver grants its depth by credit pulses after reset.
     - bench ``resets`` (traffic completes after each mid-traffic reset)
   * - 16
     - The AXI clock is stopped through the power-on reset, so AXI flops with synchronous resets (and a master reset synchronously by axi_rst_n) are never cleared and can hold BVALID, RVALID or AWVALID high.
     - serious
     - BVALID and RVALID are gated low by the AXI reset synchronizer, which asserts without a clock. When both resets are asserted, the AXI reset must outlast the core reset by 8 axi_clk cycles, so both AXI ends clear on live edges.
     - bench ``resets`` (both resets at minimum length from a random start); four-state Icarus run
