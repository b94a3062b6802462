RTL freeze and the frozen outline
=================================

RTL freeze is declared at commit 4daffd8. The RTL there is that of commit
d2cb52d, which the two full sign-off runs were made on, and it has not
changed since. From here on every RTL change needs a reason from a report, a
review or a failing test, written in its commit message.

Outline
-------

The outline was sized before freeze from the placed area and an expected
growth to routing. At freeze we took the routed layout of commit aa59ec1
instead, measured its cell area from the final DEF (fill and decap cells
aside, taps included), and sized the core for 48% at 1.25 tall to wide.

============================== ==================== ====================
Figure                         Before freeze        Frozen (4daffd8)
============================== ==================== ====================
Routed cells, um2              9,484.9 (aa59ec1)    9,637.9
Macros, um2                    19,614.8             19,614.8
Core, sites x rows             4,088 x 1,022        4,080 x 1,020
Core, um                       220.752 x 275.94     220.32 x 275.4
Die, um                        225.072 x 280.26     224.64 x 279.72
Die area, um2                  63,079               62,836
Utilization, placed / routed   46.2% / 47.8%        46.4% / 48.2%
============================== ==================== ====================

(9,484.9 + 19,614.8) / 0.48 = 60,624 um2 gives a width of 220.23 um. The
next multiple of four sites keeps the ratio exact: 4,080 sites and 1,020
rows, 60,676 um2, 47.96% for the area we sized it from.

Rebuild
-------

``make final gds equiv_final check_placed`` rebuilt the block on the new
outline from synthesis on (about five minutes), with the same RTL and
settings apart from the outline.

==================================== ================ ================
Routed figure (flow's own timing)    aa59ec1          4daffd8
==================================== ================ ================
Setup WNS at SS, sclk / fclk         +67.0 / +59.6    +60.6 / +57.4
Hold WNS at FF, sclk / fclk          +8.4 / +4.9      +8.3 / +8.2
Issue-loop setup slack at SS         233.7 ps         233.7 ps
Cells / delay cells                  58,388 / 6,845   60,100 / 8,325
SLVT share                           1.4%             1.7%
Router violations                    0                0
==================================== ================ ================

Hold repair on the smaller core added about 1,500 more delay cells, which
took the routed utilization to 48.2% rather than 48.0%. We keep the outline,
since it was sized as the specification says and the figure rounds to 48%.
The routed design check allows 47.5% to 48.5%.

The final netlist is equivalent to the RTL (``make equiv_final``), the
placed-design check passes on both the placed and the routed design, and the
clock report passes at SS, TT and FF.

Pictures
--------

Placement density of the frozen outline in 2 um squares, and the congestion
of a global route of the placed cells (both from the placed DEF of commit
4daffd8).

.. image:: place_4daffd8.png

.. image:: place_congestion_4daffd8.png

New checks
----------

The project's scripts were added or widened at freeze, and each was run once
on a bad input, made from the routed DEF or netlist of commit 4daffd8 or from
the RTL (``make scan_test check_routed_test check_spares_test
clock_report_test xcheck_test``).

================================ ======================== ==================================
Check                            On the routed design     On the bad input
================================ ======================== ==================================
scan shift simulation            SCAN PASS, 64 chains,    one flop of chain 5 bypassed:
(``make scan_final``)            22,614 bits compared     SCAN FAIL, 17 mismatches
SLVT share                       1.74%                    every RVT cell renamed SLVT:
(``make check_routed``)                                   92.88%, FAIL
outline aspect ratio             1.2500                   rows above y = 240 um dropped:
(``make check_routed``)                                   1.0797, FAIL
spare reach                      17.5 to 17.8 um          NAND2 spares of 50 clusters
(``make check_spares``)                                   renamed: 141.94 um, FAIL
spare share                      2.69%                    clusters from 50 on renamed:
(``make check_spares``)                                   1.26%, FAIL
clock skew, insertion, port      pass at SS, TT and FF    the placed design, without
registers and pin slew                                    clock trees: FAIL on every
(``make clock_report``)                                   clock
four-state check of the RTL      XCHECK PASS              wake valid register without
(``tests/xcheck/run.sh``)                                 its reset: XCHECK FAIL
================================ ======================== ==================================

The scan shift runs the netlist with the kit's cell models from an unknown
start. It shifts the ``fclk`` chains, then the ``sclk`` chains, then the
``fclk`` chains again, each clock alone, and compares every chain's output
with its input delayed by the listed length, inverted for an odd length. A
chain that is cut, too long or too short, or clocked by both clocks fails, and
so does a chain whose last flop is a synchronizer's first stage. The
simulation takes about a second, so CI runs it on the placed netlist too.

Changes after freeze
--------------------

Two RTL changes came after the freeze, each with its reason in its commit.
The shared descriptor-queue entry of gradient pairs (commits 9a864c8 and
db822f6) answers the idle gather cycles in the throughput record, and the
revision bits on tie cells (commit b7887f1) let B0 set its revision in metal.
A0 was laid out again on the same outline after both, at 48.36% routed
utilization (release sign-off record).
