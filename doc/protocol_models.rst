Protocol models
===============

The match unit of each slice pairs partials by slot and stage, and software reuses a slot once every 32 sequences. We check both with two small Murphi models, one of the messages between ranks and one of a slice's match pipeline, cycle by cycle. rumur (Debian package ``rumur``, v2025.02.02) turns each model into a C checker. ``model/run.sh`` compiles every configuration below with ``cc -O2 -mcx16``, runs it with 4 threads and a limit of five minutes, and fails when a configuration that should pass finds an error, when one that should fail does not, or when a model cannot be built or run to a verdict. It writes each model, checker and log to ``build/model/``. The whole set takes about four and a half minutes.

Message model
-------------

``model/pse_messages.m`` holds one scan group of N = 2 to 4 ranks. Ranks 0 and 1 sit in engine 0 and ranks 2 and 3 in engine 1, each in slice r mod 4. Every flit passes the switch, so the engine a rank sits in changes no order. Each slice has one slot (SLOTS = 1), so sequence 1 reuses the slot of sequence 0, and each of the two sequences has its own N, which gives nine start states.

Each rank follows the scan operation of the interface note. On entering stage k it sends its running partial P to rank r + 2^k if that rank is in the group, and if r >= 2^k it waits for the partner partial A of stage k and sets P = A op P. After the last stage it sends its RESULT, and its slot closes and reports done.

- Software opens the slot at one rank at a time, and the rank's endpoint sends the CONTRIB with x(r).
- A PARTIAL carries slot, stage, source rank, destination rank and the scan tag. The network keeps the order of flits from one source to one destination and reorders all others freely.
- A partial is modeled as the scan it belongs to and the run of ranks lo..hi whose contributions it holds.
- A flit that the receiving slot does not expect stops the check with an error. These are a flit for a closed slot, a flit with another scan's tag, a PARTIAL for a stage without partner or from the wrong source, a second PARTIAL for one slot and stage, and a second CONTRIB. Opening a slot that still holds a scan is an error too. The engine drops and counts such a flit and ignores such an open, as the interface note states, but for the model each of them is already a failure.

Two constants select what software does. OPEN_RULE keeps rule 1 of the interface note's software ordering rules (every slot of a scan is open before any of its CONTRIBs is sent). REOPEN_AFTER sets when a rank's slot may be opened for the next sequence, at ANY_TIME, after the rank's own done (OWN_RANK_DONE) or after every rank of the previous sequence is done (EVERY_RANK_DONE, which is rule 2).

.. list-table::
   :header-rows: 1

   * - check
     - how the model checks it
   * - ownership
     - no slot is opened while it holds a scan, and every stored partial belongs to the slot's own scan (invariant)
   * - data and order
     - every combine joins a partner run that ends just below the running partial, so A op P keeps the lower ranks on the left and no rank is counted twice, and every RESULT holds exactly ranks 0..r of its own scan
   * - deadlock
     - rumur's deadlock detection (stuck mode, with the finished state exempt), an invariant that a state with every CONTRIB sent and no flit in flight has every RESULT, and a liveness property that completion stays reachable from every state

Pipeline model
--------------

``model/pse_pipeline.m`` runs one slice, cycle by cycle, with the match unit of the plan (Actinolite-PSE plan, Match unit) and only the stalls stated there. Each of the two slots holds one rank of its own scan. The slice sees a rank only through its slot context, so each slot takes any rank r of any group with N <= 4 (two stages), which gives 45 start states.

.. list-table::
   :header-rows: 1

   * - element
     - in the model
   * - ingress FIFO
     - 2 entries and 2 credits, a credit returns the cycle after its flit leaves the FIFO
   * - pipeline
     - I (FIFO head), M, R, O, C, W, with C1 to C3 folded into one stage, so M to W is four cycles and an arrival can meet its own slot's write-back
   * - slot registers
     - open, contributed, stage, in flight (an op of the slot is between M and W, the inverse of running partial valid), pending send
   * - presence bits
     - 2 slots x 2 stages, check-and-set at M
   * - arrival store
     - one entry per slot and stage, one port, used by a store or a wake-up read, at most once per cycle
   * - running-partial store
     - 1R1W, read on the edge that ends M and written by W, and a read on the edge that writes returns the old word
   * - egress job queue
     - 1 entry (JOB_ENTRIES), reserved at M, filled at W with its own copy of the payload, freed when its last flit leaves
   * - egress
     - one flit per cycle and one fabric credit, which the fabric returns at any later cycle

