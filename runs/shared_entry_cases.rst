Directed cases for the shared descriptor-queue entry
====================================================

Since commit 9a864c8 both descriptors of a gradient pair share one entry of
the 16-entry descriptor queue. The entry holds the first tag and the second
tag, each with its own live bit, and write-back matches the first tag of
entries whose first is live and the second tag of entries whose second is
live. In A0 the newest entry can wait for its second tag while the second
beat waits for a credit or a return slot, and that second beat takes its
header from the request register instead of the fetch-word SRAMs. The review
of that change gave four failing cases, which are now directed cases of the
testbench at commit 1a1469c, on the RTL of commit db822f6.

How the cases reach their state
-------------------------------

The testbench sees only the ports, so it arranges the queue places and tags
from the order that Plan of tcs gives. Tags are taken in the order they were
freed (section Return and the tag ring), and each plain beat or pair takes
the next of the 16 queue places in ring order. The pairs run first sends
256 plain filler beats and holds their returns, so that every tag is out.
Each filler return that the bench releases then frees exactly one tag, and
exactly one beat can leave on it. Credits come back only when the bench
grants them. With one clause sending at a time, a case counts queue places
from that clause's beats. Setup checks fail the run when a beat does not take
the tag or the place that the case needs.

For case 2 the texture model answers a coordinate beat before its gradient
beat is sent, with the gradients that the register file holds. The
interface allows returns in any order.

We confirmed each state with a scratch copy of the testbench (not committed,
since the bench must not look inside the block) that printed every push,
write-back pick, queue store and fetch-word access together with the queue's
live bits and tags. Cycles are sclk cycles of seed 1 in A0, built by the
project's bench script. Sign-off builds the bench with its own simulator
command, where unknown values start differently, so its tags and cycles
differ (pair A on 8f and 89, for example), but a trace built that way showed
every case reaching the same entries and states.

=================================== =========== ========= ==================================================================
Case                                Run         Revisions State seen in the scratch trace
=================================== =========== ========= ==================================================================
1. Stale second tag. A clause       ``pairs``   A0, B0    Pair A on tags 31 and 2c in entry 15, written and left at
of a gradient, a plain and a                              7332. The plain beat P took 2c into entry 0. Pair B's first
gradient word puts pair B sixteen                         beat (tag 42) went into entry 15 at 7577, was written, and the
entries after pair A, and P                               entry waited at the head for a credit. P's return reached
takes A's second tag                                      write-back at 7594 while entry 15 still held 2c as its second
                                                          tag, not live. B's second beat then took 2c.
2. Both tags of an entry equal      ``pairs``   A0        The first beat took the last free tag 10 into entry 0 at 7022,
                                                          and the entry waited at the head for a return slot. Tag 10 was
                                                          answered, written back at 7039 and freed, and the second beat
                                                          took 10 at 7044, so entry 0 held 10 twice. The completion on 10
                                                          was counted at 7049.
3. Header while the second beat     ``pairs``   A0, B0    The plain word's last beat reached the pins at 8099 and the
waits. A plain and a gradient                             pair's first beat at 8100. With the pair open, the plain
clause alternate, and the plain                           slot's word load read bank 1 at 8099 and intake wrote a header
word's last beat is followed by                           and a word beat at 8115 and 8116. The second beat reached the
a pair                                                    pins at 8159. In B0 the word load read the SRAMs at 8570,
                                                          between the pair's beats at the pins at 8571 and 8572.
4. Gradient burst. Twelve           ``burst``   A0, B0    Ten pairs and a first beat reached the pins one a cycle from
pairs queued behind 64 returns,                           7453 to 7473, into entries 0 to 10, with nothing written to the
credits granted for 21 beats                              macro. Intake wrote a header and a word beat at 7452 and 7454,
                                                          in cycles of second beats. Entry 10 waited for its second tag
                                                          behind older queued entries while write-back went on. The
                                                          completion on 65 was taken from entry 3 by its second tag at
                                                          7490, and the answer on 69 from entry 5 by its first tag at 7491.
=================================== =========== ========= ==================================================================

The cases are the tasks ``stale_second_tag``, ``pair_on_one_tag``,
``second_header_under_loads`` and ``pairs_from_queue`` of the testbench.
Case 1 (pair B) and case 2 also cover a pair whose second beat waits while
its entry sits at the head, and case 4 an entry that waits behind older
ones. The splits need A0. In B0 case 2 checks that
the pair waits whole with one free tag and leaves with two, case 1 has P
answered after B has left, and cases 3 and 4 run without a split.

