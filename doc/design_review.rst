Design review of tcs
====================

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. Each finding below comes with the
case that fails, and the plan was fixed before the RTL started. Rows DR-1 to
DR-10 come from the first review of the plan, and rows R2-1 to R2-4 from a
second review of the fixed plan. The Result column is filled in from the runs
in ``runs/`` once they exist.

Testbench runs are named by their plusarg (``+test=NAME``). Sign-off items are
named as the sign-off command reports them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-1
     - The return group (two rows of 84 um macros) with the descriptor SRAMs
       above it, and the gather group with the fetch-word SRAMs, stacked to
       303.6 um in a 268 um core.
     - serious
     - The gather group goes to the north-west corner and the return group to
       the south-east, side by side over only 36 um of height, where the
       strips and both groups take 207 of the 221 um. The pins follow the
       groups.
     - The floorplan script and the placed-design check (macros inside the
       core, no overlap, pin sides), and the first placement's picture
     - not run yet
   * - DR-2
     - An outline sized from the synthesized area (47.3% before taps, spares,
       hold buffers and repair) comes to 49 to 55% after routing, and it
       cannot grow after RTL freeze.
     - serious
     - The outline is sized from the expected routed cell area of about
       9,700 um2, giving 221 x 276 um, and the first placement confirms it
       before the freeze.
     - The placed-design check on utilization, and ``signoff run`` placement
       (utilization of the routed design)
     - not run yet
   * - DR-3
     - In B0 with two credits, slot A sends the coordinate beat of a gradient
       pair, round-robin moves on, a plain beat of another slot takes the last
       credit and A's gradient beat waits. The pair is split, which B0a
       forbids, and a lock across the 32-slot arbiter does not fit in 30
       gates.
     - serious
     - A0 issues both beats of a pair under one grant, a pair is ready only
       when both rows are gathered, and the smallest credit count is 2. B0a
       then changes only the threshold.
     - ``+test=pairs`` in A0 (no beat of another slot between the beats) and
       in B0 (no wait between the beats)
     - not run yet
   * - DR-4
     - A one-word clause issues beat 0, then ``rf_rd_req_ready`` stays low
       for 400 cycles. Beat 0 is written back, the outstanding count falls to
       zero and the wake leaves with seven beats not yet issued.
     - serious
     - The clause count is loaded at intake with all of the clause's beats
       (8 per plain word, 16 per gradient word), counted down at write-back,
       and the wake fires at zero.
     - ``+test=stalls``
     - not run yet
   * - DR-5
     - A plain fetch fills the descriptor SRAMs at one fetch per 16 cycles.
       With issue on even cycles and returns on odd ones, write-back never
       finds the descriptor and return SRAMs free together, and the rate
       falls to one fetch per 24 to 32 cycles.
     - serious
     - Write-back has priority on the descriptor SRAMs. Issue's descriptors
       wait in a queue that writes in the cycles write-back leaves, and a
       write-back of a still-queued descriptor takes it from the queue.
     - ``+test=workload`` (``fetch_cycles`` at most 16, returns of both
       parities), ``+test=gradient``, and the pipeline model
     - not run yet
   * - DR-6
     - With ``rf_wr_ready`` registered at its pin, the block learns one cycle
       late whether beat A was taken. Keeping A writes it twice, loading B
       loses A, and the only safe scheme halves the port's rate.
     - serious
     - Both ready inputs drive the load enable of their output register
       directly, within the 765 ps left inside the block. ``seq_in_ready`` is
       registered, with a two-entry skid buffer.
     - ``+test=backpressure`` and ``+test=latency``
     - not run yet
   * - DR-7
     - At the fast corner a port register clocked at the mean arrival, with
       a minimum input delay of 0 and about 2 ps of pin wire, has about
       -11 ps of hold slack. About 2,250 input registers fail, and nothing
       was allowed between pin and register.
     - serious
     - Hold delay cells, and the reset gate of a valid bit, may stand between
       pin and register. No functional logic may.
     - ``signoff run`` slack (hold in every mode at every corner)
     - not run yet
   * - DR-8
     - Sixteen beats are outstanding when ``srst_n`` pulses. The counter
       reloads and the free list restarts while the texture unit still holds
       the old requests. Their credits later inflate the count, and their
       returns land on reused tags.
     - serious
     - ``srst_n`` is the shader core's ``sclk`` reset, shared with the
       sequencer, the register file and the texture unit. A credit beyond the
       configured count is not added and sets STATUS[0].
     - ``+test=reset_sclk`` and ``+test=config`` (one credit too many)
     - not run yet
   * - DR-9
     - On a 27 um spare grid, B0a's spare gates can be 19 to 27 um away. The
       extra wire and two gates cost 110 to 125 ps at SS against the 80 ps
       then kept in the issue loop.
     - serious
     - A spare cluster of every type sits within 5 um of the credit and
       free-count logic, and the issue loop keeps 130 ps of setup slack at SS
       until B0a is routed.
     - The spare-cell spacing script (distance from the issue-loop registers
       to each type), and B0's ``signoff run`` slack
     - not run yet
   * - DR-10
     - A row site in the channel between the gather columns, at mid-height of
       a macro, is more than 23 um from any grid point that is not on a
       macro. Sites in the return group's channels are about 23 um away.
     - minor
     - Clusters are placed by query on free row sites, on the grid outside
       the macro groups and every 27 um along each macro channel.
     - The spare-cell spacing script in the placed-design check
     - not run yet
   * - R2-1
     - In B0, a register-file answer that takes the gather SRAMs, or a full
       descriptor queue, in the cycle after the first beat of a pair would
       hold the second beat, so the pair splits even with two credits and
       two return slots.
     - serious
     - In A0 a pair is picked only when the gather SRAMs are free in this
       cycle and the next and two descriptor-queue entries are free. Credits
       and return slots are then the only stalls, and B0a covers both.
     - ``+test=pairs`` (answers and a nearly full queue around each pick), in
       A0 and in B0
     - not run yet
   * - R2-2
     - In B0 a gradient pair waits for two credits. If round-robin moves on,
       plain beats of other slots take each credit as it returns, and the
       pair can wait for ever.
     - serious
     - A picked slot keeps the pick until its beat is sent, and the
       round-robin pointer moves only then. Credits and return slots build up
       to two while the pair waits.
     - ``+test=pairs`` in B0 with plain slots contending at two credits
     - not run yet
   * - R2-3
     - Word 0 of a clause writes r10 and word 1 takes its coordinates from
       r10. Word 1's gather can run before or after word 0's write-back, so
       the result depends on timing.
     - serious
     - No hardware fix, since ordering the words would give up the overlap
       that the throughput needs. Accesses by different words of a clause
       are unordered, and no word may read or write a register component
       that another word of the clause writes. A dependent fetch goes in a
       later clause.
     - The testbench's clause generator keeps the rule in every run, and the
       reference model checks every write in ``+test=ooo``
     - not run yet
   * - R2-4
     - Software writes CREDITS while beats are outstanding. The counter is
       reloaded and then disagrees with the texture unit's free entries, so
       credits overflow or the link hangs.
     - serious
     - CREDITS resets to 32. A write takes effect, and loads the counter in
       the same cycle, only while issue is disabled and every credit has
       returned, and only with a value from 2 to 64. Any other write is
       ignored.
     - ``+test=config``
     - not run yet
