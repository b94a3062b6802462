Throughput goals: where the cycles go
=====================================

The bench's ``fetch_cycles`` reads 16.01 and ``gradient_fetch_cycles`` 32.28,
against at most 16 and 32. Three RTL changes had already been tried and each
made the figures worse (a cap on the row backlog, a shallower descriptor
queue, priority for intake). Before a fourth we traced every access of the
gather SRAMs in the three measurement windows of ``+test=workload`` and
``+test=gradient``, at the RTL of commit 4daffd8, in Verilator with a scratch
copy of the bench that prints each access. The traces give the bench's own
figures exactly.

How the figure is made
----------------------

A window of 1,500 cycles counts request beats from the first to the last. In
a window with R beats (reads of the gather SRAMs), W row writes and some idle
cycles, the figure is

   figure = bound x (1 + (W - (R - 1) + idle) / (2 (R - 1)))

where the bound is 16 or 32. With strict alternation W = R - 1 and the figure
is exactly the bound. Anything above it is an idle cycle, or a row written in
the window and read after it, so that the buffer of gathered rows ends the
window fuller than it began.

Seed 1
------

================= ======= ===== ===== =========== ====== ==================
Run, window       Figure  R     W     W - (R-1)   Idle   Ready slots,
                                                         start to end
================= ======= ===== ===== =========== ====== ==================
plain, random     16.01   748   748   +1          0      24 to 25
plain, 14         15.97   750   746   -3          0      25 to 22
plain, 15         15.96   752   747   -4          0      26 to 23
gradient, random  31.89   750   744   -5          0      29 to 27
gradient, 14      32.15   747   744   -2          9      30 to 29
gradient, 15      32.28   744   756   +13         0      24 to 30
================= ======= ===== ===== =========== ====== ==================

Seeds 2 and 3 behave alike: the plain windows lie within one row of the
bound with no idle cycle, and the gradient windows at latency 15 read 32.24
and 32.30. Over seeds 1 to 6 the plain figure lies between 15.95 and 16.03.

Causes
------

Plain fetches lose no cycle. The gather SRAMs are busy in every cycle of every
window and alternate a write and a read, and every write is forced, with both
answer places full and another answer waiting at the pin. The 16.01 is one
row more written than read in that window.

Gradient fetches move in step. Round-robin gives each of about 30 ready slots
one pair a round, so they finish their eight-pair words together, about every
1,050 cycles. At each such point the ready pairs drain (from 29 slots down to
1 to 16) and then refill with long runs of writes. The latency-15 window
starts at cycle 4,130 and holds a refill without its drain, which is why it is
the worst window on every seed. Two things deepen the slump: issue reads
both fetch-word SRAMs for every beat, the second beat of a pair included, so
the next word's load waits (blocked in 88 of 200 cycles around cycle 3,100),
and many clauses end together and wait for write-back. The idle cycles (9 in
the worst gradient window) come from a pair that waits for two free
descriptor-queue entries while no answer is waiting.

Credits, return slots, write-back back-pressure and the register-file read
port never held issue up in these windows, and the tag ring did so for at
most two cycles a window, each covered by a write.

Fourth attempt
--------------

In a scratch copy we skipped the fetch-word read for the second beat of a
pair and rebuilt its header from the request register. The slumps became
shallower, but the worst window did not improve:

=============== ======================= =======================
Gradient figure Before                  With the change
(random/14/15)
=============== ======================= =======================
seed 1          31.89 / 32.15 / 32.28   31.94 / 32.04 / 32.59
seed 2          31.81 / 31.96 / 32.24   31.51 / 32.02 / 32.11
seed 3          32.11 / 31.89 / 32.30   31.87 / 31.98 / 32.32
=============== ======================= =======================

The plain figures did not change. The change was not committed.

Outcome
-------

The schedule already runs at the SRAM bound, so no change to it can gain
cycles. The worst of three windows reflects how full the row buffer is at
the window's edges. Going below the bound would need a path from the answer
buffer straight to the request register, a 1,024-bit multiplexer, which the
frozen outline cannot hold. Both goals stay open in the pending list with
this cause, after four attempts. The bench and its measurement were left as
they are.