In each cycle M issues one operation. A wake-up or pending send that is ready goes ahead of the FIFO head, which waits one cycle, and the checker tries every order among ready operations. A PARTIAL for the slot's current stage combines when the slot has contributed, is not in flight, has no pending send and a job entry is free. Any other PARTIAL is stored and sets its presence bit. A CONTRIB sends x(r) down the pipe, and takes a job entry or marks the slot's sends pending when none is free. A wake-up issues for a slot whose presence bit of the current stage is set, under the same conditions as a combine. W writes the running store, advances the stage and fills the op's job entry. A slot closes when its RESULT leaves.

The environment sends each slot's CONTRIB and partner partials in any order, at any cycle, within the ingress credits. The partner partial of stage k holds the run r - 2^(k+1) + 1 .. r - 2^k, clipped at rank 0.

.. list-table::
   :header-rows: 1

   * - check
     - how the model checks it
   * - no flit lost or duplicated
     - a partial is combined only once and only after it was sent, a slot closes with no stored partial, every partner combined, every send sent and no send pending, and no send or RESULT leaves twice
   * - each send carries its own stage
     - the payload of the send of stage k is exactly the run r - 2^k + 1 .. r, clipped at rank 0, and both operands of every combine are those of its stage
   * - RESULT
     - exactly ranks 0..r of the slot's scan
   * - M never waits on egress
     - the FIFO head waits only for a wake-up or a pending send
   * - arrival store port
     - one access per cycle
   * - job entries
     - every reserved entry belongs to exactly one op in flight
   * - no deadlock with a one-credit egress
     - the same three checks as the message model
   * - ingress FIFO
     - no flit arrives at a full FIFO, and credits plus FIFO entries always equal its depth

Other constants select the alternatives that the plan rejects. PENDING_BLOCKS_MATCH and PENDING_BLOCKS_WAKE are the two halves of the pending-send rule. WRITEBACK_MATCH lets M see its slot's write-back in the same cycle and combine an arrival then, and WRITEBACK_BYPASS gives that combine the written word by the bypass from W to O. WAKE_FLAG replaces the wake-up condition on the presence bit by a flag that W sets when it finds the new stage's presence bit set.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - constants changed
     - expected
     - states
     - rules fired
     - time (s)
     - result
   * - pse_messages
     - none
     - pass
     - 2,661
     - 7,899
     - < 1
     - pass
   * - pse_messages_reopen_own_rank
     - REOPEN_AFTER = OWN_RANK_DONE
     - pass
     - 6,470
     - 23,924
     - 1
     - pass
   * - pse_messages_no_rules
     - OPEN_RULE = false, REOPEN_AFTER = ANY_TIME
     - error
     -
     -
     - < 1
     - slot opened while it holds a scan
   * - pse_messages_no_open_rule
     - OPEN_RULE = false
     - error
     -
     -
     - < 1
     - unexpected PARTIAL for a closed slot
   * - pse_messages_no_reopen_rule
     - REOPEN_AFTER = ANY_TIME
     - error
     -
     -
     - < 1
     - slot opened while it holds a scan
   * - pse_pipeline
     - none
     - pass
     - 159,398
     - 422,744
     - 61
     - pass
   * - pse_pipeline_two_entries
     - JOB_ENTRIES = 2
     - pass
     - 123,843
     - 320,034
     - 36
     - pass
   * - pse_pipeline_no_block
     - both PENDING_BLOCKS = false
     - error
     -
     -
     - 2
     - slot closes with a send missing
   * - pse_pipeline_wake_unblocked
     - PENDING_BLOCKS_WAKE = false
     - error
     -
     -
     - 2
     - slot closes with a send missing
   * - pse_pipeline_match_unblocked
     - PENDING_BLOCKS_MATCH = false
     - pass
     - 159,398
     - 422,744
     - 62
     - pass
   * - pse_pipeline_writeback_match
     - WRITEBACK_MATCH = true, JOB_ENTRIES = 2
     - pass
     - 135,279
     - 345,780
     - 32
     - pass
   * - pse_pipeline_no_bypass
     - as above, WRITEBACK_BYPASS = false
     - error
     -
     -
     - 1
     - combine read a stale running partial (unwritten word)
   * - pse_pipeline_wake_flag
     - WAKE_FLAG = true
     - error
     -
     -
     - 2
     - quiescent state with a slot short of its RESULT

