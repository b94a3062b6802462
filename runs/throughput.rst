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