The measurement itself
----------------------

The worst-of-three figure above rested on 1,500-cycle windows that counted
request beats from the first to the last. The backlog of gathered rows at a
window's edges moves that count by about five rows either way, about 0.05
cycles per fetch, which is as large as the misses themselves. A schedule
that loses no gather cycle read 15.95 to 16.03 over seeds 1 to 6, and the
16.01 at seed 1 came from a window with 748 reads, 748 writes and no idle
cycle. The figure could not tell a perfect schedule from one that loses a
cycle in 300.

The sustained runs now count the gather group's work at the ports: request
beats (each reads one row two edges earlier) and register-file answers (each
writes one row two or more edges later). The figure is the bound times the
window's cycles over its writes and reads, which is exactly the bound when no
cycle is idle. The port counts are within two accesses of the SRAM's, and
windows of 440 cycles per cycle of the bound keep that under 0.005 cycles
per fetch. Plan of tcs, section Sustained runs, gives the derivation. A
scratch copy of the bench that also counted the SRAM enables inside the
block agreed with the port counts to within one write in every window of
seeds 1 to 3.

Both measurements were run on the RTL of commit b7887f1, unchanged up to
commit 16ea18e: the old one with the bench of b7887f1 and the new one with
the bench of 16ea18e, both in Verilator as sign-off builds it. Figures are
cycles per fetch for the windows at random return latencies, at latency 14
and at latency 15, and the run's figure is the worst. Idle gather cycles are
the range that the port counts leave.

==== ===================== ===== ===================== ===== ===============
Seed Old plain             Old   New plain             New   New idle cycles
     (random/14/15)        worst (random/14/15)        worst (random/14/15)
==== ===================== ===== ===================== ===== ===============
1    16.01 / 15.97 / 15.96 16.01 16.00 / 16.00 / 16.00 16.00 0-2 / 0-1 / 0-2
2    16.00 / 16.00 / 16.01 16.01 16.00 / 16.00 / 16.00 16.00 0-2 / 0-2 / 0-1
3    15.99 / 16.00 / 16.01 16.01 16.00 / 16.00 / 16.00 16.00 0-2 / 0-3 / 0-2
4    15.96 / 15.95 / 15.96 15.96 16.00 / 16.00 / 16.00 16.00 0-1 / 0-3 / 0-1
5    15.96 / 15.96 / 16.03 16.03 16.00 / 16.00 / 16.00 16.00 0-2 / 0-1 / 0-1
6    15.97 / 15.96 / 16.01 16.01 16.00 / 16.00 / 16.00 16.00 0-3 / 0-3 / 0-2
==== ===================== ===== ===================== ===== ===============

==== ===================== ===== ===================== ===== =====================
Seed Old gradient          Old   New gradient          New   New idle cycles
     (random/14/15)        worst (random/14/15)        worst (random/14/15)
==== ===================== ===== ===================== ===== =====================
1    31.89 / 32.15 / 32.28 32.28 32.06 / 32.00 / 32.02 32.06 26-30 / 0-2 / 6-10
2    31.81 / 31.96 / 32.24 32.24 32.06 / 32.02 / 32.03 32.06 23-27 / 7-11 / 13-17
3    32.11 / 31.89 / 32.30 32.30 32.03 / 32.03 / 32.04 32.04 13-17 / 9-13 / 15-19
4    32.35 / 32.02 / 32.45 32.45 32.10 / 32.00 / 32.03 32.10 44-48 / 0-4 / 9-13
5    32.02 / 32.00 / 32.41 32.41 32.07 / 32.02 / 32.03 32.07 27-31 / 7-11 / 9-13
6    31.91 / 32.09 / 32.19 32.19 32.07 / 32.03 / 32.03 32.07 29-33 / 12-16 / 13-17
==== ===================== ===== ===================== ===== =====================

