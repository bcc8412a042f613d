Reset domains 1: synchronizer outputs read as data outside their own domain
===========================================================================

The engine has two resets, rst_n for the core and axi_rst_n for the AXI slave. Each is asserted asynchronously and released through a two-stage synchronizer (``pse_reset_sync``) in its own domain (Actinolite-PSE interface, Resets). Asynchronous assertion is right for the flops that a reset clears. It is wrong for logic that the reset does not clear and that reads the synchronizer output as data, because that output falls at any time in the reader's clock period.

Cause
-----

In commit 7c2d213 four synchronizer outputs were read as data:

- ``u_axi_core_reset_sync`` (rst_n on axi_clk) entered the AXI slave as core_reset_n. It fed ``accept``, so AWREADY, WREADY and ARREADY fell at the instant rst_n fell, and it fed the next state of the held flags, ``phase`` and ``host_request``. A master samples the handshake at the rising edge of axi_clk_out, so a ready that falls between two edges can be seen high by the master and low by the slave. The master then waits for a response to a request that the slave never took.
- ``u_axi_reset_sync`` (axi_rst_n on axi_clk) drove host_live of ``pse_regs``, which gates request_live into the clk-domain state machine and the decode. The step from ACK (3'd5) to IDLE (3'd0) changes bits 0 and 2 together, so a fall close to a clk edge can leave 3'd4 or 3'd1 and hang the register port. The same term went into setup_wake, the enable of the setup unit's root clock gate.
- ``u_core_reset_sync`` and ``u_divider_axi_reset_sync`` fed the divider hold (the ``divided`` flop) and the enables of the seven root clock gates without a register.

Fix
---

Commit d8345a9 registers each of these uses once on the user's clock in ``pse_clock_reset``. The AXI slave reads axi_core_reset_n, a flop on axi_clk. The register unit, setup_wake and the divider read core_axi_reset_n, a flop on clk. The divider and the gate enables read gate_reset_n, also on clk. The output of ``u_axi_reset_sync`` still reaches the slave's handshake outputs through logic, because its assertion must clear them (Actinolite-PSE interface, AXI4-Lite slave).

Tests
-----

``+test=reset_edges`` in the top's bench asserts rst_n alone, for 16 clk cycles, 96 times. The slave is idle, or holds AW alone, W alone or AR presented. The reset falls in the axi_clk period in which the master first drives the request, or one or two periods later, at eight points of that period (one in each quarter of each clk cycle, between 0.2 and 0.8 of the quarter, drawn from the seed). A monitor fails the run when AWREADY, WREADY, ARREADY, BVALID, BRESP, RVALID, RRESP or RDATA changes at any time other than a rising edge of axi_clk_out. The master samples at the falling clk edge before each rising edge, as in the other tests, and presents the missing half of a write once the reset is over. Every request must get exactly one response, within 400 clk cycles and with none more in the next 8 axi_clk cycles. The route entry is then read back. The run takes 0.07 s.

``make reset-domains`` runs ``tests/reset_domains/run.sh``. Yosys reads the RTL of design.json through read_slang and the kit's Liberty files for the cell pins. ``pse_slice``, the SRAM macros, the clock cells and the synchronizers become black boxes, the rest is flattened, and the JSON netlist goes to build/reset_domains/. ``reset_domains.py`` walks forward from the output of every ``pse_reset_sync`` instance through combinational cells and lists each endpoint reached: flop and memory inputs, black-box pins (root gate enables among them) and top-level outputs. Allowed endpoints are:

- a flop on the synchronizer's own clock whose D is the synchronizer output, with no logic between
- for ``u_axi_reset_sync``, the AXI slave's own flops, which its registered reset clears one edge later
- for ``u_axi_reset_sync``, AWREADY, WREADY, ARREADY, BVALID and RVALID, which its assertion clears

Any other endpoint fails the check. So do a synchronizer that reaches nothing, an allowed entry that names a missing instance or port, and a netlist that Yosys or the script cannot read. The check takes about 2 s.

Results
-------

The bench was run with ``signoff run signoff/pse_top.toml --only design,bench -j 3``, on d8345a9 with the new files and on a scratch copy of 7c2d213 with the same bench and design.json. On the old RTL the first case already fails (the slave idle, rst_n falling 0.096 ns after the rising edge):

.. code-block:: text

   fail run/test=reset_edges: BENCH FAIL, after: ERROR reset_edges: idle, rst_n low 0.096 ns after rising edge 0:
   AWREADY WREADY ARREADY changed at 71.244 ns, after the axi_clk_out rising edge at 71.148 ns and before the next
   one at 73.500 ns, cycle 63

