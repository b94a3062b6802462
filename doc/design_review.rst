Design review of tcs
====================

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. Each finding below comes with the
case that fails, and the plan was fixed before the RTL started. Rows DR-1 to
DR-10 come from the first review of the plan, and rows R2-1 to R2-4 from a
second review of the fixed plan. Rows C-1 to C-6 record the changes to the
architecture that were made while the RTL and the layout were built, each
with the case that drove it. Rows R3-1 to R3-7 come from a third review, which
read the landed records of A0 (the throughput record, the testbench, the
sign-off records and the run notes) rather than the plan. The fix of R3-2
changed the issue rule and the descriptor path, so it went through a review of
its own from the specification and the plan alone, which gave rows R3-2a to
R3-2d. Row C-7 records the change of B0a's build after its first trial. Rows
R5-1 to R5-7 come from the review of release 1.0, which read its release
record, views and pictures. Release 1.1 reworked the clocking, so its clock
plan went through a review of its own from the specification and the clock
plan alone, which gave rows CK-1 to CK-12. Release 1.2 gates the SRAM
clocks, so its changed clock and SRAM plan went through a review of its own,
again from the specification and that plan alone, which gave rows SC-1 to
SC-11. Row R7-1 comes from the review of release 1.2, which read its files.
Rows R7-2 and R7-3 record two verification items that release 1.2 left
open, the mutant survivors and the pipeline model at three entries and four
tags. Rows R8-1 to R8-5 record the findings that the 900 MHz speed grade of
release 1.4 had to answer, on the layout and records of release 1.3, and
row DR-9 gives the reserve for B0a as release 1.4 derives it. Rows R9-1 to
R9-4 come from the review of release 1.4, which read its RTL, layout,
records and documents.
Plan of tcs describes the block with these changes in.