The scoreboard compares bits 1087 to 1032 of every request beat with the
model's header, which is every field but the tag, and checks the tag for
reuse. Every write and every count is checked against the model as before.

Bad inputs
----------

Each fault was planted in a scratch copy of the A0 RTL. We ran the twelve
runs of the present testbench and of the testbench of commit c9a3a96, and a
scratch testbench whose pairs and burst runs hold only the directed cases,
one case a run, to see which case fails.

=============================================== ========== ========== ==========================================================
Fault                                           Old bench  New bench  Directed case alone
                                                (runs      (runs
                                                failing)   failing)
=============================================== ========== ========== ==========================================================
F1 second tag matched without its live bit      12         12         every case, on the first return of tag 00, which matches
                                                                      second tags never written since reset
F2 second tag matched while the entry is in     11         11         case 1 at P's return (the write port idles with P's
use                                                                   return waiting), and case 2
F3 second tag matched by the waiting newest     4          4          case 1 at P's return, and case 2
entry
F4 first tag matched without its live bit       0          1          case 2 at the completion on the shared tag (a write with no
                                                                      return waiting, the first beat's data written twice)
F5 second header rebuilt from the fetch-word    10         10         case 3 at the second beat, and case 4
SRAM output, held after every access
F6 the same, held after reads only              10         10         case 3 alone, at the second beat after the word load
F7 entry popped after its first descriptor      9          9          cases 1 and 3, when the held returns drain after them
F8 a completion taken from the queue keeps the  6          7          case 4 (a write for the completion)
thread mask
F9 a completion taken from the queue clears     2          3          case 4 (the first beat's write never comes)
the first beat's live bit
F10 a completion taken from the queue leaves    0          0          none
its live bit set
=============================================== ========== ========== ==========================================================

Lines from the logs of the new bench::

   F4   +test=pairs: BENCH FAIL at sclk cycle 7051: write to 12cb8 with mask 99999999, but no return waits for write-back
   F3   (case 1 alone) BENCH FAIL at sclk cycle 1016: write port idle with the return of tag 0f waiting, 4 edges after the last return beat with rf_wr_ready high
   F6   (case 3 alone) BENCH FAIL at sclk cycle 1021: request beat 15 of clause 0109 (word 0, group 7,   gradient beat): header 6e2e560122fcab, expected 6e2ffe0122fcab

F4 is the one fault that only the new cases catch. The other faults also
break the random traffic of several runs, because second tags left at zero
after reset, word loads between the beats of a pair and completions taken
from the queue are common there.

F10 survives. Its stale live bit only makes the head write an empty
descriptor at the completion's tag once more, and the tag's next beat always
sits in a later entry, so its descriptor is written after that. It would show
only if the tag were reissued and answered while the old entry was still
queued, which needs an empty free list while write-back keeps the descriptor
macro busy. No case reaches that.

Cost
----

``signoff run --only design,bench`` passes at commit 1a1469c with the twelve
runs taking 14.95 s of simulation, against 14.36 s for commit c9a3a96 on the
same machine. Both were taken while the machine was shared with other work,
which is why they exceed the 11.8 s of the plan. The pairs run grows from about 8,200 to
10,600 sclk cycles and the burst run from 7,500 to 8,300. ``make b0_bench``
passes all twelve runs at commit 1a1469c. The pairs and burst runs pass in
both revisions at seeds 1 to 6.

``signoff run --only mutants,coverage`` at the same commit passes:

======================== ================== =================
Check                    Commit 3482340     Commit 1a1469c
======================== ================== =================
mutants, all modules     27 of 30           27 of 30
mutants, control logic   16 of 20           16 of 20
line coverage            100%               100% (630 of 630)
branch coverage          99.1%              99.1% (329 of 332)
======================== ================== =================

The seven survivors sit on the lines that the record of answered mutant
survivors explains (its write-back line 268 is line 334 since commits
9a864c8 and db822f6). Mutant 110 (the waiting flag held at 1 after the second
tag joins) is caught by the burst run.

Not reached or not checked
--------------------------

- In case 1, pair B's first descriptor was already in the macro when P's
  return came, since write-back was idle, so the entry held a stale second
  tag with neither tag live. The state with B's first descriptor still live
  was not reached. P's descriptor went through the macro, never the queue.
- In case 2 the second descriptor reached the macro before the completion
  came, so the completion did not find the entry in the queue.
- The traces confirmed the states at seed 1 only, in both builds. The other
  seeds pass the setup checks, which see the tags and beat counts but not
  the queue places.
- The faults were planted in the A0 RTL only, and the B0 bench was not run
  on them.
