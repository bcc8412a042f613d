Actinolite-PSE interface
========================

The engine is seen from outside through four fabric ingress links, four fabric egress links, one AXI4-Lite slave and its forwarded clock. This note specifies every port and register of the top (``pse_top``) and of the hardened slice (``pse_slice``), the flit, descriptor and route formats, the two software ordering rules, the port steering rule and the outcome wherever two requests can meet on one address or resource. A testbench must be able to check the engine from this note and the reference model (``model/pse_model.py``) alone.

Scan operation
--------------

A scan runs over a group of N ranks, 2 <= N <= 256, with one operation. Rank r holds a running partial P, which starts as its contribution x(r). The stages are k = 0, 1, ... while 2^k < N, so a scan has S = ceil(log2 N) stages. At stage k:

- rank r sends P to rank r + 2^k if r + 2^k < N;
- if r >= 2^k, rank r waits for the partial A that rank r - 2^k sent at stage k and sets P = A op P.

The send of a stage always carries P from before that stage's combine. After stage S - 1 the rank sends its inclusive result P in a RESULT flit. Once r < 2^k the rank has no partner in stage k or any later stage, so it sends the partials of those stages back to back and then the RESULT.

Each partial is a block of four 32-bit elements, and op is applied element by element:

.. list-table::
   :header-rows: 1

   * - op
     - name
     - element result of A op P
   * - 0
     - FP32 add
     - IEEE 754 binary32 sum, round to nearest even, subnormal inputs and results kept, every NaN result is 0x7FC00000, an exact zero sum is +0 unless both operands are -0
   * - 1
     - INT32 add
     - (A + P) mod 2^32
   * - 2
     - signed min
     - the smaller of A and P as two's complement
   * - 3
     - signed max
     - the larger of A and P as two's complement

The operand order (A from the lower rank, P local) is fixed by the algorithm, so the FP32 result of every rank is exactly defined by N, op and the contributions. ``model/pse_model.py`` gives it.

Placement of ranks
------------------

Software places rank r of a scan in slice r mod 4 of some engine, in slot (sequence number mod 32). One slot of one slice holds exactly one rank of one scan, so one engine holds at most four ranks of a scan (one per slice, all in the same slot). The other ranks live in other engines or switches. The switch forwards a flit whose destination rank is r to fabric ingress port r mod 4 of the engine that hosts r (the port steering rule). A flit that arrives on another port is still delivered, through the crossbar, at a lower rate.

Flit format
-----------