Testbench runs are named by their plusarg (``+test=NAME``). Sign-off items are
named as the sign-off command reports them. The Result column gives what has
been run, with the commit of the run.
Every testbench run named below passes again in the release run of release
1.3 at commit c1e471b, on the RTL of both revisions and, in gate simulation,
on the final netlists of A0 and B0 (verification record of release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 26 18 17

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
       the south-east, side by side over only 34 um of height, where the
       strips, the groups and the gap between them take the 220.75 um. The
       pins follow the groups.
     - The floorplan script and the placed-design check (macros inside the
       core, no overlap, orientation, pin sides), and the first placement's
       picture
     - passes at commit 0e72e82, and on the placed and routed designs of
       the frozen outline (commit 4daffd8)
   * - DR-2
     - An outline sized from the synthesized area (47.3% before taps, spares,
       hold buffers and repair) comes to 49 to 55% after routing, and it
       cannot grow after RTL freeze.
     - serious
     - The outline is sized from the placed cell area of 8,584.6 um2 and 12%
       growth to routing, giving a core of 220.752 x 275.94 um for 48%.
     - The placed-design check on utilization, and ``signoff run`` placement
       (utilization of the routed design)
     - 46.3% placed at commit 0e72e82; 47.8% routed in the first full
       ``signoff run`` (layout of commit 6cb5523). At RTL freeze the outline
       was sized again from the routed cell area (commit 4daffd8): 46.4%
       placed and 48.2% routed in the third full ``signoff run``, placement
       passes. 48.36% routed in the release run (commit 470d902)
   * - DR-3
     - In B0 with two credits, slot A sends the coordinate beat of a gradient
       pair, round-robin moves on, a plain beat of another slot takes the last
       credit and A's gradient beat waits. The pair is split, which B0a
       forbids, and a lock across the 32-slot arbiter does not fit in 30
       gates.
     - serious
     - A0 keeps the pick on a pair through both beats, a pair is ready only
       when both rows are gathered, and the smallest credit count is 2. B0a
       then changes only the threshold.
     - ``+test=pairs`` in A0 (no beat of another slot between the beats) and
       in B0 (no wait between the beats)
     - A0 passes at commit 3e03b3b. B0 passes in the B0 testbench (commit
       de295e4) and in the release run (commit 470d902)
   * - DR-4
     - A one-word clause issues beat 0, then ``rf_rd_req_ready`` stays low
       for 400 cycles. Beat 0 is written back, the outstanding count falls to
       zero and the wake leaves with seven beats not yet issued.
     - serious
     - The clause count is loaded at intake with all of the clause's beats
       (8 per plain word, 16 per gradient word), counted down at write-back,
       and the wake fires at zero.
     - ``+test=stalls``
     - passes at commit 3e03b3b
   * - DR-5
     - A plain fetch fills the descriptor SRAMs at one fetch per 16 cycles.
       With issue on even cycles and returns on odd ones, write-back never
       finds the descriptor and return SRAMs free together, and the rate
       falls to one fetch per 24 to 32 cycles.
     - serious
     - Write-back has priority on the descriptor SRAMs. Issue's descriptors
       wait in a 16-entry queue that writes in the cycles write-back leaves,
       and a write-back of a still-queued descriptor takes it from the queue.
     - ``+test=workload`` (``fetch_cycles`` at most 16, returns of both
       parities), ``+test=gradient``, and the pipeline model
     - ``fetch_cycles`` 16.01 and ``gradient_fetch_cycles`` 32.28 at commit
       3e03b3b and in every full ``signoff run`` up to the third (commit
       4daffd8), both missed. A trace at 4daffd8 shows the gather
       SRAMs busy in every cycle of the windows, so write-back's priority
       costs no gather cycle. The pipeline model passes (``make model``,
       commit 5ee5598). Met at 16.00 and 32.00 since the gather-work
       measurement and the shared queue entry (R3-1, R3-2), and in the
       release run (commit 470d902)
   * - DR-6
     - With ``rf_wr_ready`` registered at its pin, the block learns one cycle
       late whether beat A was taken. Keeping A writes it twice, loading B
       loses A, and the only safe scheme halves the port's rate.
     - serious
     - Both ready inputs drive the load enable of their output register
       directly, within the 765 ps left inside the block. ``seq_in_ready`` is
       registered, with a two-entry skid buffer.
     - ``+test=backpressure`` and ``+test=latency``
     - both pass at commit 3e03b3b, wake latency 5
   * - DR-7
     - At the fast corner a port register clocked at the mean arrival, with
       a minimum input delay of 0 and about 2 ps of pin wire, has about
       -11 ps of hold slack. About 2,250 input registers fail, and nothing
       was allowed between pin and register.
     - serious
     - Hold delay cells, and the reset gate of a valid bit, may stand between
       pin and register. No functional logic may.
     - ``signoff run`` slack (hold in every mode at every corner)
     - passes in the first full ``signoff run`` (layout of commit 6cb5523):
       worst hold +1.6 ps at FF, 7,214 hold cells. The third run (commit
       4daffd8) reads +7.3 ps at FF with 8,325 delay cells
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
     - both pass at commit 3e03b3b
   * - DR-9
     - On a 27 um spare grid, B0a's spare gates can be 19 to 27 um away. The
       extra wire and two gates cost 110 to 125 ps at SS against the 80 ps
       then kept in the issue loop.
     - serious
     - A spare cluster of every type sits beside the credit counter and the
       free-return-slot count. Up to release 1.3 the issue loop kept 130 ps
       of setup slack at SS for B0a, an estimate made before any B0. From
       release 1.4 A0 keeps 100 ps at SS on the paths that B0a rewires (into
       the pair check's two flags and from them into the check): the 75.9 ps
       that the present B0a costs there and 24 ps for the spread between
       builds, derived from the tree's skew (Plan of tcs, section B0a)
     - The spare-cell spacing script (distance from the issue-loop registers
       to each type), ``setup_slack_b0a_paths_ss`` in the flow's routed
       figures with ``make b0a_reserve`` in ``make final``, and B0's
       ``signoff run`` slack
     - spares 0.6 to 1.9 um from the counters at commit 0e72e82, 0.9 to
       1.6 um on the frozen outline (commit 4daffd8). B0a's cost on its own
       paths: 93.1 ps in release 1.3, 222.2 ps on the first 900 MHz build
       (commit cbf6461), 75.9 ps with the BUFx4f drivers. A0 keeps
       121.6 ps there in the final layout of release 1.4, and
       ``make b0a_reserve_test`` fails on missing and short figures, as it
       must. The spread part is derived from the tree's skew, not seen: only
       one build with the present B0a exists (builds at 4 and 8 threads are
       equal)
   * - DR-10
     - A row site in the channel between the gather columns, at mid-height of
       a macro, is more than 23 um from any grid point that is not on a
       macro. Sites in the return group's channels are about 23 um away.
     - minor
     - Clusters are placed by query on free row sites, on the grid outside
       the macro groups and every 27 um along each macro channel.
     - The spare-cell spacing script in the placed-design check, and again
       on the routed design
     - worst distance 17.6 to 17.8 um on the placement of commit 0e72e82,
       and 17.5 to 17.8 um on the routed designs of commits 6cb5523 and
       4daffd8 (spare check of the routed design)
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
     - fixed, ``+test=pairs`` passes in A0 at commit 3e03b3b, and in B0
       from commit de295e4 (B0 testbench) and in the release run
   * - R2-2
     - In B0 a gradient pair waits for two credits. If round-robin moves on,
       plain beats of other slots take each credit as it returns, and the
       pair can wait for ever.
     - serious
     - A picked slot keeps the pick until its beat is sent, and the
       round-robin pointer moves only then. Credits and return slots build up
       to two while the pair waits.
     - ``+test=pairs`` in B0 with plain slots contending at two credits
     - fixed in A0, where ``+test=pairs`` passes at commit 3e03b3b. In B0
       the pairs wait exactly 4 cycles after the second credit and pass
       from commit de295e4 (B0 testbench) and in the release run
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
     - already handled, ``+test=ooo`` passes at commit 3e03b3b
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
     - fixed, ``+test=config`` passes at commit 3e03b3b
   * - C-1
     - At commit af5c124 synthesis gave 67,435 cells and 23,304 registers at
       32 slots, about 10,600 um2 of cells against the 7,500 um2 that the
       outline was sized for. The returned queue and the free list alone were
       4,096 flops.
     - serious
     - The descriptor keeps the thread and component masks instead of the
       write mask, and the wavefront comes from the slot table, so its 30 bits
       fit descriptor macro 0. Tags are freed in arrival order, so the two
       lists become one ring of 256 tags, kept four a row in descriptor
       macro 1 with a row stage and row buffers in flops. This departs from
       the architecture's memory plan, which split a 68-bit descriptor over
       both macros.
     - ``+test=ooo``, ``+test=full`` (every tag out, no reuse),
       ``+test=pairs``, and the cell count runs
     - all pass at commit 3e03b3b. 40,343 cells at commit d2cb52d
   * - C-2
     - With write-back's room counted only from the places held at the start
       of the cycle, the write buffer needed two places behind the
       write-port register to keep up with the return group, 1,079 flops
       more.
     - minor
     - A head that leaves at this edge counts as room, so ``rf_wr_ready``
       also enters write-back's pick, besides driving the port register's
       load enable directly (DR-6). Issue sees freed queue entries a cycle
       late, so ``rf_wr_ready`` stays out of the issue loop.
     - ``+test=backpressure``, ``+test=latency``, and placed timing from
       ``rf_wr_ready``
     - both pass at commit 3e03b3b. 173 ps setup slack at SS on the
       placement of commit 0e72e82. In the release run (commit 470d902)
       the path from ``rf_wr_ready`` to the write-back queue count is the
       block's worst, +76.6 ps at SS
   * - C-3
     - With one staging stage, every register-file answer writes its row in
       the cycle after it arrives. Answers in back-to-back cycles then hold
       the gather SRAMs for the whole burst, issue reads no row meanwhile, and
       a pair that needs two free cycles waits until the burst ends.
     - serious
     - Answers wait in the pin register and two places, and a write gives way
       to an issue read unless both places are full and another answer is in
       the pin register. Issue takes its gather checks from registers, and a
       slot is ready a cycle after its row is written. Each answer finds its
       row in the free-row list, which replaces a 704-flop order queue.
     - ``+test=pairs`` (answers back to back), ``+test=full`` (gather buffer
       full), ``+test=workload`` and ``+test=gradient``
     - pairs and full pass at commit 3e03b3b. Rates 16.01 and 32.28 there,
       missed. 16.00 and 32.00 since commit db822f6 (R3-2) and in the
       release run (commit 470d902)
   * - C-4
     - At commit af5c124 the block had about 22,000 ``sclk`` flops, more than
       the 29 x 512 = 14,848 that the planned 29 ``sclk`` chains hold.
     - serious
     - 64 chains, 0 to 59 on ``sclk`` and 60 to 63 on ``fclk``, in the
       interface and the constraints. The flow takes the chain count from the
       netlist's scan ports.
     - The placed-design check (chains, lengths, faults) and the scan shift
       simulation
     - 64 chains of 209 to 273 flops, no faults, at commit 0e72e82. The
       scan shift simulation passes on the final netlist of commit 4daffd8
       (every chain, each clock alone, 22,614 bits compared) and fails on a
       copy with one flop bypassed
   * - C-5
     - At 48 slots, the count nearest the estimated 50,000 cells, placement
       at commit d2cb52d misses setup by 89.9 ps and leaves the issue loop
       87.3 ps against 130. At 24 slots no more than 48 of the 64 gather rows
       can be in use, so the gather buffer never fills.
     - minor
     - ``WAVE_SLOTS`` stays at 32, inside the accepted 24 to 48.
     - The cell count runs and the two placements, and ``+test=full``
     - 32 slots place with +98.3 ps and a 145.0 ps issue loop at commit
       d2cb52d. The 50,000-cell estimate is not reached (open)
   * - C-6
     - The planned grid has straps on M5, M6, M8 and M9. M6 and M8 both run
       east to west, so the upper straps have no crossing with the M6 straps
       to put a via on.
     - serious
     - A 0.544 um VDD and VSS pair on M7 every 21.6 um joins M6 and M8. It
       takes about 8% of the M7 tracks, and north and south pins keep clear
       of it.
     - The power stage's connectivity and pin checks, the flow's check on
       unconnected supplies, and routing
     - passes through placement at commit 0e72e82. The first full
       ``signoff run`` (layout of commit 6cb5523) passes grid and routing
       and reads 2.15% of static drop, over the 2% limit at the east edge.
       The M8 and M9 straps then went to a 10.8 um pitch (commit b8b153b):
       1.65% in the second run, and 1.63% (VDD) and 1.71% (VSS) in the
       third, on the frozen outline (commit 4daffd8). 1.46% (VDD) and 1.49%
       (VSS) in the release run (commit 470d902)
   * - R3-1
     - The sustained runs took the worst of three 1,500-cycle windows and
       counted request beats from the first to the last. At the gather
       SRAMs' bound the backlog of gathered rows at a window's edges moves
       the figure by about 0.05 cycles per fetch. Plain stream, seed 1,
       random latencies: 748 reads, 748 writes, no idle cycle, figure 16.01.
     - serious
     - The runs count the gather group's work seen at the ports: figure =
       bound x cycles / (writes + reads), exact at the window edges except
       for the two answer places, over windows of 440 x bound cycles, so the
       error stays under half the printed 0.01 (Plan of tcs, Verification,
       Sustained runs). Idle gather cycles are printed beside each figure.
     - ``+test=workload`` and ``+test=gradient``; ``make throughput_test``
       (an RTL copy that wastes one gather cycle in 500)
     - old and new figures side by side at the RTL of b7887f1 (throughput
       record): plain 15.95 to 16.03 before, 16.00 in every window after.
       ``throughput_test`` reads 16.03 on the bad copy and fails the bound,
       as it must (commit 16ea18e)
   * - R3-2
     - Gradient stream, seed 1, latency 14: 9 idle gather cycles (32.15 on
       the old count). Over seeds 1 to 6, 63 idle cycles, each a pair waiting
       for two free descriptor-queue places with no register-file answer
       waiting. The second beat's fetch-word read blocked the word loads, the
       answers stopped, and issue ran pairs at a beat a cycle into a queue
       that drained every other cycle.
     - serious
     - The second beat of a pair reads no fetch word and takes the first
       beat's header from the request register with its own tag, and a
       pair's two descriptors share one queue entry. The pair still asks two
       free places, so R2-1 holds. About 150 um2 of cells (commits 4a12b15,
       9a864c8, db822f6).
     - ``+test=gradient`` and ``+test=workload`` by idle gather cycles, seeds
       1 to 6, three latency conditions; ``+test=pairs`` and ``+test=burst``
     - 0 idle cycles in all 36 windows at commit db822f6 (throughput
       record); the bench reads 16.00 and 32.00 and both goals pass at
       commit c9a3a96
   * - R3-2a
     - An entry place once held pair A (tags 10 and 11) and now holds pair
       B's first beat while B's second beat waits for a credit; tag 11 comes
       back for a plain beat and matches the stale second tag. Or the first
       tag of a pair is answered and freed and the waiting second beat takes
       the same tag, so the completion matches both.
     - serious
     - Write-back matches the first tag only while the first descriptor is
       live and the second only from the second push until that descriptor
       is written or taken, as the RTL of commit 9a864c8 does (plan text
       made exact)
     - ``+test=pairs`` cases ``stale_second_tag`` and ``pair_on_one_tag``;
       the pipeline model
     - both pass in A0 and B0 (commit 1a1469c). RTL copies with the second
       tag matched without its live bit, while the entry is in use, or by
       the waiting entry, and with the first tag matched without its live
       bit, each fail (shared-entry record). A completion taken from the
       queue that leaves its live bit set fails the pairs run in case
       ``completion_from_head`` (R5-7, commit 39fa557)
   * - R3-2b
     - While the second beat waits for a credit, a word load reads the
       fetch-word SRAMs. If the request register loaded on the "may leave"
       condition, the second header would take another word's fields.
     - minor
     - The header register loads only in the cycle after a sent beat (its
       clock gate opens on the sent stage's valid), as built
     - ``+test=pairs`` case ``second_header_under_loads``, and the bench's
       check of every header field
     - passes (commit 1a1469c); RTL copies that take the second header from
       the fetch-word SRAM output fail it
   * - R3-2c
     - If the second push opened the entry's own clock gate, the
       descriptor would be rewritten with an empty thread mask and the
       coordinate beat's data never written.
     - minor
     - The second tag has its own clock gate per entry, as built. The area
       was costed from synthesis: +143.9 um2 at commit 9a864c8
     - ``+test=burst`` (pairs taken from the queue) and ``+test=pairs``;
       the routed utilization
     - passes (commit 1a1469c); 48.25% routed on the frozen outline (layout
       of commit ab1711d)
   * - R3-2d
     - The plan did not say that the change moves A0 after RTL freeze, kept
       the old figures in Not yet done and the bench table, and did not
       bring the pipeline model up to the shared entry.
     - minor
     - The plan and the README say what changed after freeze and why, the
       figures come from the new runs, and the pipeline model takes the
       shared entry
     - A0 rebuilt and signed off again; ``make model``
     - A0 signed off from a clean checkout (SIGNOFF PASS, commit 470d902,
       release sign-off record); the pipeline model follows the shared entry
       at two entries and three tags (commit dbc18ac), and at three entries
       and four tags in a smaller environment within the model's time limit
       (R7-3, fresh clone at c1e471b)
   * - R3-3
     - The reference model took a beat of kind 01 outside a clause as a
       configuration read while the RTL ignored it, and no run sent one.
     - minor
     - Interface of tcs keeps the rule that such a beat is taken and
       ignored, and says it gives no response; the model follows it
     - ``+test=config`` sends three such beats between clauses in
       mid-traffic, each naming a register, with reads behind them
     - passes on the RTL (commit 28166c6); fails against the old model and
       against an RTL copy that takes the beat as a read
   * - R3-4
     - The flow's FF corner read two Liberty versions of the SIMPLE RVT
       cells (STA-1122 warnings), so hold repair at FF might time cells
       against the wrong view.
     - minor
     - Partly wrong: no stage loads two files. The kit's FF file of the
       SIMPLE RVT cells is a newer release whose XOR2, XNOR2 and HAxp5 carry
       an extra group that the SS and TT files lack, and a session with both
       corners drops it at FF. Those cells are kept out of synthesis and
       every layout stage, and the spare XOR2 is LVT, so each cell is timed
       from the view that sign-off reads (commits 0e22b8d, 9824cd3)
     - Global placement and the final stage stop on such a cell; FF hold
       with both corners and with FF alone
     - FF hold 5.219 ps both ways at commit b7887f1, so no delay cell had
       been placed against the wrong view (fast-corner record)
   * - R3-5
     - The routed layout carried 8,325 delay cells among 60,100 instances.
     - minor
     - A breakdown by endpoint class at FF (``make hold_cells``). The SRAM
       clock buffers hung too close to the register leaves, so the SRAMs
       were clocked only 0 to 16 ps ahead; fed one level higher they lead by
       8 to 37 ps. Input-port and pass-through cells stay: the port
       registers sit at the mean arrival as the budgets assume, and derates,
       uncertainty and hold time leave each input about 30 ps short
     - ``make hold_cells`` and its bad input; ``signoff run`` slack and
       clocks
     - SRAM-input cells 2,073 to 468, delay cells 8,371 to 7,218 (commit
       6a59c90, hold-cell record); 6,422 delay cells in the layout of commit
       ab1711d
   * - R3-6
     - The ID register's B0 revision was unspecified, and the revision came
       from a parameter that synthesis folds into the read logic.
     - minor
     - ID[15:8] reads 0xB0 in B0 (Interface of tcs, Revision B0). Each
       revision bit comes from a tie cell of its own (commit b7887f1), and B0
       drives bit 4 from a spare inverter whose input stays tied low
     - ``+test=config`` reads ID in both revisions; B0's equivalence check
       and XOR through M1
     - passes in both revisions (commit 470d902); B0's equivalence passes
       and its XOR through M1 is empty (release sign-off record)
   * - R3-7
     - The hand-off SDC sourced the sign-off command's helper from its
       installed path, so a chip team without the command could not read it.
     - serious
     - The views carry an SDC per mode and corner written from the routed
       netlist, with the port delays in the reference-pin form and nothing
       sourced; a check reads each one in a plain session and compares every
       endpoint's slack with the flow SDC's (commit 01374e3)
     - ``make views`` and ``make view_sdc_test``
     - all six A0 files give the flow SDC's slack at every endpoint, and the
       test fails on the flow SDC and on a copy with one input delay moved by
       1 ps (hand-off SDC record)
   * - C-7
     - B0a's first trial decoded two or more credits and return slots from
       the counter bits on spare gates 10 to 20 um apart, about 110 um from
       the pair check: the issue loop read -64 ps at SS in the flow and
       -41 ps at sign-off.
     - serious
     - B0 registers both flags from the counters' next values in two spare
       scan flops beside the counters. Each flop drives a spare INVx1 beside
       it, and an AND2 (an AO22 with one pair low) beside the pair check
       takes the place of the one-credit, one-slot input. A NOR2 of both
       flops' QN there was tried and kept 43.6 ps through the flags against
       72.2 ps (run record B0 on A0's routed database). A0 places four
       copies of each spare gate beside each counter and a cluster beside
       the pair check's driver (commits aac30d8, 967e3d3)
     - B0's ``signoff run`` slack, and the B0 testbench
     - B0 slack +76.6 ps setup and +1.3 ps hold, issue loop +168.3 ps at
       SS after B0a, B0 testbench passes (commit 470d902, release sign-off
       record)
   * - R5-1a
     - The ``sclk`` tree was left to the builder over the whole core: about
       180 ps of insertion at FF and 296 ps at SS, derated on both sides of
       every input's hold check, and 6,612 hold cells in the release 1.0
       layout (rebuilt at 470d902).
     - serious
     - A trunk of our own to sixteen regions was built and failed at the
       clock stage (174 ps of skew, 424 port registers outside the window);
       sizing up the 301 clock gates took 319 buffers out but moved the SRAMs'
       lead and drew more power. Both were reverted. The hold cells came from
       the repair: the SDC was read before the parasitics, so the port
       delays' reference register lay up to 14 ps early once extracted, and
       the repair padded ends that already met its margin. The SDC now follows
       the parasitics and only missing ends are padded (commit 5b1d263)
     - clock stage report at SS, TT and FF; ``make hold_cells``; the release
       1.1 closure record; release run 1.1
     - insertion unchanged (mean 177.1, 218.8 and 293.9 ps at FF, TT and SS),
       1,129 clock buffers, clock network 4.74 mW; 4,044 hold cells;
       sign-off hold +4.9 ps at FF, +10.3 ps at TT and +11.5 ps at SS (release run 1.1)
   * - R5-1b
     - The chains were stitched by location before the tree existed, so
       neighbours on different leaves met across the tree and 2,642 scan
       inputs took a hold cell.
     - serious
     - After the tree, the chains are stitched again in the order of each
       domain's tree, leaf by leaf and deeper branches first, keeping 60 and
       4 chains of at most 512 (commit 0abb741). The chain list of record is
       the reorder stage's
     - ``make scan_final`` and ``make scan_test``; the placed-design check on
       the routed design; ``make hold_cells``
     - all 64 chains shift in the final netlists of A0 and B0; scan inputs
       take 35 hold cells (release run 1.1)
   * - R5-1c
     - Input-port registers needed about 4,300 hold cells, about two an
       input.
     - serious
     - The cause was the repair's reference register and padding (R5-1a), not
       the port registers' place, flop or branch, so those stay. The budgets
       are unchanged
     - ``make hold_cells``; sign-off slack at FF
     - 3,489 cells on 2,119 input endpoints, least slack at FF 9.0 ps
       in the flow; sign-off hold sign-off hold +4.9 ps at FF, +10.3 ps at TT and +11.5 ps at SS (release run 1.1)
   * - R5-1d
     - 93.4 mW at TT in the workload run, 62.0 mW in the macros.
     - serious
     - Fewer hold cells, sized clock gates and a 60 ps slew aim moved the
       power by -0.25 to +0.16 mW. The macros' clock pins draw 34.5 mW in
       every cycle; the fetch and ring SRAMs are idle 45% and 64% of the
       workload's cycles, and gating their clocks with their enables would
       save about 3.3 mW, but the equivalence check compares a macro's clock
       pin, so the gates belong in the SRAM wrappers' RTL, which this release
       keeps frozen
     - sign-off power; the release 1.1 closure record
     - open in release 1.1 (93.5 mW, release run 1.1); closed in release
       1.2, whose RTL gates each SRAM's clock with its chip enable:
       89.03 mW (release run 1.2)
   * - R5-2
     - B0's stages rerouted every net that they touched: the frozen check
       counted 62 nets rerouted and 52 nets with M1 changes, some of them
       V1 vias of existing nets.
     - serious
     - Each touched net keeps its wire and only the new branch is routed;
       nets that lose a pin are cut back to the junction, and the other nets
       of the cells a change wires to are held during the route (commit
       7c4996f). ``make m1_b0`` sorts every change by the pin it lands on
     - frozen check of B0; ``make m1_b0`` and ``make m1_b0_test``;
       ``make xor_b0``
     - frozen check of B0: 49 nets with M1 changes, all V1 vias; 47 nets have a changed via on a spare cell's pin, and two only off the spares (``_016364_``, whose pin B0a moves to a new net, and the revision tie ``_030235_``); 59 nets rerouted, 0 cells added, removed, resized or moved; no M1 wire or patch changes and the XOR through M1 is empty;
       the tool row stays with this breakdown (release run 1.1)
   * - R5-3
     - The release ran the DRC deck on 129 of the 644 windows.
     - minor
     - Four more draws of windows (``--seed 1`` to ``4``) on each revision,
       each in its own output folder
     - ``signoff run ... --only drc --seed N``
     - no marker in a judged rule in any draw of 129 windows on either revision; with the release run's own draw, 330 of the 644 windows of A0 were checked (release 1.1 sign-off record)
   * - R5-4
     - At README size the routed picture showed a sheet of wires, not the
       macros, pin sides or cell density.
     - minor
     - The README shows a floorplan picture (macros outlined and named,
       cells shaded by density, pins on their edges, no wires); the routed
       picture is kept in the runs folder
     - ``make final_picture``
     - both pictures drawn from the release 1.1 build
   * - R5-5
     - Plan of tcs still said that the IR drop had not been analysed.
     - minor
     - The documents were swept for statements that later runs had outdated
       (IR drop, strap pitch, cell counts, the worst setup path, wake latency,
       B0a's margin, review rows that said "not run yet"), each fixed with the
       run that supersedes it
     - reading of the documents against the release records
     - fixed in the plan, this table, Integrating tcs and the tools notes
   * - R5-6
     - Two broken copies of the pipeline protocol model no longer applied,
       so the broken-copy run failed at 19 of 21.
     - minor
     - The two copies were rewritten for the shared queue entry, and 23 more
       copies were added so that more checks are seen to fail
     - ``make -C model/murphi broken``
     - all 44 copies fail on their expected check; 41 of the 53 checks are
       seen to fail and each of the other 12 is listed with its reason in the
       protocol model notes (commit 4d0727a)
   * - R5-7
     - Bad input F10 (a completion taken from the queue with its live bit left
       set) is caught by no bench run. When the completion's entry is the
       head, the entry leaves the queue with the bit set, and a later return
       of the same tag takes its descriptor from the dead entry.
     - minor
     - A directed case in the pairs run (``completion_from_head``). With
       every return slot out, a backlog of returns held behind
       ``rf_wr_ready`` keeps write-back reading the descriptor macro while a
       pair enters the head entry. Its completion is taken from that entry,
       and the completion's tag goes to a plain beat twelve entries later,
       whose return must be written. No RTL change
     - ``+test=pairs`` case ``completion_from_head``; ``make f10_test``; the
       shared-entry case record and the release 1.3 verification record
       (scratch trace of the state)
     - passes in A0 and B0 at seeds 1 to 6, from both start states. F10's
       copy fails the pairs run in that case from both start states in A0,
       and in B0 (commits f341615 and 39fa557). Closed
   * - CK-1
     - The plan called the first-to-second stage path the only internal
       ``fclk`` path, left out the synchronizer and the reset to the 1,088
       stage flops, and gave no band offsets or slack for either.
     - serious
     - The plan gives the ``fclk`` bands and their slack. At FF the north
       band arrives at 154.9 ps and the south band at 152.1 ps (latest
       arrival, means); the stage-to-stage path has +270.9 ps of setup at SS
       and +101.2 ps of hold at FF, since each bit crosses some 250 um of
       wire (flow timing, commit 415545c). The reset fan-out is timed with
       every other path
     - sign-off slack in both modes at SS, TT and FF; ``+test=reset_fclk``
     - A0 setup +70.9 ps at SS and hold +4.9 ps at FF in both modes (release run 1.1)
   * - CK-2
     - The plan said nothing about the reset reaching flops behind the 301
       clock gates.
     - serious
     - The gated registers hold data words without a reset; the control
       state that says whether they hold anything is reset on free clocks,
       and the free-row list's gate is opened by the reset itself (Plan of
       tcs, section Clock gating). The reset's paths are timed like every
       other path
     - four-state check (no control output unknown after reset);
       ``+test=reset_sclk`` and ``+test=reset_fclk`` on the RTL and, in gate
       simulation, on the final netlists; sign-off slack
     - the four-state check passes; the bench and its 24 gate simulations pass on A0 (release run 1.1)
   * - CK-3
     - The same-cycle ready inputs ``rf_wr_ready`` and ``rf_rd_req_ready``
       reach registers and gate enables through logic, which the port
       register figures do not cover.
     - serious
     - Both are budgeted like every input (450 ps, Integrating tcs, Port
       timing). In the flow ``rf_wr_ready`` into
       ``u_writeback.queue_count_q[4]`` is the block's worst setup path,
       +63.0 ps at SS, and its hold +30.3 ps at FF; ``rf_rd_req_ready`` has
       +184.5 ps and +49.0 ps (commit 415545c)
     - sign-off slack
     - A0 setup +70.9 ps at SS and hold +4.9 ps at FF in both modes (release run 1.1)
   * - CK-4
     - The port window was not given, and the plan placed ``sclk`` port
       registers on all four edges.
     - minor
     - The window is 5% of the period: 62.5 ps for ``sclk`` (4,608 port
       registers) and 50 ps for ``fclk`` (1,089). ``sclk`` ports are on the
       north, west and east edges; the south edge carries only ``fab_out``
     - clock stage report at SS, TT and FF
     - farthest ``sclk`` port register 13.0 to 16.2 ps from the mean,
       ``fclk`` 5.8 to 6.9 ps; sign-off port skew 22.5 ps (release run 1.1)
   * - CK-5
     - The port delays' reference register is picked by the tool when the
       SDC is read, and one pick had been 14 ps off.
     - minor
     - The budgets count from the mean arrival as the constraints of this
       release fix them, so the reference stays the helper's pick. The flow
       now reads the SDC after the parasitics, as sign-off does, so both
       pick on extracted wires; the hold-cell breakdown reports the
       reference's early arrival at FF (163.4 ps against a mean of 177.1 ps)
     - ``make hold_cells``; sign-off slack
     - flow and sign-off agree within the 3 ps that their extractions differ
       (release 1.1 closure record)
   * - CK-6
     - Hold closure after the repair was claimed but not shown, and the plan
       gave no hold-cell counts.
     - minor
     - Sign-off extracts the routed design afresh and times hold at SS, TT
       and FF in both modes; the plan gives the counts by class
     - sign-off slack; ``make hold_cells``
     - hold +11.5, +10.3 and +4.9 ps at SS, TT and FF in both modes (release run 1.1)
   * - CK-7
     - Clocking the SRAMs early costs setup on the paths into them, and the
       plan did not say whether an SRAM's buffer can sit behind a gate.
     - minor
     - Each SRAM's buffer is fed from the free part of the tree, found by a
       walk through buffers alone, never behind a gate. The SRAMs lie 17.8 to
       54.9 ps ahead of the mean at FF and 44.3 to 100.7 ps at SS (clock stage,
       commit 415545c); the paths into them meet setup within the block's
       worst. From release 1.2 an SRAM's own clock gate stands in the
       buffer's place, hung by the same walk (rows SC-1 and SC-2)
     - clock stage report; sign-off slack
     - A0 setup +70.9 ps at SS and hold +4.9 ps at FF in both modes (release
       run 1.1); SRAMs 35.2 to 52.9 ps ahead at FF, A0 setup +125.2 ps and
       hold +7.5 ps (release run 1.2)
   * - CK-8
     - Some figures did not agree: skew equal at every corner, insertion
       lower after routing than after the tree, 12,733 against 12,588 flops,
       55.5 ps of slew at SS.
     - question
     - Each figure is as measured at one commit. The skew is the spread of
       the registers' mid arrivals, 39.4 to 39.6 ps at each corner. After the
       tree the report estimates wires from the placement at M5's
       resistance; after routing it reads the extracted wires. 12,733
       includes the 118 spare flops and the registers added after commit
       4daffd8. The slew limit is 60 ps at TT only
     - clock stage report
     - answered in the plan
   * - CK-9
     - Scan-mode timing, the shift frequency and the ``scan_en`` constraints
       were not given.
     - minor
     - Shift runs both clocks at 10 ns with ``scan_en`` held at 1, the scan
       ports budgeted at 40% of the period (constraints, mode shift). The
       shift of the final netlists of A0 and B0 is simulated with the routed
       delays at SS and FF, from an OpenSTA SDF in mode shift with
       sign-off's parasitics, and the cell models' setup and hold checks
       fail the run. The bench drives ``scan_in`` at both edges of the input
       budget, samples ``scan_out`` at the valid point and before the next
       arrival, and checks that every chain flop rises and falls
     - sign-off slack in mode shift; ``make scan_final``, ``scan_b0``,
       ``scan_timed`` (A0 and B0, SS and FF), with ``scan_test``,
       ``scan_toggle_test`` and ``scan_timed_test`` (slow wire, setup, hold
       at SS and FF, late output)
     - shift setup +5.34 ns at SS and hold +7.5 ps at FF (sign-off,
       49aaa40). Timed shift in release run 1.3 (commit c1e471b), whose
       layouts equal those of 49aaa40:
       64 chains, 22,661 bits compared, 13,823 of 13,823 flops rose and
       fell, 0 failed timing checks, at SS and FF on A0 and B0. Each of the
       seven bad-input runs fails
   * - CK-10
     - The plan gave no clock power, nor shift power and IR drop.
     - minor
     - Sign-off reports the clock network's power in the workload run. Shift
       power and the IR drop in shift come from a sign-off configuration of
       A0 in mode shift (``signoff/tcs_shift.toml``, the release's grid and
       SRAM figures), whose workload is the testbench's shift test. That test
       runs both clocks at 10 ns with ``scan_en`` at 1 and both resets
       inactive, toggles every scan flop at every edge, and compares every
       chain at ``scan_out``
     - sign-off power and ir in mode shift (``make shift_power``);
       ``+test=shift`` in ``make shift_bench`` and ``make shift_test``
     - clock network 4.74 mW at TT (release run 1.1), 5.20 mW with the
       register gates sized up (release run 1.2); in shift 36.51 mW at TT
       over 10.23 us, 27.05 mW of it the SRAMs, with an IR drop of 0.48% on
       VDD and 0.54% on VSS against 2% (release run 1.3, commit c1e471b).
       B0 is not run in shift
   * - CK-11
     - B0 readiness, the spares' place in the tree and a trial ECO were not
       addressed.
     - question
     - The spares, their clusters and reach are in Plan of tcs, section Spare
       cells; the spare flops hang on the ``sclk`` tree. B0 is built by its
       three metal stages on the release's A0
     - B0's sign-off run
     - SIGNOFF OPEN on B0: 27 checks pass, setup +43.9 ps and hold +4.2 ps, open only the power goal and the frozen M1 tool row (release run 1.1);
       ``SIGNOFF OPEN`` on B0 of release 1.2, setup +53.9 ps and hold +7.5 ps,
       open only on the frozen M1 tool row (release run 1.2)
   * - CK-12
     - No clock hand-off to the chip was defined.
     - question
     - Integrating tcs gives the mean insertion at each corner, which the
       parent's tree must match for the budgets to hold, and the views carry
       the block's timing at SS, TT and FF
     - ``make views``
     - views of both revisions rebuilt in release run 1.1
   * - SC-1
     - An SRAM's gate takes the place of its buffer, so the SRAM's lead over
       its registers shrinks by the gate's extra delay and may turn into a
       lag, while the plan still claimed the lead and its saving.
     - serious
     - It did shrink: at the old fixed level the gather SRAMs lay only 2 to
       16 ps ahead at FF and their inputs took 447 hold cells. Each gate now
       moves up the tree until its SRAM's estimated lead is met (Plan of
       tcs, section Clock trees; commit fa9aa5f)
     - clock stage report at SS, TT and FF; ``make hold_cells``
     - SRAMs 35.2 to 52.9 ps ahead of the mean at FF (release 1.1: 17.8 to
       54.9); no hold cell on an SRAM input, 3,864 in all (release run 1.2)
   * - SC-2
     - The enable-path slack was quoted from release 1.1, and no slack was
       given for the SRAM inputs or read data once the SRAM clocks moved.
     - serious
     - The clock report now gives each gate's enable slack at every corner
       and prints the worst enable path; the sign-off record gives the worst
       paths into and out of the SRAMs. Whether B0a's change reaches an SRAM
       gate was not traced; B0's sign-off times every path of B0, the gates'
       enables included
     - clock stage report; sign-off slack at SS in both revisions
     - gate enables +159.4 to +261.2 ps at SS, the least from
       ``rf_wr_ready`` into the descriptor macro's gate; into SRAM inputs
       +104.4 ps, out of read data +214.1 ps at SS, hold into SRAM inputs
       +27.8 ps at FF; sign-off setup +125.2 ps in A0 and +53.9 ps in B0
       at SS (release run 1.2)
   * - SC-3
     - The clock, hold and scan figures carried release 1.1's commits, the
       plan did not say that A0 and B0 carry the gates, and the power goal
       had no stated source.
     - serious
     - A0 is laid out afresh on the gated netlist and B0's metal stages run
       on that A0; every figure of the release names its commit and run. The
       goal is the sign-off configuration's (at most 91.4 mW at TT, set for
       release 1.1 because the block is placed 48 times)
     - ``make signoff`` on both revisions; ``make xor_b0``
     - ``SIGNOFF PASS`` on A0; ``SIGNOFF OPEN`` on B0, open only on the frozen M1
       tool row, with the XOR empty (release run 1.2)
   * - SC-4
     - The four-state rule checked control outputs only, counted idle cycles
       over all macros together, and was shown on one bad input: a stale
       descriptor reaches data outputs, and the return macros could have no
       idle cycle at all. Its short traffic never took a descriptor from the
       queue, and every beat that waited behind the write buffer's head was
       empty, so the descriptor-queue and waiting-beat bad inputs passed.
     - serious
     - The bench counts idle cycles for each macro, checks every data output
       in a cycle whose valid is high, and makes read data unknown after a
       write too. A long lap of 80 random clauses (returns in any order, the
       write port held low and let go, 14 turns of the tag ring) reaches both
       paths, and the bench fails if it does not. The ring lookup without a
       read is never reached. The take stream's branch needs a take read, and
       the pick stream's would need it to wait three cycles for a row, where
       it never waits more than one
     - four-state check with ``make xcheck_idle_test``,
       ``xcheck_queue_test``, ``xcheck_ring_test`` and
       ``xcheck_waiting_test``, and the ring reach run (``make
       xcheck_ring_reach``, ``xcheck_ring_reach_test``)
     - partly open. The check fails a bad input of every group (fetch banks,
       descriptor queue, ring row buffers, waiting beat). The ring lookup bad
       input passes (``xcheck_ring_lookup_test`` fails), because no lookup
       needs unread ring data, which is shown by reading and by a
       million-cycle run of the return unit but not proved (commits a5bdab1,
       33c9e29, 107f261, 927c12c, 475ea64)
   * - SC-5
     - 2.15 mW per pin assumes the energy on both edges, the figures were not
       marked as estimates, and they disagree with the specification's
       per-macro figures for the IR drop.
     - minor
     - The Liberty view gives 1.345 pJ on rising and on falling edges, and
       the plan now says so and marks the figures as estimates. The
       specification's per-macro figures (1.6 and 0.9 mW) are what the
       sign-off configuration adds to each macro on top of its Liberty power,
       unchanged
     - sign-off power
     - answered in the plan
   * - SC-6
     - The savings did not add up (0.35 against 0.39 mW, 34.5 against
       34.4 mW), the gate's cost was the small register gates' average, and
       an idle core was not counted.
     - minor
     - Figures corrected. The gates' cost is measured per instance against
       the buffers they replaced, and the saving in an idle core is stated
     - sign-off power, per instance
     - the 16 SRAM gates draw 0.21 mW against 0.24 mW for release 1.1's 16
       buffers, the sized register gates 0.39 against 0.13 mW; the macros
       fell from 42.00 to 37.97 mW by instance (release run 1.2)
   * - SC-7
     - One sentence gave each gate the macro's own enable and another the
       group's.
     - minor
     - Every macro has a gate of its own on its own chip enable; the gather
       macros share one enable and the return macros another, the fetch banks
       and descriptor macros have one each
     - equivalence of the final netlists with the RTL
     - equivalence passes on the final netlists of A0 and B0 (release run
       1.2)
   * - SC-8
     - An SRAM whose nearest register leaf sits behind a gate has no valid
       tap under the rule.
     - question
     - The walk goes through buffers alone from the root, so it finds only
       ungated leaves and a tap is never behind a gate. Each SRAM's offset
       is taken against the mean of all ``sclk`` registers, gated ones
       included, and the clock stage log names each gate's tap
     - clock stage report and log
     - answered in the plan
   * - SC-9
     - The plan's 50 ps of hold at every SRAM input did not say where it
       applies.
     - question
     - It is the hold constraint of the macros' own Liberty views (50 ps at
       every corner, typical-only views used at SS, TT and FF with the 10%
       derate); the repair adds its 8 ps margin on top
     - sign-off slack at FF; ``make hold_cells``
     - hold into SRAM inputs +27.8 ps at FF (``make sram_paths``); sign-off
       hold +7.5 ps at FF (release run 1.2)
   * - SC-10
     - Holding the SRAM gates open in shift gives the macros random
       accesses, and no memory test is described.
     - minor
     - The gates are held open like every gate, so every clock sink sees the
       shift clock and shift timing covers the SRAM inputs as before; the
       accesses change nothing scan observes. Memory test is outside this
       block's specification, and none is built
     - sign-off slack in mode shift; ``make scan_final``
     - open: no memory test path
   * - SC-11
     - Before the reset acts the gates pass an unknown clock, and the plan
       did not say what the models and the bench rule do with it.
     - question
     - A change to unknown counts as an edge, and with the enable not 1 a
       model writes nothing and makes its read data unknown, so nothing is
       hidden (Plan of tcs, section SRAM clocks)
     - four-state check
     - the four-state check passes on the gated RTL (release run 1.2)
   * - R7-1
     - The comments of release 1.2's ``flow/cts.tcl`` tell the history of
       earlier releases and trials (what release 1.1 did, hold-cell counts
       of trials), and ``tests/power/run.sh`` opens with a paragraph that
       summarizes its steps and output.
     - minor
     - Each comment keeps the action and its reason, each file a short line
       at the top, and the history stays in the run records. No command
       changes
     - reading of the two files at commit 41118fd
     - closed. The lines that are not comments are unchanged (commit
       41118fd)
   * - R7-2
     - Mutant survivors of the default draw were argued by reading, and
       survivor 103 (``tcs_return.sv`` line 277) had no proof.
     - minor
     - Each survivor of the default and seed 3 draws was made by hand in a
       copy of its unit, and those outside the gather unit were checked at
       the unit's ports by a generated miter. 103 is proved equal; seed 3's
       17 is killed by the pairs run's case ``completion_from_head``; seed
       3's 22 is proved only under the slot table's rule that a ready slot
       stays ready until its issue step; the rest are listed with the rule
       of Interface of tcs that leaves their change free (sections Ordering
       and conflicts, Return slots, Wake, Texture request interface) or the
       reason no bench on the mutant check's simulator can see them
     - ``make mutant_proofs``, ``make mutant_proofs_test``, ``make
       mutant_proofs_open``; the mutant check on the default draw,
       ``--seed 3`` and ``--seed 5``
     - partly open. 103 proved by k-induction at depth 8 at the ports of
       ``tcs_return`` from both start states (sby, smtbmc with yices); 22
       proved under its assumption only (ABC ``pdr``), not a pass; default
       98 and 108 undecided (``pdr`` did not finish, BMC to depth 20 only),
       so ``make mutant_proofs_open`` fails. Draws before the F10 case was
       merged: 90% and 80%, 90% and 85%, 100% and 100%, against 85% and 70%;
       the sign-off command still counts 103 as a survivor (verification
       closure record of release 1.3, section Mutant survivors)
   * - R7-3
     - The pipeline model's configuration with three queue entries and four
       tags had never finished, so the two covers that only it reaches were
       taken out and a stale second-tag match was checked by no model run
       (R3-2d).
     - minor
     - The second tag of a freed entry, which no rule reads before the next
       second push, is cleared in one run (A0 and B0, every check, liveness
       included) and kept in another (A0, no liveness); both covers are
       required again; the environment leaves out one-word clauses,
       CONTROL and CREDITS writes and register-file answers (protocol model
       notes, section Three entries and four tags). Broken copies at the new
       size fail
     - ``make model`` (``pipeline_queue``, ``pipeline_stale``) and
       ``make -C model/murphi broken``
     - passes in a fresh clone at c1e471b: 44,591 states in 22 s and
       913,804 in 152 s on two threads, ``make model`` 5 min 53 s in all,
       both covers hit; of 49 broken copies 47 fail on their check and 2
       miss their cover; 42 of the 53 checks are seen to fail. The stale
       run's liveness rests on an argument and a one-off run
   * - R8-1
     - With the sized register gates of release 1.2 the ``sclk`` skew rose
       to 63.2 ps at SS (39.6 ps in 1.1), and 57 flop-to-flop hold cells
       came in whose branches were not traced.
     - minor
     - Cause traced: the tree builder's model read 27.6 ps against its
       ``-max_skew`` of 40 ps while the timer read 63.1 ps at SS, and the
       spread lies between four branches below ``clkbuf_1_0__f_sclk``, the
       latest a BUFx6f driving 165.5 um. Gating is not the cause (free tree
       52.8 ps, gated 63.2 ps). Of the 57 cells, 53 join two gated branches
       in gather and 4 run from a gated branch to the free tree in
       write-back, each a QN and one inverter against 38.9 to 49.3 ps of
       clock offset at FF (Plan of tcs, sections Clock trees and Hold
       repair). Not tried: a ``-max_skew`` of about 25 ps with a timer check
       at the clock stage, and no BUFx6f on the trunk
     - The clock report per branch kind and corner, which fails on a
       register that neither clock reaches, and ``make hold_cells``
     - partly open: measured and traced, fix not tried. The clock report
       fails on a copy with one lane gate's clock cut (132 registers). Final
       layout of release 1.4: skew 49.9 ps at SS (free 45.8 ps, gated
       48.3 ps), no flop-to-flop hold cell
   * - R8-2
     - The static drop on VSS read 1.76% at the east edge in release 1.2,
       0.24% under the limit, and more at 900 MHz (1.99% on the first
       900 MHz build).
     - minor
     - Cause found: the strip east of the return group reaches M7 only
       through one VSS M5 strap and 8.4 um of M6, because the last M7 pair
       stands 12.4 um from the core edge. Three grid changes for the strip
       were not kept: each moved the north and south M7 pins, and the flow's
       ``scan_en`` tree into the SRAM gates then missed at global route
       (Plan of tcs, section Power grid)
     - Sign-off's power and IR checks at both grades
     - open as a margin item. Final layout of release 1.4, before the
       release run: 1.84% VDD and 1.93% VSS at 900 MHz, within 2%, and
       1.64% and 1.72% at 800 MHz. Release 1.5, with the die 0.864 um
       narrower and the last M7 pair 11.6 um from the edge: 1.82% and 1.89%
       at 900 MHz, 1.62% and 1.68% at 800 MHz
   * - R8-3
     - B0 was not run in scan shift, so its shift power and drop were not
       measured.
     - minor
     - ``signoff/tcs_b0_shift.toml`` runs sign-off's power and IR checks in
       mode shift on B0's layout with the testbench's shift test, and
       ``make signoff`` runs it
     - ``make shift_power_b0``
     - 36.71 mW, 0.477% VDD and 0.536% VSS on the layout of commit cbf6461,
       the worst at ``u_sram_desc.u_desc_sram_1``. In the release run at
       commit bb29922: 36.63 mW, 0.48% VDD and 0.54% VSS (closed)
   * - R8-4
     - At 1.111 ns B0's long wires miss. On the first 900 MHz build (commit
       cbf6461) B0a's flag paths read -26.8 ps, with 285 ps from the flags
       to the pair check on INVx1 and AO22 against 92 ps for A0's own flags,
       and B0b's dropped-return flag -54.0 ps, with about 380 ps on four
       INVx1 over about 263 um.
     - serious
     - A spare BUFx4f in every cluster (commit c34463a). B0a ANDs its flags
       by a NOR2 beside their flops and a BUFx4f drives the 80 um to the
       check. B0b's net crosses on BUFx4f repeaters every 100 um
     - The flow's timing of B0 at SS, and B0's ``signoff run`` timing at
       900 MHz (``tcs_b0_900``)
     - B0a's flags +45.1 ps into the flops and +68.3 ps out of them, B0b's
       flag +79.4 ps (flow timing at SS, final layout). Sign-off timing of
       ``tcs_b0_900`` on the final layout before the release run: setup
       +59.9 ps, hold +4.7 ps, and the same in the release run at commit
       bb29922 (closed)
   * - R8-5
     - In the flow's own mode ``scan_en`` took 40% of the functional period
       outside the block. At 1.111 ns its paths into the scan multiplexers
       and the clock gates' SE pins would miss by about 54 ps (+29.0 ps at
       1.25 ns in release 1.3).
     - minor
     - The flow gives ``scan_en`` a fixed 750 ps after the mean clock
       arrival in ``sclk`` and 600 ps in ``fclk`` at every grade, what 40% of
       the 800 MHz and 1 GHz periods left it, because the test controller
       switches it at the shift clock and never on a functional edge.
       Sign-off holds it by case analysis, so its checks do not change
     - The flow's timing at SS
     - +25.3 ps in the flow's timing at SS on the final layout, the worst
       into ``u_sram_gather.u_gather_2_gate.u_icg/SE``
   * - R9-1
     - With every wavefront slot busy, a clause whose header takes the last
       free slot and whose last word beat comes after a gap of one cycle or
       more waits for another clause's wake: ``seq_in_ready`` stayed high
       only while two or more word beats remained. In random traffic the
       beat waited up to 2,068 cycles at 32 slots and 8,409 at 48, and every
       packet behind it waited too.
     - serious
     - Intake's ready also rises while one word beat remains, ready is low
       and the skid buffer is empty, since only that beat can then arrive
       before the next decision (Plan of tcs, section Intake)
     - ``last_word`` at 24, 32 and 48 slots in A0 and B0 (``make
       last_word``), and ``make last_word_test`` on the intake without the
       term and on one that lets a header in
     - Before the mend 48 of 56 cases wait (every case with a gap), at each
       slot count and revision; after it none waits more than 1 cycle and
       no header is taken with every slot busy. Both bad intakes fail at
       each count in both revisions. The release run of release 1.5 runs
       them
   * - R9-2
     - The core was 1.25 times as tall as wide, but the die that chip
       integration places was 224.64 x 279.72 um, a ratio of 1.2452, and the
       placed-design check held only the core's ratio.
     - minor
     - The core is 4,064 sites wide, so the die is 223.776 x 279.72 um,
       exactly 1.25, and 62,594 um2 (Plan of tcs, section Outline)
     - The placed-design check on the die's ratio, to the nearest row, and
       ``make check_routed_test`` on a die widened by 16 sites
     - Final layout of release 1.5: die 223.776 x 279.72 um, 1.2500,
       utilization 48.22%; the check fails on the widened die (1.2452)
   * - R9-3
     - Integrating tcs gave the mean clock arrivals of the routed A0 of
       release 1.2, while release 1.4 had rebuilt the trees and the parent
       balances its tree to that table.
     - minor
     - The table holds the port registers' mean arrivals at SS, TT and FF
       for both clocks from the clock report of the layout that ships
     - ``make clock_report`` on the final layout
     - Release 1.5: ``sclk`` 284.6, 213.8 and 175.2 ps, ``fclk`` 207.9,
       159.6 and 133.1 ps
   * - R9-4
     - Interface of tcs gave a configuration response within 6 cycles and
       the last beat after a disabling write within 12, both seen later
       behind waiting beats, and reset pins that could toggle at any time,
       while every flop is reset synchronously. It left the CREDITS write
       against a credit in the same cycle, the read edges of STATUS[0] and
       LEVELS in A0, the RC access, the ``fclk`` reset edges, when
       ``seq_in_ready`` is low, the request data of inactive threads,
       fairness in A0 and the conditions of the throughput figures to be
       guessed.
     - minor
     - Interface of tcs, the plan and Integrating tcs state each rule
       (Interface of tcs, sections Clocks and resets, Sequencer interface,
       Configuration, Texture request interface and Ordering and
       conflicts)
     - None added: the design already behaves as the new words say, and
       the cases that showed the old words false are in the commit
       messages
     - Documents only; no run

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - testbench: ``workload``, ``gradient``, ``latency``, ``pairs``,
       ``stalls``, ``backpressure``, ``ooo``, ``full``, ``config``,
       ``reset_sclk``, ``reset_fclk``
     - 3e03b3b
     - all eleven pass. ``fetch_cycles`` 16.01 and
       ``gradient_fetch_cycles`` 32.28 miss their 16 and 32,
       ``wake_latency_cycles`` 5
   * - four-state check after both resets
     - 3b1c668 (RTL of 3e03b3b)
     - passes
   * - flow through placement with its floorplan, constraint, macro and
       supply checks, and the placed-design check
     - 0e72e82
     - passes
   * - equivalence of the placed, scan-stitched netlist with the RTL
     - 0e72e82
     - passes
   * - early sign-off on the placed DEF
     - 0e72e82
     - PARTIAL, with lock, placement, sdc, constrained and exceptions
       passing
   * - mutant check of the testbench
     - 3e03b3b
     - fails, 23 of 30 mutants caught (76.7%, at least 85%)
   * - mutant check after the testbench's new checks and ``burst`` run
     - bcb41a8
     - passes, 27 of 30 (90%) and 15 of 20 in control logic (75%)
   * - protocol models (``make model``)
     - 5ee5598
     - both pass (link 704,806 states, pipeline 267,993 states), and each
       of 18 broken variants fails
   * - first full ``signoff run`` on the routed layout
     - 6cb5523
     - FAIL with 24 checks passing, among them slack at every corner,
       clocks, DRC, LVS, routing, gate simulation and coverage. Failed: IR
       drop (2.15%), slew at 7 hold-cell outputs, a stale pending row, and the
       two throughput goals. Record in the runs folder
   * - second full ``signoff run`` on the routed layout, after the grid and
       slew fixes
     - aa59ec1
     - OPEN with 27 checks passing (IR drop 1.65%, no slew miss, worst setup
       +86.3 ps and hold +1.5 ps). Only the two throughput goals are open
   * - third full ``signoff run``, on the frozen outline
     - 4daffd8
     - FAIL with 27 checks passing (worst setup +122.8 ps, hold +7.3 ps,
       IR drop 1.71%). The record check failed on the second run's setup
       figure, and the two throughput goals are open
   * - fourth full ``signoff run``, with the record renewed, on the same
       layout
     - 0b15751
     - OPEN with 27 checks passing and the same figures. Only the two
       throughput goals are open
   * - project scripts on the routed design: placed and routed design
       checks, clock report at SS, TT and FF, spare check, scan shift
       simulation, each also on a bad input
     - 4daffd8
     - all pass, and each fails on its bad input
   * - trace of every gather access in the throughput windows
     - 4daffd8
     - the gather SRAMs alternate a write and a read in every cycle; the
       excess over 16 and 32 is rows written in a window and read after it
   * - mutant check after new cases in the burst and reset_sclk runs
     - d4d0199
     - passes, 27 of 30 and 16 of 20 on the default draw, 27 of 30 and 18
       of 20 with ``--seed 3``; each survivor's reason is in the runs folder
   * - fifth full ``signoff run``, after the new testbench cases
     - d59a28c
     - OPEN with 28 checks passing, the record among them. Only the two
       throughput goals are open
   * - B0 testbench (``make b0_bench``) on the patched RTL
     - de295e4
     - all twelve runs pass; they fail on the A0 RTL
   * - gather-work throughput and shared queue entry
     - db822f6
     - ``fetch_cycles`` 16.00, ``gradient_fetch_cycles`` 32.00, no idle
       gather cycle; the measurement fails on an RTL copy that wastes one
       gather cycle in 500
   * - A0 candidate, full ``signoff run`` without record
     - ab1711d
     - FAIL only on the record check (setup +76.6 ps against the recorded
       +122.8 ps); 28 checks pass, goals 4 of 4
   * - B0 partial sign-off (frozen, equiv, slack, electrical)
     - 8803a97
     - equiv, slack and electrical pass; frozen fails on 52 V1 vias at M1
       pins (tool row)
   * - release run: ``make signoff`` from a clean checkout, both
       revisions, with record
     - 470d902
     - A0 SIGNOFF PASS, 28 checks; B0 SIGNOFF OPEN with 28 checks passing
       and only the frozen M1 item open (tool row); every bad-input test of
       the project's scripts fails as it must
   * - protocol models after the shared queue entry
     - dbc18ac
     - pipeline model passes at two entries and three tags (258,949
       states); three entries and four tags not run there (over the time
       limit; run since, row below)
   * - broken copies of the protocol models after the shared queue entry
     - 4d0727a
     - each of 44 broken copies fails on its expected property, and 12 of the
       models' 53 checks are not shown to fail, with reasons (protocol model
       notes)
   * - protocol models at three queue entries and four tags, ``make
       model`` in a fresh clone
     - c1e471b
     - passes in 5 min 53 s (link 704,806 states, 18 s; pipeline 258,949,
       139 s; queue run 44,591, 22 s; stale run 913,804, 152 s); both covers
       of that size hit
   * - broken copies of the protocol models at three entries and four tags
     - model item's branch, landed as 313f758 to c1e471b
     - 47 of 49 copies fail on their expected property and 2 miss their
       cover, as they must; 42 of the 53 checks are seen to fail
   * - mutant survivors at their unit's ports (``make mutant_proofs``,
       ``mutant_proofs_test``, ``mutant_proofs_open``)
     - mutant item's branch, landed as 84a15e8 to a947dfa
     - 103 proved from both start states; seed 3's 22 proved under the slot
       table's rule only; the bad inputs refused; ``mutant_proofs_open``
       fails with default 98 and 108 undecided
   * - mutant check, default draw, ``--seed 3`` and ``--seed 5``
     - mutant item's branch, before the F10 case was merged
     - pass, 27 of 30 and 16 of 20, 27 of 30 and 17 of 20, 30 of 30 and 20
       of 20 (bars 85% and 70%); the runs on main replace these figures
   * - first 900 MHz build: the RTL, flow and grid of release 1.3 with the
       ``sclk`` period at 1.111 ns, and B0 on it
     - cbf6461
     - flow setup +69.8 ps at SS, issue loop 206.3 ps, hold +8.5 ps at FF,
       SLVT 5.0%, 56,261 cells, 4,148 hold cells (1 flop to flop),
       ``sclk`` skew 59.0 ps at SS; B0a's flag paths -26.8 ps and B0b's flag
       -54.0 ps at SS (R8-4)
   * - final layout of the 900 MHz grade, with sign-off timing, power and IR
       before the release run
     - bb29922 (same layout from 5de48d3)
     - 56,371 instances, 4,284 hold cells (none flop to flop), SLVT 3.44%,
       utilization 48.01%, 0 router violations, spares 3.21%; issue loop
       141.8 ps in A0 and 134.3 ps in B0, B0a's paths 121.6 ps in A0;
       ``tcs_900`` setup +61.3 ps, hold +5.6 ps, ``tcs_b0_900`` +59.9 ps and
       +4.7 ps, all 8 timing checks pass in both; 89.87 mW, IR 1.64% VDD
       and 1.72% VSS at 800 MHz, 99.72 mW, 1.84% and 1.93% at 900 MHz
   * - release run of release 1.5: ``make signoff`` from a clean checkout,
       both revisions at both grades, with record
     - cbc38c0 (layout and project checks), 84b611a (sign-off runs, shift
       power, timed scan)
     - A0 ``SIGNOFF PASS`` at both grades, setup +174.4 and +35.4 ps, hold
       +4.7 ps; B0 ``SIGNOFF OPEN`` only on the frozen M1 tool row (48 nets),
       hold +3.5 ps; the first pass failed the design check on 13 bench runs
       (release 1.5 record)
