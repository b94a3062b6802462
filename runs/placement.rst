Placement of A0 in the landing checks
=====================================

``make ci`` ran in a clean clone of commit 665dabc with an empty build folder,
as CI does (about 11 minutes on 8 threads). It reached the placed database and
passed all six of its steps: the function checks (lock, design and all
eleven bench runs passed; mutants open, see below), the four-state check, the
flow through placement with its stops on constraints, macros and supplies, the
placed-design check, the equivalence check of the placed netlist, and the
early sign-off.

.. image:: place_665dabc.png

Figures
-------

============================== ==================== =======================
Figure                         Value                Target
============================== ==================== =======================
Core                           220.752 x 275.940 um 1.25 tall to wide
Utilization (placed)           46.2%                48% after routing
sclk setup WNS, SS             +98.3 ps             about -60 or better
fclk setup WNS, SS             +305.0 ps            met
Issue loop setup slack, SS     145.0 ps             130 kept for B0a
sclk hold WNS, FF              -8.7 ps              repaired after the tree
Global-route overflow          0 gcells             0
SLVT share                     3.9%                 at most 28%
Scan chains                    64, 209 to 273 flops at most 512
Spare share                    2.94%                at least 2.5%
Farthest row site from a spare 17.8 um              20 um
Issue-loop spares to counters  0.6 to 1.4 um        5 um
Equivalence of placed netlist  EQUIVALENT           proof
Early sign-off                 5 of 5 passed        PARTIAL at best
============================== ==================== =======================

The timing figures use placement parasitics and ideal clocks, and paths
through the SRAMs rest on their typical-only views with the 10% derate, so all
of them are estimates. Hold is not repaired before the clock tree.

From the placed timing report::

    clock  corner  setup WNS  setup TNS   hold WNS   hold TNS
    sclk   ss           98.3        0.0       -6.5    -4939.6
    sclk   ff          307.9        0.0       -8.7    -5667.2
    fclk   ss          305.0        0.0        7.1        0.0
    fclk   ff          442.4        0.0       -0.4       -0.4

    credit_count      249.2  u_issue.credit_q* (7 registers)
    tag_count         288.7  u_issue.tag_count_q* (9 registers)
    pick              145.0  u_issue.u_arbiter.after_last_q* ... (66 registers)
    loop              145.0  kept 130

Congestion
----------

The global route estimate has no overflow. The fullest 5 um square reads
97.5% of horizontal capacity at (123.7, 152.8) um, on the west pin edge of
return macro 0, where the read data of the return group turns west; the
fullest vertical square reads 83.2% by the south-east corner of the gather
group. Over the return macros the horizontal tracks are nearly all M6.

.. image:: place_congestion_665dabc.png

What the run changed
--------------------

Before the flop cut, a working-tree snapshot of the RTL between commits
774775c and af5c124 (67,274 cells, no commit of its own) read 55.1% utilization and
770 flops in each of 29 ``sclk`` chains, and the issue loop kept 104 ps. The
RTL was changed (`first_synthesis.rst <first_synthesis.rst>`_) and the issue
loop's next values were precomputed so the send condition only selects. The
outline was then sized for 48% on the expected routed area, as the
specification derives.

============================ =========== ===========
Figure                       snapshot    665dabc
============================ =========== ===========
Utilization                  55.1%       46.2%
sclk chain length            770         209 to 210
Issue loop slack, SS         104 ps      145 ps
sclk setup WNS, SS           +50.9 ps    +98.3 ps
============================ =========== ===========

Not checked here
----------------

Clock trees, hold repair, routing, shift-mode timing at placement, and every
sign-off check beyond the early run. The mutant check caught 23 of 30 mutants
over all modules (26 needed) and 15 of 20 in control logic (14 needed); the
open item is listed in the pending list.