The search of a pipeline run takes about 2 s, and the rest of its time goes to proving the liveness property. With 4 threads the first counterexample of a failing run can differ from one run to the next, so ``run.sh`` accepts any error of the expected kind.

Counterexamples
---------------

Without the open rule, rank 0 of a two-rank scan sends its stage-0 PARTIAL before rank 1's engine has opened the slot (``pse_messages_no_open_rule.log``):

.. code-block:: text

   Startstate "group sizes", n0: 2, n1: 2 fired.
   Rule "software opens the slot", q: 0, r: 0 fired.
   Rule "endpoint sends CONTRIB", q: 0, r: 0 fired.
   Rule "CONTRIB arrives", r: 0 fired.
   Rule "PARTIAL arrives", source: 0, destination: 1 fired.
       unexpected PARTIAL for a closed slot

When a rank may reopen at any time, software opens slot 0 for sequence 1 while it still holds sequence 0. With the open rule kept for sequence 0 only (a one-off edit of the model, not part of ``run.sh``) the checker also finds the reuse case. Rank 0 finishes sequence 0, reopens and sends its sequence-1 PARTIAL, and rank 1, which still waits for its sequence-0 CONTRIB, receives a flit with another scan's tag.

The pending-send hazard appears in two forms. In the first counterexample of ``pse_pipeline_no_block`` and ``pse_pipeline_wake_unblocked``, slot 0 holds rank 1 of a two-rank scan and slot 1 holds rank 1 of a three-rank scan. Slot 0's CONTRIB takes the only job entry, and slot 1's CONTRIB finds none and marks its stage-0 send to rank 2 pending. The PARTIAL from rank 0 is stored, since slot 1 is in flight. When the entry frees, the wake-up and the send are both ready, and the wake-up goes first. Its combine moves slot 1 to its tail, and the RESULT leaves and closes the slot with the stage-0 send never sent, so rank 2 would wait for ever.

The second form is the case that the plan describes. We took it from a single-thread run of the ``pse_pipeline_wake_unblocked`` model that lists every error (``--max-errors 100000``). Slot 0 holds rank 1 of a two-rank scan and slot 1 holds rank 2 of a four-rank scan (the stage pattern of rank 5 of eight at stage 0).

.. list-table::
   :header-rows: 1

   * - cycle
     - M
     - W and egress
   * - 2
     - slot 0 CONTRIB takes the only job entry
     -
   * - 3
     - slot 1 CONTRIB (x2) finds no entry, and its stage-0 send is pending
     -
   * - 6
     -
     - slot 0 x1 written, its job holds no flit
   * - 7
     - PARTIAL x1 for slot 1 stored, because slot 1 is in flight
     - slot 1 x2 written, slot 0 job freed
   * - 8
     - wake-up of slot 1 goes ahead of its send and takes the entry
     -
   * - 12
     -
     - slot 1 written with x1 + x2, stage 1
   * - 14
     - pending send of slot 1 reads x1 + x2
     -
   * - 19
     -
     - stage-0 PARTIAL to rank 3 leaves with x1 + x2 where x2 is due

Without the bypass, a design that combines in the write-back cycle fails on the first write. Slot 1 holds rank 1 of a three-rank scan. Its CONTRIB is at W when the PARTIAL from rank 0 reaches M, M combines it with the second job entry, and the running store is read on the edge that writes x1, which returns the unwritten word.