A flit is 160 bits, a 32-bit header in bits 31:0 and four elements above it.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 159:128
     - element 3
     -
   * - 127:96
     - element 2
     -
   * - 95:64
     - element 1
     -
   * - 63:32
     - element 0
     -
   * - 31:30
     - kind
     - 0 CONTRIB, 1 PARTIAL, 2 RESULT, 3 reserved
   * - 29:25
     - slot
     - sequence number mod 32
   * - 24:22
     - stage
     - k for a PARTIAL; S - 1 for a RESULT; 0 for a CONTRIB
   * - 21:14
     - dst
     - destination rank (for a RESULT, the route entry's destination)
   * - 13:6
     - src
     - source rank
   * - 5:0
     - tag
     - scan tag

The flits that the engine sends:

.. list-table::
   :header-rows: 1

   * - flit
     - kind
     - stage
     - dst
     - src
     - elements
   * - PARTIAL of rank r at stage k
     - 1
     - k
     - r + 2^k
     - r
     - P before the combine of stage k
   * - RESULT of rank r
     - 2
     - S - 1
     - route(r) bits 7:0
     - r
     - the inclusive result

The flits that the engine accepts are a CONTRIB (dst = r, src and stage ignored, elements x(r)) and a PARTIAL of stage k from rank r - 2^k (dst = r, src = r - 2^k).

Descriptor and route formats
----------------------------

The descriptor table has 128 entries of 64 bits, at entry index slice * 32 + slot. The route table has 256 entries of 32 bits, at index rank.

.. list-table:: Descriptor
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - op
     - operation, as above
   * - 9:2
     - size
     - N - 1 (1 to 255)
   * - 17:10
     - rank
     - r, with r mod 4 equal to the slice and r < N
   * - 23:18
     - tag
     - scan tag
   * - 63:24
     - reserved
     - stored and read back, not used by the engine

.. list-table:: Route entry
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - dest
     - dst field of the rank's RESULT flit
   * - 31:8
     - reserved
     - stored and read back, not used by the engine

Software ordering rules
-----------------------

Software that drives the engines must keep two rules, because the arrival store holds one scan per slot:

1. A scan's slot is open at every one of its ranks (the B response of every SLOT_OPEN write has been received) before any CONTRIB of that scan is sent.
2. A slot is reopened for sequence n + 32 only after every rank of sequence n has reported done.

A flit that breaks either rule is dropped and counted like any other unexpected flit, and its scan does not complete. A scan that loses a flit, in a link restart or by a flit that breaks a rule, never completes, and its slots stay open until rst_n, which ends every scan of the engine.

Top-level ports
---------------

All fabric and AXI ports are synchronous. Every input is timed as driven by a BUFx4_ASAP7_75t_R and every output as loaded by 3 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk
     - in
     - 1
     -
     - core clock, 850 MHz; the scan clock (200 MHz) in shift mode
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - axi_rst_n
     - in
     - 1
     - async
     - AXI reset, active low
   * - axi_clk_out
     - out
     - 1
     -
     - forwarded axi_clk (clk / 2); clocks the AXI master
   * - test_mode
     - in
     - 1
     - static
     - 1 in the shift mode
   * - scan_en
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - scan_in
     - in
     - 8
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - chain outputs
   * - fab_inN_valid (N = 0..3)
     - in
     - 1
     - clk
     - a flit is on fab_inN_flit
   * - fab_inN_flit
     - in
     - 160
     - clk
     - flit
   * - fab_inN_credit
     - out
     - 1
     - clk
     - one-cycle pulse: one ingress buffer entry is free
   * - fab_outN_valid
     - out
     - 1
     - clk
     - a flit is on fab_outN_flit
   * - fab_outN_flit
     - out
     - 160
     - clk
     - flit
   * - fab_outN_credit
     - in
     - 1
     - clk
     - one-cycle pulse: the fabric has freed one buffer entry
   * - axi_awaddr, axi_awvalid, axi_awready
     - in, in, out
     - 16, 1, 1
     - axi_clk_out
     - write address channel
   * - axi_wdata, axi_wstrb, axi_wvalid, axi_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - axi_clk_out
     - write data channel
   * - axi_bresp, axi_bvalid, axi_bready
     - out, out, in
     - 2, 1, 1
     - axi_clk_out
     - write response channel
   * - axi_araddr, axi_arvalid, axi_arready
     - in, in, out
     - 16, 1, 1
     - axi_clk_out
     - read address channel
   * - axi_rdata, axi_rresp, axi_rvalid, axi_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - axi_clk_out
     - read data channel

Fabric links
------------

Each fabric link is a valid-and-flit bus with credit-based flow control. A sender may drive valid for one cycle only while it holds a credit, and spends one credit for each flit. Each credit pulse returns exactly one credit.

- Ingress. Each ingress port buffers 6 flits. After the core reset ends the engine grants those 6 credits by six pulses on fab_inN_credit, one per cycle, and afterwards one pulse for each flit that leaves the buffer. A flit on port N goes to slice (dst mod 4). Flits of one port keep their order. When two or more ports hold a flit for one slice, the slice takes them in round-robin order, so the order between ports is free.
- Egress. Slice j sends on fab_outj. The engine starts with no egress credits after the core reset. The fabric receiver must grant its buffer depth, at most 255, by pulses on fab_outN_credit no earlier than the cycle after the engine's first pulse on fab_inN_credit, and one pulse for each flit it frees. One flit per cycle needs a depth of at least 7 when the fabric returns a credit in the cycle after it registers the flit, and one more for each cycle that its return takes beyond that (derived in the plan).
- Link restart. The fabric end of every link is reset together with rst_n. The flits and credits that are in flight when the reset starts are lost on both sides, and both ends count from zero after it, so the two counts agree again. The engine ignores fab_inN_valid while the core is in reset and for the cycles before its first credit pulse.

Normal traffic follows the port steering rule, so each slice receives one flit per cycle from its own port. Egress credits never stop a slice's ingress, because an arrival that finds no job entry is held. Each wake-up of a held arrival and each pending send takes one ingress cycle, so a slice takes one flit per cycle while its arrivals find their partners present and its egress keeps up. Without contention a matching arrival leaves on fab_out 13 cycles after it is on fab_in, 8 of them in the slice.

Flit acceptance
---------------

A slice checks each flit against the slot that its header names. The checks, in order, and the cause recorded for a drop:

.. list-table::
   :header-rows: 1

   * - cause
     - the flit is dropped when
   * - 1 kind
     - kind is RESULT or reserved
   * - 2 closed
     - the slot is not open
   * - 3 mismatch
     - dst differs from the slot's rank, or tag differs from the slot's tag
   * - 4 no partner
     - a PARTIAL's stage k has k >= S or r < 2^k, or src differs from r - 2^k
   * - 5 duplicate
     - a second CONTRIB for the slot; a PARTIAL for a stage that is already combined or already held, or whose combine is in flight

A dropped flit is counted in ERR_COUNT of its slice. The first dropped header after ERR_CLEAR is kept in ERR_HEADER with its cause in ERR_CAUSE. A flit that passes is used exactly once. A PARTIAL may arrive before the slot's CONTRIB and before the slot has reached its stage. It is then held in the arrival store and combined as soon as the slot reaches that stage.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two ingress ports with a flit for one slice in one cycle
     - round robin among ports for that slice; order between ports is free
   * - an arrival for stage k + 1 of a slot in the cycle in which stage k of that slot is written back
     - the arrival is combined with the written partial or held and combined right after it; never lost, never combined with the stale partial
   * - a matching arrival when the slice's egress job queue is full
     - the arrival is held and combined later; ingress is not stalled
   * - a CONTRIB when the egress job queue is full
     - x(r) is written and its sends are pending; until they have issued, every arrival for that slot is held, so each send carries the partial of its own stage
   * - slot setup and an AXI access on one table in one cycle
     - slot setup goes first; the AXI access waits
   * - an AXI write and an AXI read presented together
     - the write is performed first
   * - a read whose address is taken in an earlier cycle than either half of a write
     - the read is performed first
   * - a SLOT_OPEN of a slot that is open
     - ignored; STATUS.open_error is set
   * - flits for a slot that are in flight when it opens
     - a flit that reaches the slice before the slot's context is dropped as closed; rule 1 prevents this in normal use
   * - a write of DONE and the slice reporting done for the same slot in one cycle
     - the new done bit is kept (set wins over clear)
   * - ERR_CLEAR and a drop in one cycle
     - the drop is counted after the clear and its header is kept
   * - a descriptor write while a SLOT_OPEN reads that entry
     - cannot happen: AXI transactions are performed one at a time, and SLOT_OPEN responds only after both tables have been read

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses, and address bits 1:0 are ignored. A write with any strobe bit low is not performed and answers SLVERR, at a read-only register too. An access to an unmapped address answers SLVERR (a read returns 0). A write to a read-only register is ignored and answers OKAY, and a read of a write-only register returns 0 with OKAY. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x50534531
   * - 0x0004
     - ERR_CLEAR
     - WO
     - a write of bit 0 = 1 clears ERR_COUNT, ERR_HEADER and ERR_CAUSE of every slice
   * - 0x0008
     - STATUS
     - RW1C
     - bit 0 open_error (sticky, write 1 to clear); bits 7:4 busy of slices 3 to 0 (read only): 1 while the slice holds a flit, an operation or an egress job, or an egress credit or status pulse is passing through it; 0 while its open slots wait with nothing in flight
   * - 0x0010
     - SLOT_OPEN
     - WO
     - bits 4:0 slot, bits 6:5 slice; opens the slot from its descriptor and route entry; the B response follows once the context is in the slice
   * - 0x0020 + 4j
     - DONE_j
     - RW1C
     - bit s is set when slot s of slice j has sent its RESULT; write 1 to clear
   * - 0x0030 + 4j
     - OPEN_j
     - RO
     - bit s: slot s of slice j is open
   * - 0x0040 + 4j
     - ERR_COUNT_j
     - RO
     - bits 15:0 dropped flits of slice j, saturating at 0xFFFF
   * - 0x0050 + 4j
     - ERR_HEADER_j
     - RO
     - header of the first dropped flit since ERR_CLEAR
   * - 0x0060 + 4j
     - ERR_CAUSE_j
     - RO
     - bit 31 valid, bits 2:0 cause of that drop
   * - 0x0070 + 4j
     - COMBINES_j
     - RO
     - combines of slice j, wrapping
   * - 0x1000 + 8e
     - DESC_LO(e)
     - RW
     - bits 31:0 of descriptor e (0 to 127); a write is held in the staging register, one for all entries
   * - 0x1004 + 8e
     - DESC_HI(e)
     - RW
     - bits 63:32 of descriptor e; a write stores {written word, staging register} into entry e
   * - 0x2000 + 4r
     - ROUTE(r)
     - RW
     - route entry of rank r (0 to 255)

A SLOT_OPEN is refused, leaves the slot closed and sets STATUS.open_error when the descriptor's size is 0, its rank is not below N, or its rank mod 4 differs from the slice. A slot closes when its RESULT leaves the slice, which sets the DONE bit and clears the OPEN bit. A SLOT_OPEN leaves the slot's DONE bit unchanged.

AXI4-Lite slave
---------------

The slave runs on axi_clk, and its ports are timed against axi_clk_out. It performs one transaction at a time. It accepts AW and W in either order and performs the write when it holds both. While it holds one half of a write, a read waits for the other half and the write. It answers OKAY, or SLVERR as stated above. AWREADY, WREADY and ARREADY are low while the AXI domain is in reset. After rst_n's assertion reaches the engine they fall at the first rising edge of axi_clk_out, so a handshake at that edge still takes its request, and they stay low until the third rising edge of axi_clk_out after rst_n's release reaches the engine. BVALID and RVALID are low while the AXI domain is in reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - rst_n alone
     - 16 clk cycles
     - the engine: ports, FIFOs, dispatch, slices, slot setup, registers on clk (OPEN, DONE, errors, STATUS.open_error, counters, staging). The tables' contents are kept. axi_clk keeps running. The AXI slave stays out of reset and holds AWREADY, WREADY and ARREADY low (see AXI4-Lite slave). A transaction of which it has taken any part by the edge at which they fall is answered SLVERR (a read returns 0), unless the slave has taken the register unit's answer by that edge. A transaction answered SLVERR this way has no effect after the reset, except that a descriptor or route table write that the register unit had already issued to its table is kept. Every other transaction is accepted once the reset ends and performed as usual, so a SLOT_OPEN presented during the reset opens its slot after it.
   * - axi_rst_n alone
     - 8 axi_clk cycles (16 clk)
     - only the AXI slave. The engine and its tables go on. The register unit can still take a request at the first clk edge after axi_rst_n's assertion reaches the engine, and it takes none after that edge until the AXI domain has left reset. A request that it has taken is performed and its response is discarded.
   * - both together
     - rst_n 16 clk cycles; axi_rst_n released at least 8 axi_clk cycles after rst_n
     - everything but the tables' contents. The clock divider is held while both are asserted. axi_clk_out is low from the second clk edge after the later assertion reaches the engine (it can rise once more at the first) and rises again at the fourth clk edge after rst_n's release reaches the engine, so the AXI slave and the AXI master see no axi_clk edge in between. The AXI reset must therefore outlast the core reset by 8 axi_clk cycles, which lets both AXI ends clear their synchronous state on live edges.

Each reset reaches the engine up to 1000 ps after its pin, as the SDC allows. There it clears its two-stage synchronizers at once, and they release it at the second edge of their own clock. All other logic sees a reset through a register on its own clock and changes only at that clock's edges, except that the AXI slave's handshake outputs fall as soon as axi_rst_n arrives. Each port's first transfer after a reset is accepted in the first cycle in which its ready or credit allows it.

Test mode
---------

In the shift mode (test_mode = 1, scan_en = 1) the scan clock enters on clk, the divider is bypassed and every clock gate is open. The top has eight chains, scan_in[c] to scan_out[c], each one chain of slice c mod 4 followed by a segment of the top's flops. The order inside each chain is written by the flow. Chains shift on the rising edge, and ASAP7's scan flops invert, so a pattern arrives inverted at scan_out when a chain has an odd number of flops.

Slice ports
-----------

``pse_slice`` is hardened and instanced four times. All its outputs come from registers and all its inputs go to registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk
     - in
     - 1
     - the slice clock from its root gate
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, from the top
   * - in_valid, in_flit
     - in
     - 1, 160
     - flit from dispatch
   * - in_credit
     - out
     - 1
     - pulse: one ingress FIFO entry freed; dispatch holds 5 credits after reset
   * - out_valid, out_flit
     - out
     - 1, 160
     - flit to the egress port
   * - out_credit
     - in
     - 1
     - pulse: one fabric egress credit; the slice keeps the count, 0 after reset
   * - cfg_valid
     - in
     - 1
     - pulse: open slot cfg_slot with the context below
   * - cfg_slot, cfg_op, cfg_size, cfg_rank, cfg_tag, cfg_dest
     - in
     - 5, 2, 8, 8, 6, 8
     - slot context
   * - sts_busy
     - out
     - 1
     - the slice holds work or state in flight
   * - sts_done, sts_done_slot
     - out
     - 1, 5
     - pulse: the slot sent its RESULT and closed
   * - sts_drop, sts_drop_cause, sts_drop_header
     - out
     - 1, 3, 32
     - pulse: a flit was dropped, with its cause and header
   * - sts_combine
     - out
     - 1
     - pulse: one combine written back
   * - test_mode, scan_en, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 2, 2
     - scan
