Actinolite-PSE plan
===================

Actinolite-PSE computes inclusive prefix scans for the ranks of a 64-port scale-up switch. One engine has four identical slices under a shared top, and the switch carries two engines. A slice keeps 32 scans in flight, one rank of each in a sequence slot, and combines one 128-bit partial per cycle when the partner is present. At 850 MHz four slices give 4 x 128 bit x 850 MHz = 435.2 Gb/s per engine. The engine is built in ASAP7 at the SS corner, synthesized with OpenROAD-flow-scripts and laid out by our own OpenROAD Tcl stages. The ports, formats and registers are in the interface note, which this plan does not repeat.

Slice
-----

.. list-table::
   :header-rows: 1

   * - unit
     - file
     - contents
   * - ingress decoder
     - ``pse_ingress.v``
     - 5-entry FIFO, passed through when empty; header decode; credit return to dispatch
   * - match unit
     - ``pse_match.v``
     - presence bits (32 slots x 8 stages); per-slot stage, flags and context; one check-and-set per cycle; the M-stage decision
   * - arrival store
     - ``pse_arrival_store.v``
     - one fakeram_256x128 behind a wrapper, address {slot, stage}
   * - running-partial store
     - ``pse_partial_store.v``
     - three fakeregfile_32x46 (1R1W) behind wrappers, address slot, 138 bits: the partial and its tag and stage
   * - combine lanes
     - ``pse_combine_lane.v``, ``pse_fp32_add.v``
     - four lanes of one 32-bit element each (COMBINE_LANES = 4)
   * - egress former
     - ``pse_egress.v``
     - job queue of 8 entries, the sends of stages without partner, the RESULT, one flit per cycle, the fabric egress credit count

Pipeline
~~~~~~~~

Cycles are counted from the slice's input register.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - I
     - head of the ingress FIFO (the input register when the FIFO is empty)
   * - 1
     - M
     - decode; presence check-and-set; slot stage and context read; choose combine, contribute, send, store, wake-up or drop; SRAM address registers
   * - 2
     - R
     - SRAM read
   * - 3
     - O
     - SRAM output registers, duplicated per lane
   * - 4-6
     - C
     - FP32 add in three stages; INT32 add, min and max ride along
   * - 7
     - W
     - result select, running-partial write-back, stage advance, wake-up check, egress job
   * - 8
     - E
     - output register

A matching arrival leaves 8 cycles after it enters, within the limit of 10. Without contention a matching arrival leaves on fab_out 13 cycles after it is on fab_in, 8 of them in the slice.

Match unit
~~~~~~~~~~

Each slot keeps its context (op, size, rank, tag, dest), its current stage c, and four flags: open, contributed (the CONTRIB has been taken), in flight (an operation of the slot is between M and W) and pending send. The slot is in its tail when r < 2^c or c = S. From then on it only sends.

The M stage performs one operation per cycle, chosen in this order:

1. a wake-up or a pending send, if an egress job entry is free;
2. the flit at the head of the ingress FIFO.

An operation that enters the pipeline at M always reserves an egress job entry first, except the plain store of an arrival and the write of a CONTRIB without an entry. The operations are:

.. list-table::
   :header-rows: 1

   * - operation
     - when
     - effect
   * - contribute
     - CONTRIB, entry free
     - x(r) goes down the pipe; W writes it and queues a job that starts at stage 0
   * - contribute, sends pending
     - CONTRIB, no entry
     - x(r) goes down the pipe; W writes it; the slot's pending send flag is set
   * - combine
     - PARTIAL of stage c, slot contributed, not in flight, no pending send, entry free
     - reads P; C computes A op P; W writes it, advances to c + 1 and queues a job that starts at c + 1
   * - store
     - any other accepted PARTIAL
     - writes A into the arrival store at {slot, k} and sets presence (slot, k)
   * - wake-up
     - presence (slot, c) set, slot contributed, not in flight, no pending send, entry free
     - clears presence; reads A and P; then as combine
   * - send
     - pending send set, not in flight, entry free
     - reads P; W queues a job that starts at the slot's stage and clears the flag
   * - drop
     - a check of the interface note fails
     - reports the drop; nothing else changes

Hazards:

- An arrival for a slot whose operation is in flight is stored, and so is one that meets that slot's write-back. The wake-up check then finds it. A wake-up always issues after the write-back, so it reads the written partial, and no bypass from W to O is needed.
- While a slot has a pending send, every arrival for it is stored and no wake-up issues for it. The send therefore carries the partial of its own stage. Without this rule a delayed stage-0 send can carry x4 + x5 where x5 is due, which the pipeline model shows.
- M never waits on egress. A combine that waited for egress would close a credit loop through the fabric (slice j to the switch and back into slice j + 1) that can deadlock. Egress credits therefore never stop ingress, and nothing after M stalls.
- A wake-up or send takes the M cycle, and the flit at the head of the FIFO waits one cycle. The fifth FIFO entry covers that cycle.

Egress former
~~~~~~~~~~~~~

A job holds the slot, its start stage k0 and the payload P. The former emits, for k = k0, k0 + 1, and so on: the PARTIAL of stage k if r + 2^k < N, and it stops after stage k if r >= 2^k (the slot then waits for its partner). When k reaches S it emits the RESULT and closes the slot. It sends one flit per cycle while it holds a fabric credit.

Sizes
~~~~~

- Ingress FIFO, 5 entries. Dispatch's credit loop is 4 cycles: the flit leaves dispatch's register, enters the slice's input register, leaves the FIFO, the credit pulse is registered in the slice and again in dispatch. One entry more covers the cycle in which a wake-up holds the head.
- Egress job queue, 8 entries. An entry is reserved at M and freed when the job's last flit leaves, at least 8 cycles later, so 8 entries sustain one job per cycle.
- Fabric egress credits. A flit leaves the slice's E register and passes the top's port register into the fabric's register, and the fastest fabric that the port budgets allow returns its credit from that register in the next cycle. The credit then passes the top's pin and slice credit registers (it waits in the first while the slice's root gate opens) and the slice's input register into its counter: 7 cycles, so the fabric must grant at least 7, and one more for each cycle that its return takes beyond that.
- Top ingress buffer, 6 entries. From a buffer pop the credit pulse leaves the port register, the fabric registers it and sends, and the flit passes the port register into the buffer: 5 cycles, and one more for the crossbar's round robin.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - file
     - contents
   * - ingress ports (4)
     - ``pse_ingress_port.v``
     - port registers at the pins, 6-entry buffer, credit return and the credit grant after reset
   * - dispatch
     - ``pse_dispatch.v``
     - 4x4 crossbar, port p to slice (dst mod 4), round robin among ports for each slice, 5 credits per slice
   * - egress ports (4)
     - ``pse_egress_port.v``
     - port registers at the pins with no logic behind them; credit registers
   * - slot setup
     - ``pse_slot_setup.v``
     - slot open (descriptor and route reads, checks, context to the slice), slot done, open and done bits
   * - tables
     - ``pse_desc_table.v``, ``pse_route_table.v``
     - fakeram7_128x64 and fakeram7_256x32 behind wrappers, arbitration between slot setup and AXI
   * - registers
     - ``pse_regs.v``
     - registers on clk, error counters and headers
   * - AXI slave
     - ``pse_axi_slave.v``
     - AXI4-Lite on axi_clk, one transaction at a time, request and response to the clk side
   * - clock and reset unit
     - ``pse_clock_reset.v``
     - divider, test bypass mux, root clock gates and their enable registers, reset synchronizers, axi_clk_out

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - clk
     - port clk
     - 1.1765 ns (850 MHz, the 106.25 Gb/s lane rate / 125)
   * - axi_clk
     - clk / 2 in the clock unit, synchronous to clk
     - 2.353 ns
   * - axi_clk_out
     - axi_clk forwarded at its port, which clocks the AXI master
     - 2.353 ns
   * - scan_clk
     - port clk in the shift mode
     - 5.0 ns

Setup uncertainty is 35 ps and hold uncertainty 8 ps, with 5% OCV. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.

- Root gates sit in the clock unit at the centre of the horizontal channel. There is one gate for each slice and one for each large top unit (ingress ports with dispatch, egress ports, slot setup with the tables and registers). A slice's enable is a register beside its gate, set one cycle before dispatch, slot setup or a returning egress credit reaches the slice, and held while the slice's busy output is asserted. The slice keeps busy asserted while any of its pulse outputs is high, because a stopped clock would hold a pulse. Every root gate is also enabled while the core reset is asserted, because the flops behind it have synchronous resets. Idle (slots open, no traffic) then stops every slice clock.
- AXI requests cross from axi_clk to clk and back as level handshakes. The two clocks come from one source with a fixed phase, so these paths are timed as ordinary synchronous paths and need no synchronizer.
- The divider is held only while both resets are asserted (power-on). Its phase needs no agreement with the outside, because the AXI master runs on axi_clk_out.
- Modes: func (test_mode = 0, scan_en = 0) and shift (test_mode = 1, scan_en = 1, scan_clk on port clk). In the shift mode the divider is bypassed and every gate is open through its test enable. Full scan has two chains in each slice, and the top has eight chains, each a slice chain followed by a top segment, so the slices' scan inputs stay joined as in the RTL. After the tree, each chain is linked again leaf by leaf in the tree's order, so neighbours share a clock leaf.

Levels and floorplan
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - metal
     - instances
     - estimate
   * - pse_slice
     - M1-M5
     - u_slice0 to u_slice3
     - 25,000 cells, 4 macros
   * - pse_top
     - M1-M7
     - 1
     - 14,000 cells, 2 macros, 4 slices

- The slices stand in a 2 x 2 array with 12-um channels. The lower row is mirrored about x, so that the control pins of both rows face the horizontal channel. The clock unit and root gates are at the centre of that channel.
- West strip: ingress port registers, buffers and dispatch. East strip: egress port registers, their port buffers and the credit registers. North strip (set by the route table's 42-um height): AXI, registers, both tables, slot setup. South strip: kept at low density for the ECO's repeaters and port buffers.
- Pins: fab_in* on the west edge in port order, fab_out* on the east edge, the rest on the north edge. The east half of the south edge stays free for the ECO.
- Slice: ingress pins on its west edge, egress pins on its east edge, control pins and clk on its south edge near the middle. The arrival store stands against the east edge with its pins toward the lanes, the running-partial stores beside it, the match unit by the ingress pins and the lanes between the match unit and the macros.
- Power: the slice has M1 rails and M5 straps with its supply pins on M5. The top has M6 and M7 straps and joins the slices on M5 by a macro grid. IR drop is shared as 1.5% in the slice and 1.5% in the top.

Budgets
-------

- Fabric ports 530 ps in and out (645 ps after the ECO), counted from the mean clock arrival at the port registers. AXI ports 940 ps, counted from the edge of axi_clk_out at its pin.
- Slice boundaries are registered on both sides.
- Insertion delay at most 600 ps on clk (about 250 in the top and 300 in the slice) and 715 ps on axi_clk. Skew at most 100 ps over all registers of both levels, measured flat.
- Slices at 54% utilization (standard cells, taps and macros over the core). SLVT at most 35% of cells.
- Static IR drop at most 3% per rail, with 1.5 mW for each fakeram_256x128 and 0.3 mW for each smaller macro.

Cell counts
-----------

We counted cells at the first synthesis of each level (ORFS synthesis at SS, ``make slice-synth`` and ``make top-synth``) and compare them with the estimates.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - without buffers
     - flops
   * - pse_slice
     - 25,000
     - 36,219
     - 33,051
     - 5,998
   * - pse_top
     - 14,000
     - 27,107
     - 24,842
     - 7,060
   * - engine (4 slices and the top)
     - 114,000
     - 171,983
     -
     -

The slice is 45% over its estimate. Four lanes take about 11,000 cells, the match unit with its per-slot context and presence bits about 9,000, and the egress job queue and the ingress FIFO about 6,000, most of them flops. Two lanes would save about 5,600 cells, but a partial would then take two cycles and the engine would fall to 217.6 Gb/s, below the 435 Gb/s target, so COMBINE_LANES stays at 4. The top is nearly twice its estimate, mainly because of its 7,060 flops: four 6-entry ingress buffers of 160 bits, the port registers and the dispatch registers. We take about 36,000 cells per slice, 27,000 for the top and 172,000 for the engine (before scan, the tree and repair) as the corrected planned size. Nothing was padded or cut to move these figures.

Slice outline
-------------

We sized the slice from its first synthesis (36,237 cells, 5,832 flops, 4,575 um2 of standard cells) and added the growth that comes after it, so that the routed slice stands at 54% utilization.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - basis
   * - standard cells at synthesis
     - 4,575
     - ORFS synthesis at SS
   * - scan flops
     - 425
     - 5,832 flops from DFFHQNx1 (0.292 um2) to SDFHx1 (0.365 um2)
   * - hold buffers at the store inputs
     - 114
     - 312 inputs, five BUFx2 (0.073 um2) each
   * - timing repair
     - 750
     - 15% of the scan netlist
   * - taps and end caps
     - 63
     - 2,167 TAPCELL (0.029 um2)
   * - stores
     - 1,711
     - one fakeram_256x128 (1,404.5 um2) and three fakeregfile_32x46 (102.1 um2)
   * - total
     - 7,638
     -

At 54% the core needs 14,144 um2. With a width to height ratio of 1:1.3 that is 104.3 x 135.6 um. We round the height to 63 x 2.16 um = 136.08 um, so that a copy mirrored about x stays on the rows and on the M2 and M4 tracks, and the width to 241 x 0.432 um = 104.112 um (8 sites, 9 M5 tracks). The core is then 14,168 um2 and the utilization after growth 53.9%. A margin of 0.864 um at the sides and 1.08 um at top and bottom keeps the outer rails and their vias inside the die, which is 105.84 x 138.24 um.

The arrival store stands at the north end of the east edge, with its pins on its west edge toward the lanes. The three running-partial stores stand in a column 12 um west of it, also with their pins facing west, and the channel between them holds the SRAM output registers and the hold buffers. Each store has a 2-um halo without rows, and global placement keeps a 4-um strip in front of the pins free. Ingress pins spread over the west edge, egress pins over the east edge below the arrival store, and clock and control pins over the middle 50 um of the south edge.

After placement the slice stands at 47.8% (the floorplan check accepts 45% to 58% at that stage). The clock tree, the hold buffers and timing repair add the rest.

RTL freeze
----------

The RTL of both levels is frozen as it stands in the commit that adds this section. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit and in ``runs/``.

The routed slice of run slice back end 3 measures:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells
     - 5,678.6
   * - taps
     - 63.2
   * - stores
     - 1,710.9
   * - total
     - 7,452.7

That is 52.6% of the 104.112 x 136.08 um core of that run. The limits now hold the slice's die to at most 14,290 um2, the die that 54% gives for that area.

The slice's hold repair then changed (runs/slice_hold_1.rst). With the chains ordered by clock leaf and the hold margins taken from the measured gap between estimate and sign-off, the tree stage adds about 1,500 hold buffers where it added 7,028, and the slice after global routing measures 7,055 um2 of cells, taps and stores. At 54% that needs a core of 13,065 um2. On the grid (widths in steps of 0.432 um, heights in steps of 2.16 um) and near 1:1.3, the slice's core is 100.656 x 129.6 um (233 steps by 60 steps, 1:1.288) in a die of 102.384 x 131.76 um (13,490 um2). checks/slice_outline.tcl holds the routed slice to 53 to 55% and 1:1.25 to 1:1.35. The top keeps its strips and channels, so its die shrinks with the slice.

Boundary budgets
----------------

Every slice port has a register on the top's side, so each budget is the top's share of the path, counted from the mean clock arrival at the slice's registers. The slice keeps the rest of the period, less the uncertainty.

- Inputs. The top's register has a clock-to-output of about 90 ps at SS (SDFHx1, 40-ps clock slew, 6 fF), 95 ps with the 5% derate. The longest run to a slice pin is about 200 um (dispatch in the west strip to the west edge of an east slice, or slot setup in the north strip to the channel), driven in three segments by the register and two BUFx4 repeaters, about 150 ps. We allow 50 ps for the difference between the top register's clock arrival and the slice's mean, within the 100-ps skew budget. That gives 295 ps, and the input delay is 300 ps.
- Outputs. The run from a slice pin to the top's register is as long, about 150 ps, the register's setup time is about 25 ps, and the same 50 ps covers the clock arrival, so the output delay is also 300 ps.
- The slice then has 1176.5 - 35 - 300 = 841.5 ps for its own side, a register and the wire to the pin.
- The minimum delays are 0 in both directions. Hold at the slice's ports is therefore met by the slice alone.

The same budgets apply to every group of ports (dispatch, egress, slot setup and status, reset and scan) and, against scan_clk, in the shift mode. The top reads the slice's views, whose arcs hold the slice's side of each path, so the top's own timing checks that its side fits.

Own checks
----------

The sign-off command judges each level as it stands. The targets that it does not measure, the timing of the engine across the hierarchy and the scan shift are held by short scripts of our own under ``checks``. Each script prints one line for each measured item, PASS or FAIL with the figure and its bound, and exits non-zero on any FAIL. A missing database, run folder, report section or figure, an unparsed line and a tool error all count as FAIL. ``checks/checks.mk`` runs them as ``check-targets`` (the target scripts on the final databases and the sign-off runs), ``check-flat`` and ``check-scan``. With ``CHECK_STAGE=placed`` the database checks read the placed levels.

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - bound
     - target held
   * - ``slice_outline.tcl``
     - slice utilization (standard cells, taps and macros over the core, without fill and decap), width to height of the die, height of the core
     - 50% to 58% final and 44% to 52% placed, 1:1.2 to 1:1.4, a multiple of 2.16 um
     - 54% utilization, the 1:1.3 outline, rows that stay on track when mirrored
   * - ``top_channels.tcl``
     - gaps between the placed boxes of the four slices in both directions, each slice inside the die, the orientation of each row
     - above 0 and at most 12 um, inside, lower row MX and upper row R0
     - 12-um channels, lower row mirrored about x
   * - ``vt_share.tcl``
     - instances whose master ends in _SL over all instances of kit standard cells, for each level and for the engine of four slices and the top (flops, clock gates, tie cells and clock buffers count, fill, decap, taps and macros do not)
     - at most 35%
     - SLVT at most 35% of cells
   * - ``clock_tree.tcl``
     - latency of every register's active edge over both levels, flat, for each clock at SS and FF in both modes, and the slew at every clock pin where the SDC sets ``set_max_transition -clock_path``
     - latest at most 600 ps on clk and scan_clk and 715 ps on axi_clk, latest less earliest at most 100 ps
     - insertion delay and skew
   * - ``flat_timing.tcl``
     - setup and hold over the flat engine (worst and total negative slack) at SS and FF in both modes, and the five worst paths that cross a slice boundary
     - worst slack at least 0 ps
     - the clk period of 1.1765 ns and the 5-ns scan period
   * - ``idle_power.py``
     - standard-cell power (total less macros) of the idle run over that of the workload run, summed over the top and four slices, each from the sign-off power check on the final netlist with parasitics
     - at most 15%
     - idle power
   * - ``scan_shift/``
     - every chain traced from scan_out back to scan_in over buffers, inverters and scan flops, then shifted in simulation at 5 ns with test_mode and scan_en high
     - the pattern arrives after exactly the traced length, inverted where the chain inverts an odd number of times, with no unknown bit after the flush, and every scan flop on exactly one chain
     - two chains in each slice and eight at the top

Notes on the scripts:

- Utilization. The slice outline gives 54% for the routed slice. We allow 4 points either way, which covers an error of about 7% in the estimated growth. The placed slice lacks the hold buffers and timing repair (864 um2, about 6 points), so its band is 6 points lower.
- Flat sessions. Each mode and corner has its own sta session. It reads the final netlist of both levels from their sign-off runs, the top's parasitics, each slice's parasitics under its instance (``read_spef -path``) and the top's SDC with the clocks propagated. A latency is taken midway between the early and the late arrival, and the stores' clock pins are not counted as registers. scan_clk has the bound of clk, because the shift mode reaches every register straight from the clk port.
- Clock gates in the timer. The shift mode holds SE of every root gate high, and OpenSTA then passes no rising edge through the ICG, because the condition of its falling-only arc disables the default arc. The flat sessions therefore read the SEQ Liberty from a copy without that condition.
- Idle power. The slice's run measures u_slice0 in the top's bench, so the slices count as four times its power. The runs choose the bench run and its window with ``-D power_run``, ``power_from`` and ``power_to``, which the configurations must define under ``[vars]`` and use under ``[power]``. The workload run is measured from workload_start_ns to workload_end_ns, the idle run from idle_start_ns to idle_end_ns.
- Scan shift. The netlists are written from the databases, and the cells come from the kit's Liberty through Yosys (``read_liberty``). Each clock gate gets a latch model, which ``read_liberty`` leaves out. The stores are stubs whose outputs stay unknown, which the shift tolerates because every scan flop then takes SI. Each chain gets its own pattern (a walking 1, a walking 0, 0011 repeated, then its number and the complement), so a chain that reaches the wrong scan_out fails as well. Icarus Verilog runs the shift.

I/O ECO
-------

After the base sign-off the switch's crossbar moved its port columns, so the top-level owner raises every fabric port delay in the functional mode from 530 to 645 ps and moves the egress bus (fab_outN_valid, fab_outN_flit and fab_outN_credit, 648 pins) to the east half of the south edge. The shift mode and the AXI budgets do not change. The revision is an ECO on the base's routed top: the clock tree, the slice outlines, the logic and every other pin stay, no flop is added, and at most 12% of the top's instances and 5% of a slice's may be added or moved.

Budget
~~~~~~

An egress output keeps 1176.5 - 645 - 35 = 496.5 ps from the mean clock arrival, for the port register's clock-to-output, the inverter behind it (SDFHx1 has only QN), the wire to the south edge and the port buffer. A credit input keeps the same less the credit register's setup time.

Longest run
~~~~~~~~~~~

We first measured the routed top of top back end 3 (258.768 x 343.44 um die); the figures below are from that layout unless a line names the present base (251.856 x 330.48 um die, top back end 4 and later), on which the method is the same. The port registers stand in the east strip (x 244.8 to 257.9 um), port 0's at y 207.9 to 332.6 um and port 3's at y 99.6 to 148.8 um. In the base the inverter behind each register (SDFHx1 has only QN), and any buffer that repair put between them, stands beside the old east-edge pin, up to 105 um from its register. These cells, and the buffers in front of each credit register, move to their registers (378 in all), so that each run starts and ends there. On the south edge port 0 takes the east end (x 225.9 to 257.8 um), so its registers run straight down the east strip. The repeaters follow a fixed path: from the pin up to the middle of the south strip's full rows (y = 4.9 um), along them to the east strip, and up the east strip to the register side.

- Longest output: fab_out0_flit[139], 334.1 um from its register to its pin.
- Longest of all: fab_out0_credit, 386.6 um from its pin to the credit register's side in the north strip (x = 212.3 um).
- On the present base (``eco/egress.tcl``'s run report on top back end 4): the longest output is fab_out0_flit[139] at 330.6 um in 3 stages, and the longest run is fab_out0_credit at 437.8 um in 4 stages.

Wire
~~~~

Resistance and capacitance per layer were fitted over the 3,830 nets longer than 40 um in the base's extraction (the kit's rules, as sign-off extracts).

.. list-table::
   :header-rows: 1

   * - layer
     - r (ohm/um)
     - c (fF/um)
     - repeated, BUFx6f every 125 um (ps/mm)
   * - M3
     - 31.3
     - 0.158
     - 661
   * - M5
     - 18.7
     - 0.189
     - 582
   * - M7
     - 12.1
     - 0.173
     - 477

The pins are on M5, and the run up the east strip takes M5 or M7 where the router finds room, so we plan on M5, the slower of the two. A bare millimetre of M5 is 18.7 kohm and 189 fF, and its 0.38 rcL^2 alone is 1.34 ns, so the run needs repeaters.

Repeaters
~~~~~~~~~

We timed a chain of SDFHx1, INVx2, repeaters and the BUFx2 port buffer into 3 fF in OpenSTA at SS, with the SDC's 5% derates and the wire above cut into 20 segments per 50 um. BUFx6f_ASAP7_75t_L (LVT, like the top's flops) gave the best delay for its area. BUFx12f gains 8% for 1.8 times the area, and BUFx8 and BUFx4f are slower. On M5 the delay per millimetre is flat between 100 and 150 um of spacing (582 to 589 ps/mm), and the slew at a repeater input rises from 66 to 121 ps, so we place one at least every 125 um.

- A run of length L gets n = ceil(L / 125 um) stages: 441 runs take two, 206 three and one four (on the present base 395, 252 and one).
- The stage at the pin takes the whole 125 um, so that its repeater stands up in the east strip and the router can turn that wire anywhere over slice 3, where M6 and M7 are free. The rest of the run is cut evenly.
- An output's first repeater stands beside its register's inverter, and its port buffer moves to the pin.
- A credit input's port buffer moves to its pin, its first repeater stands beside it, and the last drives the old loads.
- 1,504 repeaters are added, and 648 port buffers and 378 register-side cells move: 2,530 instances, 5.6% of the base top's 45,053 (on the present base 1,550 repeaters and 394 register-side cells).

The longest output, 334.1 um in stages of 104.5, 104.5 and 125 um on M5:

.. list-table::
   :header-rows: 1

   * - step
     - ps at SS
   * - SDFHx1 clock to QN
     - 68.7
   * - INVx2
     - 11.1
   * - first repeater
     - 28.3
   * - two stages of wire and repeater
     - 123.3
   * - last wire and port buffer into 3 fF
     - 85.9
   * - total
     - 317.3
   * - budget
     - 496.5
   * - left
     - 179.2

On M3 the same chain takes 340.3 ps and on M7 285.6 ps. The margin covers a port register clocked after the mean (sign-off allows 58.8 ps), detours and the wire of a dense bus, which the first pass below showed to be slower than the model.

First pass
~~~~~~~~~~

A first pass started each output's run at the inverter beside the old pin and cut every run evenly. Routed and extracted, port 0's outputs missed by 71.1 ps before the rounds, and sign-off read +5.0 ps after the SS round had resized 52 cells. Two causes were measured:

- A port 0 register at y = 235 um drove its inverter 105 um up the east strip, and the run then came back down past the register.
- The bus's stages took about 95 ps per 120 um, where the model gives 70. 40% of the bus was routed on M2 and M3, and over the bus the extracted wire averaged 25.1 ohm/um and 0.189 fF/um, with 18 vias of 16.4 ohm on each stage. That is about 790 ps/mm.

The register-side cells therefore move, and at 790 ps/mm the longest output comes to about 400 ps, still inside the budget. With those moves and the even cut, the global route of the changed nets ran for over 25 minutes in its maze stage. With the full stage at the pin, which keeps more repeaters out of the 10.8-um south strip, it takes under a minute.

Results
~~~~~~~

Each run of the revision has its record in runs/ (top ECO revision 1 on top back end 3, and the later ones on the present base), with its sign-off figures and the instance count.

Flow
~~~~

``make top-eco-rev`` builds the revision from the base's routed top (``build/pse_top/route.odb``) into ``build/pse_top_eco``, in openroad sessions of its own:

1. ``eco/egress.tcl`` moves the pins (``eco/pins.tcl``), the port buffers and the register-side cells, adds the repeaters and legalizes them with every unchanged cell locked. It then takes every signal wire off, reads the revision's SDC (``eco/pse_top_func.sdc``, the base's functional SDC with the fabric delays raised) so that the clock nets stay on M4 and above, routes every net globally, times the egress paths at SS on the new guides and stops if either kind misses. Routed around the base's wires instead, 152 of the 2,517 repeater nets ran more than 30% longer than their run.
2. ``eco/route.tcl`` routes the whole top in detail from those guides.
3. The flow's four timing rounds (FF func, FF shift, SS shift, SS func) repair hold, setup and slew on extracted parasitics (the rounds at FF also give each path from an input port a 20-ps hold margin, with buffers ahead of its endpoint), run from a copy of ``flow/`` whose constraints folder names the revision's SDC. Every wire then comes off again for a route from the guides, the flow's ECO route times the result, and drivers near the slew limit take their LVT cell.
4. When setup at SS or a slew still misses after that, a second pass, as in the base's post-route ECO: the four rounds again on the routed database, whose nets all have wires, and one more route from the guides. The last swap then takes slew drivers and the cells of paths that miss setup at SS to their next faster threshold of the same layout, and fill and GDS follow as in the base.

``make check-eco-changes`` counts the instances that the revision adds, moves, resizes or removes at each level against the base's database, with fill left out, and fails over 12% at the top or 5% in a slice, or on any register added or removed. ``make test-eco-changes`` shows it failing on a top with 13% of its cells moved and one new flop.