With a wake flag, the same PARTIAL reaches M in the cycle of the CONTRIB's write-back and is stored because the slot is in flight. W checks presence before the store lands, so no flag is set, and the slot waits for ever with its partner stored.

Decisions
---------

- Both ordering rules of the interface note hold in the model, and no other software rule is needed. With the open rule kept and every slot reopened only after its own rank's done, the model passes without the reopen rule (``pse_messages_reopen_own_rank``), so in that form of software the open rule already implies it. The interface note keeps both rules as stated.
- A PARTIAL for a closed slot reaches a slot only when software breaks a rule. The engine drops and counts it and keeps its header, and the drop must leave every table of the slot untouched. The scan it belonged to then never completes, which software sees as a missing done.
- While a slot has a pending send, no wake-up may issue for it. Without this half of the rule the send is either lost or carries a later stage's partial. Storing its arrivals (the other half) adds nothing in the plan's design, because a ready send always goes ahead of the FIFO head at M and then holds the slot in flight (``pse_pipeline_match_unblocked`` has the same states as ``pse_pipeline``). The plan keeps both halves.
- An arrival that meets its slot's write-back is stored and woken in the next cycle, so the running store is never read on the edge that writes it and no bypass is needed. A design that combined in that cycle would need the bypass from W to O, for the first write of x(r) as well as for later stages.
- The wake-up condition is taken from the presence bit of the slot's current stage in every cycle, not from a flag set at W, which misses a store in the write-back cycle.
- A job entry keeps its own copy of the payload. With two entries, a send that read the running store when it leaves can carry the next stage's partial (seen on a copy of the model changed that way).
- Every operation that enters the pipe reserves a job entry, including a combine whose next stage sends nothing. Such a job leaves the queue without a flit and without a fabric credit.
- A pending send waits until the slot is no longer in flight, so it reads x(r) after the CONTRIB's write-back.
- With one job entry at most one wake-up or send holds the FIFO head in a row, because each takes the entry. A 2-entry FIFO then never overflows even with more credits than entries, and a 1-entry FIFO does.

What the models leave out
-------------------------

- The message model has two sequences on one slot, N <= 4, one tag per sequence and no timing. RESULT delivery and the done report happen with the close.
- Partials are runs of ranks, not data, so the operations themselves and FP32 rounding are not modeled. Only the operand order is checked.
- The pipeline model has one slice with two slots and N <= 4. A stage with both a send and a partner after stage 0 (rank 5 of eight at stage 1) needs N > 4 and is not covered. A run with N <= 8 and three stages had passed 10 million states without a verdict when the five-minute limit stopped it, so we cut the model to N <= 4.
- C1 to C3 are one stage (M to W is four cycles, not six) and E is folded into the egress. The FIFO has 2 entries, not 5, and is not passed through when empty. The job queue has 1 or 2 entries, not 8, and the egress has one fabric credit, not the 7 or more that one flit per cycle needs.
- The RTL picks a wake-up or send one cycle ahead from registered state. The model picks in the cycle of issue from every ready order, which covers the choice but not the extra cycle.
- Slots are open from the start and each serves one scan, so slot opening during traffic and slot reuse are left to the message model. The environment sends only flits that the protocol allows, so drops, error counters and the error register are not exercised. Two-cycle combines (COMBINE_LANES = 2) are not modeled.

Checks seen failing
-------------------

Besides the failing runs above, every assertion, invariant, liveness property and deadlock check of both models was seen to fail once on a copy of its model with one fault put in. These runs were made by hand and are not part of ``run.sh``.