In a second scratch copy the monitor was switched off, to see the master's side. The response count then fails on the first case where the reset falls between the master's sample and the edge:

.. code-block:: text

   ERROR reset_edges: AW, rst_n low 1.981 ns after rising edge 0: AW 1 W 1 AR 0 seen accepted, no response
   at 2996.448 ns, cycle 2548

``make reset-domains`` on the RTL of 7c2d213 (excerpt) and of d8345a9:

.. code-block:: text

   u_clock_reset.u_axi_core_reset_sync: output axi_core_reset_n, clock axi_clk, 16 endpoints
     FAIL port         axi_awready (2 logic levels via u_axi_slave.accept)
     FAIL flop         u_axi_slave.phase (6 logic levels)
   u_clock_reset.u_axi_reset_sync: output axi_reset_sync_n, clock axi_clk, 40 endpoints
     FAIL flop         u_regs.state (7 logic levels via u_regs.request_live)
     FAIL gate enable  u_clock_reset.u_setup_gate.enable (4 logic levels via setup_wake)
   u_clock_reset.u_core_reset_sync: output u_clock_reset.core_reset_sync_n, clock clk, 13 endpoints
     FAIL flop         u_clock_reset.divided (4 logic levels via u_clock_reset.divider_hold)
     FAIL gate enable  u_clock_reset.u_slice0_gate.enable (2 logic levels via u_clock_reset.core_in_reset)
   FAIL reset domains: 49 endpoints or entries not allowed

   u_clock_reset.u_axi_core_reset_sync: output u_clock_reset.axi_core_reset_sync_n, clock axi_clk, 1 endpoint
     ok   flop         u_clock_reset.axi_core_reset_n (direct): register stage on the synchronizer's clock
   PASS reset domains: 4 synchronizers, every endpoint allowed

.. list-table::
   :header-rows: 1

   * - test or check
     - before fix (7c2d213)
     - after fix (d8345a9)
   * - ``test=reset_edges``, seed 1
     - FAIL, AWREADY WREADY ARREADY change 0.096 ns after an edge
     - PASS, 96 core resets
   * - ``test=reset_edges``, monitor off (scratch copy)
     - FAIL, AW seen accepted and never answered
     - PASS
   * - ``test=reset_edges``, seeds 2 to 9 (built bench run by hand)
     - FAIL at the first case (seeds 2 to 4 run)
     - PASS
   * - the other eleven runs of the bench
     - PASS
     - PASS
   * - ``make reset-domains``
     - FAIL, 49 endpoints (16 from the AXI side's core reset, 24 from the AXI reset, 9 from the two clk-side synchronizers)
     - PASS, 23 endpoints, all allowed
   * - coverage and mutants (``--only design,bench,coverage,mutants``)
     - not run
     - PASS, 799 of 801 lines, 357 of 362 branches, 29 of 30 and 19 of 20 mutants

The bench may hold twelve runs and design.json already listed twelve. With the new run added the design check failed (``fail bench/runs: 13 runs (at most 12)``), so ``+test=resets +seed=3`` moved to an ``[[extra_bench]]`` entry of both top configurations, where it still counts for coverage and mutants but is not run at the gate level or at a release. ``+test=reset_edges`` takes its place in design.json, with one seed. Coverage with the twelve runs alone is the same as with the old list, which we ran once more for this comparison. The two mutants that survive are the two proved equivalent in formal 1.

Not checked
-----------

- The AXI reset half is shown by the structural check alone. No run asserts axi_rst_n next to a clk edge, because in zero-delay RTL simulation the two state bits of ``pse_regs`` always change together.
- The monitor sees only what zero-delay RTL simulation shows. Glitches of the synthesized logic and the timing of the new reset registers were not looked at, and gate-level simulation was not run for this record.
- The structural check reads the RTL, not the netlist. It treats every combinational cell as passing each input to each output, so a path that logic masks is still reported. The inside of ``pse_reset_sync`` and of the black boxes is not checked.
- The AXI slave's flops stay allowed for ``u_axi_reset_sync`` although their D inputs see the synchronizer fall within the cycle. The slave's registered reset clears them at the next edge. What the clk side reads of them (host_address, host_wdata) in the few clk cycles before core_axi_reset_n falls was not checked.
- The sign-off lock check was not run for this record. ``make reset-domains`` runs in ``make test`` after the other CI targets.
