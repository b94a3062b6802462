Cell count against WAVE_SLOTS
=============================

The RTL of commit d2cb52d was synthesized at three slot counts, with only the
default of ``WAVE_SLOTS`` in ``rtl/tcs.sv`` changed in a copy of the tree. Each
row is one run of ``make build/flow/1_synth.v`` at the default of four threads.
Area counts the standard cells and the 16 SRAM macros (19,610 um2).

============ ======== ========== ============ =========
WAVE_SLOTS   Cells    Registers  Area (um2)   Commit
============ ======== ========== ============ =========
24           36,839   12,896     25,201.0     d2cb52d
32           40,343   13,560     25,650.8     d2cb52d
48           46,164   14,915     26,530.8     d2cb52d
============ ======== ========== ============ =========

For comparison, the same run on commit af5c124, before the flops were cut,
gave 67,435 cells, 23,304 registers and 30,240.6 um2 at 32 slots.

Choice
------

We keep ``WAVE_SLOTS`` at 32, although 48 comes nearest the 50,000 cells that
the requirements estimate. The layout through placement (``make place``) of
both candidates gave these figures at SS.

============ ============ =============== ==================
WAVE_SLOTS   Utilization  Setup WNS (ps)  Issue loop (ps)
============ ============ =============== ==================
32           46.2%        98.3            145.0
48           47.9%        -89.9           87.3
============ ============ =============== ==================

At 48 slots the descriptor read into the write-port register misses setup, and
the issue loop keeps less than the 130 ps that B0a needs, because the pick
spans 48 slots. At 24 slots each slot reserves at most one gradient pair, so no
more than 48 of the 64 gather rows can be in use, and the full bench run, which
fills the gather buffer, cannot pass.

Neither placement went on to the clock tree or routing, so these figures do
not include hold repair.