The plain schedule loses no gather cycle on any seed, so the plain goal is
met at 16.00. The gradient schedule loses 0 to 48 cycles per window of
14,080, and every seed reads over 32, so that goal stays open with a cause
that the old figure hid: idle gather cycles, not the backlog. The worst new
gradient figure at seed 1 is the random-latency window, where the old one
was the latency-15 window. The first window at seed 1 prints::

   random return latencies: 32.06 cycles per fetch (within 0.0046), 7025 row writes, 7027 beat reads, 26 to 30 idle gather cycles, in 14080 cycles

On the bad input of ``make throughput_test`` (an RTL copy that leaves one
gather cycle in 500 idle), the new measurement reads 16.03 in every window
of seeds 1 to 3, with 11 to 17 idle cycles, and the target passes. The old
measurement read 16.08, 16.08 and 16.03 on the same copy at seeds 1 to 3,
but its window at latency 14 and seed 1 read 16.00 with the cycles lost.

The two sustained runs now take 2.6 s and 4.6 s of the 11.6 s that the
twelve runs take in sign-off (commit 16ea18e), against 1.8 s and 1.3 s of
10.2 s before. The bench runs ``design`` and ``bench`` pass there, with
``bench_fetch_cycles=16`` and ``bench_gradient_fetch_cycles=32.06``. The
mutant and gate-level checks, which repeat every run, were not run with the
longer windows.

Idle gather cycles
------------------

The testbench's figure is being changed to count the gather work of each
window, figure = bound x (1 + idle / (writes + reads)), so the block sits on
its bound exactly when the gather SRAMs have no idle cycle. We counted, in a
scratch copy of the testbench (not committed), every gather write, read and
idle cycle of the three windows of ``+test=workload`` and ``+test=gradient``
on seeds 1 to 6, and sorted each idle cycle by what held it: no answer
waiting, and then the check that stopped the picked beat (descriptor-queue
room, gather cycles, tag ring, credit, return slot, issue enable), or why no
slot was ready (answers owed, requests queued, word loads, no active slot).

At the RTL of commit 4a04c24 the plain windows had no idle cycle. The
gradient windows had 63, in 13 of 18 windows, and every one was the same:
a pair waiting for two free descriptor-queue places while no answer waited
for the gather SRAMs. Credits, return slots, the tag ring, word loads and
write-back never held the SRAMs idle themselves. These lines of the trace
(seed 6, latency 14) show one, with the queue count ``q``, issue's room
``room``, the write-back pick ``wb`` and the return beat ``ret``:

::

   T 4136 g.R i:p.2G room1 q14 st0 rd1 m0 | ret0 rv1 wb1 ...
   T 4137 gW. i:pP.. room0 q15 st0 rd1 m0 | ret0 rv1 wb1 ...
   T 4138 g.. i:pP.. room0 q16 st1 rd0 m0 | ret1 rv1 wb0 ...
   T 4139 g.. i:pP.. room1 q15 st1 rd0 m0 | ret1 rv1 wb0 ...

Cause and fix
~~~~~~~~~~~~~

Issue read both fetch-word SRAMs for every beat, the second beat of a pair
included, so in a run of pairs at one beat a cycle the word loads found no
cycle (27 to 96 blocked cycles a window). Gradient slots end their words
together, and a slot without its next word asks for no rows, so the answers
stopped and issue drained the ready rows at one beat a cycle. Each of those
beats pushes a descriptor, while the queue writes only in the cycles that
write-back leaves. Write-back had fallen about 20 tags behind and, with the
return SRAMs fully used, never caught up, so it took descriptor macro 0 in
every cycle without a return beat, and the queue drained at one entry every
other cycle. The derivation is in Plan of tcs, section Throughput of
gradient streams.

Commit 9a864c8 builds the second beat's header from the first beat's in the
request register and reads no fetch word for it, and keeps both descriptors
of a pair in one queue entry; the pair still asks for two free places.
Commit db822f6 replaces the per-entry waiting flags by one. Word loads are
now blocked for 1 to 8 cycles a window, the gradient queue holds at most 9
entries, and no window has an idle cycle. The plain runs do not change.

Scratch variants on the way, each over the same 36 windows:

