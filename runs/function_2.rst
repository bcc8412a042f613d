Function 2: better tests for the surviving mutants
==================================================

Five mutants had survived the bench: two in the top's run (function 1) and three in the slice's (slice sign-off 2). Each was applied by hand to a scratch copy of the RTL (in ``u_slice0`` only, lane 0 for the adder) and built with the sign-off command's Verilator flags. The three that can be seen at the ports then failed the new bench, and the unmutated RTL passes all twelve runs (1.26 s in all). The workload figure and the idle window are unchanged.

In the sign-off command's own mutant runs (slice sign-off 3) only the sticky-mask mutant was caught at first. The command inserts a mutant after Yosys has unrolled the loops, so it sits at one pass only, in all four slices: mutant 2 changes only FIFO entry 1 and mutant 106 only slot 14, where the by-hand edits had changed every entry and slot. In the first version of the new step the FIFOs filled at entries 0, 2, 3 and 4 but never at entry 1. The step now runs five rounds, each starting the CONTRIBs one slot later, so that every entry fills (179 to 446 full stalls each). With that bench the command's own draw catches mutant 2 in ``idle`` (build/signoff/bench_check_slice: ``scan 27 (slot 27, N 256) stalled with 28 flits owed``), and the bench passes at both levels. Mutant 106 survived that bench: the held pick never fell on slot 14 while a copy of its held partial arrived. A further step in ``idle`` fills every job queue with 16 stage-0 sends of other slots, so that slot 14's CONTRIB leaves its send pending and slot 14 stays the pick, then sends a copy of slot 14's held partial and requires one duplicate drop in each slice. The command's own draw then catches it (``106,control,caught,test=idle``; ``ERROR idle: register 0040 reads 00000000, expected 00000001``), leaving no survivor in the slice's draw, and the bench passes at both levels. The step relies on every workload rank sending exactly one flit at stage 0; a case file that broke that could leave another slot as the pick without any check noticing.

.. list-table::
   :header-rows: 1

   * - mutant
     - verdict
     - what shows it
   * - pse_ingress.v:92, push stuck at 1 in the FIFO write
     - killed by ``idle`` (five rounds)
     - With the FIFO full and its head held by back-to-back wake-ups, the write pointer equals the read pointer and the mutant overwrites the oldest flit. New step: every partial held ahead of the CONTRIBs. ``ERROR idle: scan 9 (slot 9, N 256) stalled with 8 flits owed``
   * - pse_fp32_add.v:101, bit 2 of the sticky-mask threshold
     - killed by ``scans`` (both seeds)
     - The threshold of sticky_mask[22] moves from 24 to 28, which matters only at an exponent difference of 25 when the result lies three quarters of a step below a power of two. New case: four such FP32 pairs in N = 8 scans. ``expected ...3f7fffff, received ...3f800000``
   * - pse_match.v:346, wake stuck at 1 in the presence update
     - killed by ``idle`` (slot 14 held at the pick)
     - The mutant clears the held-partial bit of the picked slot when nothing issues, so a copy of a taken partial is accepted. New step: with fab_out withheld, a copy of every partial must be dropped as a duplicate. ``ERROR idle: register 0040 reads 000000fe, expected 00000100``
   * - pse_top.v:463, sts_combine dropped from setup_wake
     - equivalent (argued)
     - A COMBINE or WAKE issues only on a slot whose in-flight bit is clear, sets the bit, and only its own write-back clears it. The bit feeds sts_busy, which is registered like sts_combine, so sts_busy is high in every cycle in which sts_combine is, and it already opens the setup gate.
   * - pse_match.v:291, !slot_open[s] stuck at 1 in setup_here
     - equivalent at the top (argued)
     - Slot setup raises cfg_valid only after its check found the slot closed in the top's open bits, and the slice's slot_open is set one edge after the top's bit and cleared two edges before it. So slot_open[s] implies the top's bit in every cycle, and a setup never meets an open slot. A slice driven on its own could see cfg_valid for an open slot.

The two arguments rest on reasoning and simulation, not on a proof. A bind checker over all twelve runs saw 10,200 combine pulses and 1,825 setups without a break of either invariant. A k-induction attempt on the first (slice level, depth 16) did not close: the base case passed and induction failed from unreachable states. The FIFO-full step does not check at the ports that the FIFO fills; only the mutant run shows it.