.. list-table::
   :header-rows: 1

   * - check
     - fault put in
   * - job entry reserved with the queue full
     - a pending send issues without a free entry
   * - every reserved job entry belongs to one op in flight
     - a CONTRIB marks its op as holding an entry without reserving one
   * - job formed without a reserved entry
     - as above, with that invariant removed
   * - slot closes with a stored partial
     - a wake-up leaves its presence bit set
   * - slot closes with a partner never combined
     - the egress runs a job past a stage with partner to the RESULT
   * - slot closes with a send pending
     - no wake-up blocking, with the send-missing check removed
   * - RESULT does not hold ranks 0..r
     - a combine drops the partner run
   * - second RESULT, second send
     - the egress does not free the job after the flit
   * - send carries the partial of another stage
     - a combine's job takes the old running partial as payload
   * - partial combined before it was sent
     - a wake-up issues without a presence bit
   * - partial combined twice
     - W does not advance the stage and a wake-up leaves presence set
   * - M picked an op that is not ready
     - the guard drops the readiness test
   * - partner partial is not the one of its stage
     - the environment sends the wrong run
   * - combine read a stale running partial (with a written word)
     - pse_pipeline_no_bypass with every error listed
   * - unexpected CONTRIB, unexpected PARTIAL
     - the environment sends a flit twice
   * - M held an arrival without issuing a wake-up or send
     - M holds the FIFO head while no job entry is free
   * - arrival store port used twice in one cycle
     - a wake-up counts two accesses
   * - ingress FIFO overflow
     - a 1-entry FIFO with 2 credits
   * - ingress credits match the free FIFO entries
     - a credit is not returned
   * - every slot sends its RESULT (liveness)
     - a job without flits is never freed
   * - deadlock (pipeline)
     - WAKE_FLAG with the quiescent invariant removed
   * - unexpected PARTIAL for a stage without partner
     - every send is labelled stage 0
   * - unexpected second PARTIAL, PARTIAL with another scan's tag, link holds more flits than the model sized
     - every send is pushed twice
   * - unexpected CONTRIB for a closed slot, with another scan's tag, second CONTRIB
     - CONTRIBs sent before the open, with the wrong tag, or twice
   * - partial of another scan combined, a slot holds only its own scan's partials
     - no tag check, flits of one pair reordered, no open rule and a rank reopened after its own done
   * - partner partial is not the run just below
     - every send carries a run from rank 0
   * - RESULT does not hold ranks 0..r (messages)
     - a combine keeps only the top rank of the partner run
   * - slot closes with a stored partial (messages)
     - a combine leaves the partner's presence bit set
   * - quiescent state with a rank that has no RESULT, deadlock (messages)
     - a stored partial is never combined
   * - every rank gets its RESULT (liveness)
     - as above, with the finishing rule always enabled and the invariant removed

Testbench cases
---------------

- ``errors``: N = 2 over two engines, rank 0's CONTRIB sent before rank 1's engine opens the slot. Rank 1's engine drops the stage-0 PARTIAL as a closed-slot flit, counts it and keeps its header, and the scan never reports done.
- ``errors``: N = 2, rank 0 done with sequence n, reopened for n + 32 and its CONTRIB sent while rank 1 still waits for its sequence-n CONTRIB. Rank 1 drops the n + 32 PARTIAL for its tag, scan n completes when rank 1's CONTRIB arrives, and scan n + 32 hangs.
- ``errors``: SLOT_OPEN of a slot that still holds a scan. The open is ignored, STATUS.open_error is set and the held scan completes.
- ``pending``: rank 2 of N = 4 (or rank 5 of N = 8) with the job queue full and fabric credits withheld. The CONTRIB arrives, the stage-0 PARTIAL from rank 1 arrives while the CONTRIB is in the pipe, then credits return. The stage-0 PARTIAL to rank 3 must carry x2 alone and leave before the combine's job.
- ``pending``: as above with the stage-0 PARTIAL stored before the CONTRIB arrives.
- ``pending``: rank 1 of N = 3 with the job queue full, CONTRIB pending and the PARTIAL from rank 0 stored. The stage-0 PARTIAL to rank 2 must leave before the RESULT.
- ``scans``: the stage-0 PARTIAL reaches M in the cycle of its slot's CONTRIB write-back, with job entries free (rank 1 of N = 3). It must be stored and woken, and the combine must use x(r).
- ``scans``: the stage-1 PARTIAL reaches M in the cycle of the stage-0 write-back of its slot (rank 3 of N = 4). The scan must complete with the RESULT holding x0 to x3 once each.
- ``credits``: one slot's send waits for a fabric credit while the same slot's next combine writes the running store (two or more job entries). The send must carry the partial of its own stage.
