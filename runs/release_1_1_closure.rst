Hold cells, clock trees and power for release 1.1
=================================================

Release 1.0 (commit 470d902) carried 6,612 hold cells in 59,058 routed
instances and drew 93.4 mW at TT in the workload run. Release 1.1 holds the
block to at most 4,500 hold cells and 91.4 mW, on the same RTL and
constraints. Every run below is a full layout from the placed database of
470d902, which the later commits reproduce byte for byte (same DEF checksum
after the stitch and after placement), so the runs differ only in the stages
from the clock trees on. A layout takes about 2.5 minutes at 4 threads for
the routing stages.

Hold cells are counted by ``make hold_cells`` at FF. Its classes are those of
``hold_cells.rst``. The "least slack" column is the smallest hold slack at FF
of the endpoints in the input-port class, as the breakdown reads it, in a
session that loads FF alone, as sign-off does. Power is
``signoff run signoff/tcs.toml --only power`` on each layout.

The 1.0 layout
--------------

=========================== ========================
Class                       Cells at 470d902, rebuilt
=========================== ========================
SRAM inputs                 275
pass-through stages         480
input-port registers        3,069
flop to flop                6
scan shift (SI)             2,642
output ports                140
all                         6,612
=========================== ========================

The hold-cell record gave 7,605 for the layout of commit 6a59c90; rebuilt at
470d902, the breakdown counts 6,612.

================== ======= ======== ========== ============= =============== =========== =======
Power at TT (mW)   all     macros   clock      sequential    combinational   leakage     source
================== ======= ======== ========== ============= =============== =========== =======
470d902            93.40   61.96    4.73       13.21         13.50           2.09        power run
================== ======= ======== ========== ============= =============== =========== =======

By instance, the 16 macros draw 42.0 mW (34.5 mW of it their clock pins,
every cycle) and 20 mW more comes from the per-macro figures in the
configuration. The flops draw 13.2 mW, 3.6 mW of it the 1,088 pass-through
flops that ``fclk`` clocks every cycle; the clock buffers 4.6 mW, the hold
cells 0.83 mW and the 301 clock gates 0.13 mW.

Runs
----

===== ================================================= ====== ======= ====== ====== ===== ===== ======== ============== =========
Run   Change against the one before it                  All    SRAM    Pass   Input  Scan  Other Least    Setup SS (ps)  Power
                                                                                                  slack
===== ================================================= ====== ======= ====== ====== ===== ===== ======== ============== =========
1.0   as released                                       6,612  275     480    3,069  2,642 146   9.6      +53.6          93.40
1     chains reordered after the trees                  5,629  432     433    4,470  80    214   5.0      --             --
2     1 with the 301 clock gates sized up               6,590  1,498   444    4,481  42    125   5.5      +82.7          --
4     own trunk, builder under 16 regions (stopped)     --     --      --     --     --    --    --       --             --
6a    1 with ends padded only below the margin          3,446  90      429    2,885  32    10    -6.6     +54.3          --
6b    2 with ends padded only below the margin          4,328  1,030   443    2,835  16    4     -1.0     +82.9          --
7a    6a repaired at FF and SS in separate sessions     4,440  90      429    3,877  37    7     8.5      -45.9          --
9a    6a with the SPEF read for each corner             3,446  90      429    2,885  32    10    -6.6     +54.3          --
10a   9a with the SDC read after the parasitics         4,044  90      424    3,489  35    6     9.0      +62.7          93.48
10b   10a with gates sized and SRAMs fed a level higher 4,259  868     406    2,957  22    6     9.3      +79.6          93.64
11    10a with the tree's slew aim at 60 ps             4,650  --      --     --     --    --    --       --             93.24
===== ================================================= ====== ======= ====== ====== ===== ===== ======== ============== =========

Run 10a is what commits 0abb741 and 5b1d263 build. Runs are numbered as
they were made. Run 3 stopped at the clock stage: the builder with BUFx16f and
BUFx24 added and leaf clusters of 24 or 40 sinks kept eight levels and a mean
of 183.7 and 189.8 ps at FF, against 180.0 ps. Run 5 is run 2 routed, and
run 8 is 10b before the repair fix (4,830 cells).

Scan order (run 1)
~~~~~~~~~~~~~~~~~~

The stitch joins neighbours before the trees exist, and 2,642 scan inputs
needed a delay cell because the flop feeding them sat on a later leaf. With
the chains taken in tree order after the tree is built, scan inputs needed
80 cells, and 35 in run 10a. The chain count, the domains and the 512-flop
limit stay. The input-port class grew by 1,400 cells in the same run, which
runs 6 to 10 traced to the hold repair rather than to the chains.

Own trunk (run 4)
~~~~~~~~~~~~~~~~~

A BUFx24 at the pin, one at the centre of the flops, four BUFx24 at the
quarters and sixteen BUFx16f at regions of equal flop counts, found by
halving the flops across their longer side; the builder then got the
sixteen region nets, the 301 gated nets and ``fclk`` with ``-clk_nets``. The
builder's subtrees took 36 to 104 ps at SS, each balanced alone, and the
trunk's unbuffered M5 wires of up to 140 um came on top::

    figure sclk_insertion_mean_ps 247.2
    figure sclk_insertion_min_ps 158.5
    figure sclk_insertion_max_ps 332.7
    figure sclk_skew_ps 174.2
    FAIL sclk: 424 port registers lie over 62.5 ps from the mean, worst u_return.gen_lane[4].lane_q[59]$_DFF_P_ at 85.4 ps

