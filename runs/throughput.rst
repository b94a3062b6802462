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
