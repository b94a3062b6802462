B0 testbench
============

The B0 testbench is the A0 testbench with revision B0 selected
(``eco/b0/tb.patch``), run on the B0 copy of the sources by ``make b0_bench``.
Plan of tcs, section B0 testbench, lists what the revision changes and the
cases behind it.

Result
------

All twelve runs pass on the patched RTL at commit de295e4, in the
simulator that ``make b0_bench`` uses and, by hand, in Verilator as sign-off
builds the bench, at seeds 1 to 3::

   FIGURE fetch_cycles 16.00
   +test=workload: BENCH PASS
   FIGURE gradient_fetch_cycles 32.09
   +test=gradient: BENCH PASS
   FIGURE wake_latency_cycles 5
   +test=latency: BENCH PASS
   +test=pairs: BENCH PASS
   ...
   +test=burst: BENCH PASS

In ``pairs`` at seed 1, 832 gradient pairs were sent and none waited
between its beats, against 279 of 688 in A0. In the stretch with credits
returned one at a time at CREDITS of 2, every beat that waited for the
counts to reach two left exactly 4 cycles after the credit that brought them
there, the bound of Interface of tcs, section Revision B0. The A0 testbench
passes the same cases on the A0 RTL (sign-off's ``design`` and ``bench`` at
commit de295e4, 11.8 s of simulation for the twelve runs).

The first B0 run of ``pairs`` failed its own setup check: with the texture
model holding all but one return slot back, return slots never ran out,
because a pair holding the pick waits for two slots and keeps the last one
free. The check now asks for 255 outstanding beats in B0. In Verilator the
first run of ``ooo`` failed on its setup check that every kind of spurious
return is sent: a pair holding the pick with one credit left kept the block
from running dry of credits, so no tag was ever safe to return unsent. The
run now also returns such tags with issue disabled, in both revisions.

Bad inputs
----------

============================================= ============================= =====================================================
Input                                         Runs                          Result
============================================= ============================= =====================================================
A0 RTL, revision number 0xB0                  pairs, config, ooo,           all fail: a pair split in the first three, STATUS[1]
(``make b0_bench_test``)                      reset_sclk                    zero after a spurious return at edge 4 in reset_sclk
A0 RTL, unchanged (by hand)                   every run                     all fail on ID reading 0xA0
B0 RTL, spurious flag not reset (by hand)     pairs, config, ooo,           reset_sclk fails, the first read after the reset
                                              reset_sclk                    reads STATUS[1] set
B0 RTL, flag not cleared by a read (by hand)  pairs, config, ooo,           config and reset_sclk fail on STATUS[1]
                                              reset_sclk
B0 RTL, pair needs three credits (by hand)    pairs                         fails, no beat within 4 cycles of two credits and
                                                                            two return slots coming free
B0 RTL, bench bound at 3 cycles (by hand)     pairs                         fails, so the 4-cycle bound is met exactly
============================================= ============================= =====================================================

Not checked
-----------

B0's sign-off, its gate-level simulation, coverage and mutant checks have
not been run. A B0 RTL in which round-robin moves past a waiting pair, the
failing case of review case R2-2, was not built. The bench would see it only
through its fairness bound of eight beats per slot, not through the
4-cycle bound, since the gathered stretch gives every slot a single beat or
pair.