========================================================= ===========
Variant (RTL of 4a04c24 plus)                             Idle cycles
========================================================= ===========
nothing                                                   63
issue told at once of queue frees that need no            41
``rf_wr_ready``
second beat without a fetch-word read                     5
both of the above                                         6
second beat without a read, 32-entry queue                0 (17 places
                                                          at most)
completions skip their return write (a flag per tag)      88
second beat without a read, completions skip their        0
return write
second beat without a read, pair in one entry (commit     0 (9 entries
9a864c8)                                                  at most)
========================================================= ===========

Before and after
~~~~~~~~~~~~~~~~

Idle cycles and the figure by the new count, before (commit 4a04c24) and
after (commit db822f6), with the present testbench's own figure in the last
columns. The plain runs have no idle cycle on any seed before or after, and
their figure by the new count is 16.00 in every window.

==== ======= ============= ============= ============= =====================
Seed Latency Idle before / Figure before Figure after  Testbench figure
             after                       (new count)   before / after
==== ======= ============= ============= ============= =====================
1    random  0 / 0         32.00         32.00         31.89 / 31.94
1    14      9 / 0         32.19         32.00         32.15 / 32.04
1    15      0 / 0         32.00         32.00         32.28 / 32.59
2    random  5 / 0         32.11         32.00         31.81 / 31.51
2    14      1 / 0         32.02         32.00         31.96 / 32.02
2    15      6 / 0         32.13         32.00         32.24 / 32.11
3    random  5 / 0         32.11         32.00         32.11 / 31.87
3    14      0 / 0         32.00         32.00         31.89 / 31.98
3    15      0 / 0         32.00         32.00         32.30 / 32.32
4    random  15 / 0        32.32         32.00         32.35 / 31.49
4    14      1 / 0         32.02         32.00         32.02 / 31.98
4    15      10 / 0        32.21         32.00         32.45 / 32.24
5    random  0 / 0         32.00         32.00         32.02 / 32.02
5    14      2 / 0         32.04         32.00         32.00 / 31.87
5    15      1 / 0         32.02         32.00         32.41 / 32.48
6    random  2 / 0         32.04         32.00         31.91 / 31.91
6    14      6 / 0         32.13         32.00         32.09 / 31.98
6    15      0 / 0         32.00         32.00         32.19 / 32.32
==== ======= ============= ============= ============= =====================

The present testbench's figure still moves with the rows written in a window
and read after it, so it reads 32.59 on seed 1 at latency 15 with no idle
cycle. ``signoff run --only design,bench`` at commit db822f6 passes all twelve
runs (``bench_fetch_cycles=16.01``, ``bench_gradient_fetch_cycles=32.59``), and
so does the four-state check.

Cost and what was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of commit 9a864c8 against 4a04c24 gives 160 more registers, 1,148
more cells and 143.9 um2 more area (25,643.4 to 25,787.3 um2 with the
macros). Commit db822f6 removes 15 of those flops, about 6 um2, and was not
synthesized again. The scan swap adds about 0.07 um2 a flop, so the layout
should grow by about 150 um2, which takes the routed utilization from 48.2%
to about 48.45%, close to the 48.5% that the routed design check allows.
Static timing of the two synthesized netlists with ideal clocks and no wires
gives the issue loop 333.5 ps before and 342.3 ps after, and the descriptor
queue's count 245.8 ps before and 221.6 ps after. No layout was run, so the
issue loop's 130 ps for B0a and the utilization are still to be confirmed on
a placed and routed design.

Write-back still runs about 20 tags behind in the gradient windows, since the
return SRAMs stay fully used. That no longer costs a gather cycle, but it
keeps slots busy longer.

After both changes
------------------

With the RTL of commit db822f6 and the testbench of commit 9ff672e, which
counts gather work, both runs sit on their bound: ``fetch_cycles`` 16.00 and
``gradient_fetch_cycles`` 32.00 at seed 1, every window with 0 to 2 or 0 to 3
idle gather cycles by the port counts, which is none within their error. The
first gradient window prints::

   random return latencies: 32.00 cycles per fetch (within 0.0045), 7039 row writes, 7041 beat reads, 0 to 2 idle gather cycles, in 14080 cycles
