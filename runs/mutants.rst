Mutant survivors answered
=========================

The mutant check of the third full sign-off run (commit 4daffd8) passed at
27 of 30 mutants over all modules and 15 of 20 in control logic, and a draw
with ``--seed 3`` caught only 25 of 30, under the bar of 85%. Each survivor
was read against the RTL line it names and the interface, and where a
specified behaviour changes, a case was added to an existing testbench run.
Each new case was seen to fail on a copy of the RTL with that one mutation
made by hand, from both an all-zeros and an all-ones start, and all twelve
runs pass on the unchanged RTL. All runs together take 4.1 s of simulation.

Caught by new cases
-------------------

============================== ================ ===========================================
Mutant                         Run              Case
============================== ================ ===========================================
seed 3 #0 (rr_arbiter.sv:82)   ``burst``        Eleven slots end their first word in one
and #27 (rr_arbiter.sv:33)                      burst while another slot's word load waits
                                                for the fetch-word SRAMs. The mutant grants
                                                two slots at once, one load never comes,
                                                and the watchdog fails the run.
seed 3 #92 (writeback.sv:129)  ``burst``        Sixteen descriptors queued while write-back
                                                drains returns, the tenth answered at once
                                                and taken from the queue eight entries
                                                behind its head, twice. The mutant loses
                                                the head entry and the write check fails.
default #110 (return.sv:254)   ``reset_sclk``   A reset while write-back is in the last row
                                                of the tag ring, then eight returns at once.
                                                The mutant trusts a row kept from before the
                                                reset, and write-back stops.
============================== ================ ===========================================

Not caught, and why
-------------------

- default #1 (writeback.sv:268): the mutated index is out of range, and the
  simulator that the check uses wraps it to the same word. A small test
  confirmed this, and no bench can catch it there.
- default #23 (gather.sv:203) and seed 3 #25 (gather.sv:128): at 32 slots the
  other 31 slots hold at most 62 rows, so two rows are always free when a
  slot asks. The only effect is a gather pick one cycle earlier, and that
  timing is free.
- default #28 (gather.sv:156), seed 3 #28 (rr_arbiter.sv:86), #106
  (gather.sv:127), #107 (gather.sv:154): they change only the gather order,
  which the interface leaves free.
- default #94 (return.sv:115): it shows only for a return sampled on the edge
  that makes its tag outstanding, with no other tag out. The RTL then writes
  the lane's old data and the mutant the beat's data. The interface now says
  that data is undefined (Interface of tcs, section Return slots).
- default #98 (return.sv:264), #103 (return.sv:277), #108 (return.sv:354):
  the tags stay right and only the tag ring's read timing moves, or, for #108
  with 255 tags out, the cycle a pair's first beat is picked. In all twelve
  runs from both start states the port traces equal those of the unchanged
  RTL. #103 was not proved equivalent; the argument rests on reading the
  RTL.
- seed 3 #19 (issue.sv:271): equivalent by reading. The issue picks are
  narrowed to one slot only while that slot is ready, so the mutated hold
  value is used only when every slot is allowed. Its traces also match.

Result
------

``signoff run signoff/tcs.toml --only lock,design,bench,coverage,mutants,gatesim``
at commit d4d0199 passes every check. The same draws as before:

========== ================== ==================
Draw       All modules        Control logic
========== ================== ==================
default    27 of 30 (was 27)  16 of 20 (was 15)
seed 3     27 of 30 (was 25)  18 of 20 (was 17)
========== ================== ==================

The seed 3 figures come from the same partial run on the branch that held
these cases before they were applied to main, with identical testbench
files.

Release 1.3 made each survivor of the default and seed 3 draws again by hand
and checked those outside the gather unit at their unit's ports. Survivor 103
is proved equal there, seed 3's survivor 17 of today's RTL is caught by the
pairs run's case ``completion_from_head``, and default 98 and 108 stay
undecided. The proofs, their methods and the draws of release 1.3 are in the
verification closure record of release 1.3, section Mutant survivors.
