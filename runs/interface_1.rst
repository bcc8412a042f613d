Interface 1: eight statements added to the interface note
=========================================================

The interface note of revision 1.1 left eight behaviours of the design out, or stated two rules that disagree. We added each in the sentence, row or table where a reader looks for it (interface note: Fabric links, Outcomes where requests meet, Registers, Resets; plan: Pipeline; integration note: Resets). No RTL, test or layout changed.

Seven statements were read off the RTL at commit 84e735c:

- one 32-bit staging register in ``pse_regs.v`` serves every descriptor entry;
- ``sts_busy`` in ``pse_slice.v`` is the registered OR of the ingress, match and egress busy terms, the input valid, configuration, egress credit and combine pulses;
- ``access_error`` in ``pse_regs.v`` includes a write with a strobe bit low at any address, so a write to ID with a strobe bit low answers SLVERR;
- ``open_error`` is cleared by the core reset of ``pse_regs.v`` and nothing else but a write of 1;
- the table memories have no reset, so both resets together keep their contents;
- ``done_bits`` in ``pse_slot_setup.v`` change only on a done report and a host clear, never on a SLOT_OPEN;
- the AXI slave takes a held read in its idle phase unless a write half is already held, so a read taken before either half of a write goes first. This holds while the register unit is idle when the slave returns to its idle phase, which it is one clk cycle after the slave drops its request.

The latency at the pins was measured. The bench (``+test=scans +seed=1``) was built with Verilator 5.046 on the RTL of 84e735c, with a throwaway monitor bound into ``pse_tb`` that wrote the clk cycle and header of every valid flit on fab_in0..3 and fab_out0..3. Its four ASAP7 cells were simple behavioural models. For each arrival we took the next flit that the same rank sent in the same slot. The shortest gap was 13 cycles in both cases. Longer gaps are arrivals that were held (a PARTIAL ahead of its rank's CONTRIB or stage) or that met contention.

.. list-table::
   :header-rows: 1

   * - arrival
     - next flit of that rank and slot
     - 13 cycles
     - 14 to 16 cycles
     - longer
   * - CONTRIB
     - any
     - 216
     - 52
     - 14
   * - PARTIAL of stage k
     - PARTIAL of stage k + 1 or RESULT
     - 420
     - 266
     - 943

No gap was shorter than 13. The monitor is shown below for port 0 (ports 1 to 3 had the same lines). It is not part of the bench, and the short script that paired its lines was not kept. The slice's share, 8 cycles, is the plan's pipeline table from I to E.

.. code-block:: systemverilog

   module lat_mon;
     integer f; longint cyc = 0;
     initial f = $fopen("trace.txt", "w");
     always @(posedge pse_tb.dut.clk) begin
       cyc <= cyc + 1;
       if (pse_tb.dut.fab_in0_valid) $fwrite(f, "I %0d 0 %h\n", cyc, pse_tb.dut.fab_in0_flit[31:0]);
       if (pse_tb.dut.fab_out0_valid) $fwrite(f, "O %0d 0 %h\n", cyc, pse_tb.dut.fab_out0_flit[31:0]);
     end
   endmodule
   bind pse_tb lat_mon u_lat_mon();