Balancing sixteen regions and 301 gated branches by hand, and buffering the
trunk, would bring it back toward the builder's own tree, whose latency is
set by the gated branches (a gate, then up to three buffer levels). We
stopped there and kept the builder's tree.

Clock gates sized up (runs 2, 6b, 10b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL's ``ICGx1`` takes 38 to 46 ps at FF to drive the tree below it.
Swapped for ``ICGx8DC_ASAP7_75t_L``, the tree lost 319 of its 1,069 buffers
and its mean latency at FF fell from 186.9 to 180.0 ps after the tree, but
the SRAMs, hung on buffers above the register leaves, lost their lead
(gather SRAMs from 15 to 25 ps ahead of the mean to 4 ps behind), and the
SRAM inputs took 1,000 to 1,500 hold cells. Feeding the SRAM buffers one
level higher (10b) won part of it back. The clock network drew more, not
less (5.10 mW in the buffers and 0.41 mW in the gates, against 4.61 and
0.13 mW), so the sizing was reverted.

The hold repair (runs 6 to 10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run 1 the repair gave ``tex_ret_data[113]``, whose hold slack at FF was
+11.1 ps before the repair, a buffer and a delay cell, and ended at +43.1 ps.
The repair pads ends that meet the margin narrowly and aims past it unless
told not to, so run 6 padded only the ends below the 8 ps margin, and only
up to it. That cut the cells to 3,446, but the breakdown then read an input
6.6 ps short of hold at FF where the flow read +7.1 ps:

================================= ========================== ==========================
Same path, rf_rd_data[779]        session as the flow        FF alone, as sign-off
================================= ========================== ==========================
reference register                u_slots ... row_first_q[0] u_return ... lane_q[101]
its early arrival at FF           171.3 ps                   157.7 ps
hold slack                        +7.1 ps                    -6.6 ps
================================= ========================== ==========================

The reference register is picked when the SDC is read, the one nearest the
mean arrival. Both sessions read the SDC before the parasitics, so each
picked it on ideal wires, and the two picks lay 14 ps apart once the wires
were extracted. Repairing each corner in a session of its own (7a) matched
sign-off's corner but let a delay cell at FF land on ``rf_wr_ready``, whose
other path into ``u_writeback.queue_count_q[4]`` then missed setup by
45.9 ps at SS. Reading the SPEF for each corner by name (9a) changed
nothing, since the pick comes first. Reading the SDC after the parasitics
(10a) made the pick on extracted wires, in both sessions alike: every class
of the breakdown then reads at least 9 ps at FF, the flow's own figures
agree with it, and the count is 4,044. The 1.0 layouts had hidden the same
fault under the padding.

============================ ================ ================
Run 10a against 1.0          470d902          10a
============================ ================ ================
hold cells                   6,612            4,044
routed instances             59,058           56,544
spare share                  2.80%            2.93%
setup at SS (flow)           +53.6 ps         +62.7 ps
hold at FF, least by class   +8.3 ps          +9.0 ps
issue loop at SS             175.1 ps         175.1 ps
sclk insertion at FF, mean   176.9 ps         177.1 ps
sclk skew at FF              39.1 ps          39.6 ps
clock buffers                1,129            1,129
============================ ================ ================

Power
-----

================== ======= ======== ========== ============= =============== =========== ============
Power at TT (mW)   all     macros   clock      sequential    combinational   leakage     hold cells
================== ======= ======== ========== ============= =============== =========== ============
470d902            93.40   61.96    4.73       13.21         13.50           2.09        0.83
10a                93.48   62.00    4.74       13.37         13.37           2.10        0.67
10b                93.64   61.99    5.50       12.81         13.33           2.09        0.83
11                 93.24   --       --         --            --              --          --
================== ======= ======== ========== ============= =============== =========== ============

The 2 mW are not found in the layout. The hold cells that went took 0.16 mW
with them, lost again in the spread between two routings. A tree of fewer,
larger cells (10b) drew more. A slew aim of 60 ps (run 11: 939 buffers)
saved 0.25 mW and took 4,650 hold cells, over the budget. Of the rest, the
macros' clock pins are 34.5 mW, every cycle.

Clock-gating coverage is 86% of the ``sclk`` flops, and the gates that stay
open are those of the data that moves (return lanes 2.0 mW, gather slices
1.8 mW, write-back lanes 1.4 mW). The SRAMs are enabled in the workload run
for 98% of cycles (gather, descriptor), 99% (return), 55% (fetch) and 36%
(descriptor ring), counted on the RTL with the workload run's stimulus.
Gating the clock of the two fetch SRAMs and the ring SRAM with their enables
would save about 3.3 mW (their clock pins' 2.16 mW each for the idle share).
We put such gates into a copy of the synthesized netlist: the equivalence
check compares a macro's clock pin as an output and rejected all 16
(``Found difference for PO: u_sram_fetch.u_fetch_sram_0.clk``), since it
cannot know that an SRAM without its enable holds its state. The gates
therefore belong in the RTL of the SRAM wrappers, which this release keeps
frozen. The power goal stays open in ``signoff/pending`` with 93.5 mW.

Not run
-------

The trunk of run 4 was not taken to routing. The power of runs 1, 2, 6 and
7 was not measured. The gate-sizing runs were not sized by fanout.
