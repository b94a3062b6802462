First synthesis at full size
============================

The first complete RTL (``WAVE_SLOTS`` = 32) was synthesized at the slow corner
with the flow's constraints. The figures below are those of commit e3e7daa,
whose log lines are kept in the tools folder; earlier builds of the same week
gave within 2% of them.

====================== ============
Figure                 Value
====================== ============
Cells                  66,800
Registers              23,304
Area with macros       30,238 um2
Standard-cell area     about 11,050 um2
Worst slack            -188 ps
Total negative slack   -15,754 ps
====================== ============

The plan expected about 7,500 um2 of synthesized cells. Flops alone were
about 6,800 um2, and the cell count carried about 15,000 inverters behind the
flops' inverted outputs. A first placement of this netlist read 55.1%
utilization against the 48% target, and 29 sclk scan chains held 770 flops
each against the limit of 512. Changing ``WAVE_SLOTS`` could not help,
since 24 slots still gave 62,151 cells.

Cause and fix
-------------

Most flops held state that the function did not need in flops. The two
256-entry tag stores (free list and returned queue, 4,096 flops), the slot
table's copy of each fetch word and execution mask (111 flops a slot), a
second write-buffer place and the register-file answer order queue were the
largest. The free list and the returned queue became one ring of 256 tags
in descriptor macro 1, the fetch word and the mask are read from the
fetch-word SRAMs at issue, and many hold multiplexers became clock gates. The
interface went to 64 scan chains (60 on ``sclk``, 4 on ``fclk``).

====================== =========== ===========
Figure (32 slots)      af5c124     d2cb52d
====================== =========== ===========
Cells                  67,435      40,343
Registers              23,304      13,560
Area with macros       30,241 um2  25,651 um2
====================== =========== ===========

The af5c124 column is the same RTL synthesized again with the flow's later
settings, which is why it differs slightly from the first table. The slot
count was then chosen as `cell_count.rst <cell_count.rst>`_ records.

Synthesis slack at this stage was pessimistic (ideal clocks, wires by fan-out
and no buffering of wide nets). The worst path ran from intake's
``words_slot_q`` through an adder carry with a fan-out of 10 into a slot's
beat count.
