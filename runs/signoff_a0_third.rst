Third full sign-off run of A0: the frozen outline
=================================================

The layout was rebuilt on the frozen outline at commit 4daffd8 (see
``rtl_freeze.rst``) and ``signoff run signoff/tcs.toml -j 8`` ran every check
on it, both modes at SS, TT and FF, in about 34 minutes.

Verdict: ``SIGNOFF FAIL``, 27 checks passed. The two throughput goals stay
open as before, and the check ``record`` failed because ``runs/signoff.csv``
still held the figures of the second run, on the larger core: setup slack
moved from +86.3 ps to +122.8 ps, beyond the 25 ps that the record allows.
Nothing else failed. The record is renewed by a run with ``--record`` on the
same layout.

Report lines
------------

::

    PASS  placement    4 of 4 items passed, 28 s
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed, 1860 s
    PASS  ir           2 of 2 items passed, 574 s
    PASS  drc          3 of 3 items passed, 987 s
    PASS  lvs          7 of 7 items passed, 232 s
    PASS  mutants      2 of 2 items passed, 1060 s
    OPEN  goals        1 of 3 items passed, 0 s
            fail bench_fetch_cycles: 16.01 (at most 16) [open: ...]
            fail bench_gradient_fetch_cycles: 32.28 (at most 32) [open: ...]
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.12281, recorded as 0.086287 (within 0.025)
    SIGNOFF FAIL tcs (not signed off): 27 passed; failed: record; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

=================================== ================== ==================
Figure                              Second (aa59ec1)   Third (4daffd8)
=================================== ================== ==================
Die                                 225.072 x 280.26   224.64 x 279.72
Utilization                         47.8%              48.2%
Setup slack, worst (func, SS)       +86.3 ps           +122.8 ps
Hold slack, worst (func, FF)        +1.5 ps            +7.3 ps
Port-register skew, worst (SS)      21.7 ps            31.8 ps (of 62.5)
Clock-pin slew at TT                47.0 ps            42.8 ps
Static IR drop, VDD / VSS           1.65% (worst)      1.63% / 1.71%
Router violations / DRC judged      0 / 0              0 / 0
Cells placed                        58,388             60,100
Power (workload, TT)                91.9 mW            92.0 mW
Coverage, lines / branches          100% / 99.1%       100% / 99.1%
Mutants, all / control              90% / 75%          90% / 75%
=================================== ================== ==================

The worst setup path is now the gather read staging into gather SRAM 3
(``u_gather.waiting_read_q`` to ``wd_in[214]``), and the worst hold path is
``fab_in[437]`` into the first pass-through stage at FF. Slack through the
SRAMs, power and IR drop rest on the typical-only SRAM views and the stated
macro powers, so they are estimates. The block is one flat level, so the
command's timing is its flat timing.

The mutant check left eight survivors on its default draw (three of 30 over
all modules, five of 20 in control logic), within its bars but each still to
be answered with a better test.

The project's own scripts ran on the same layout and passed: the placed and
routed design checks, the clock report at SS, TT and FF, the spare check, the
scan shift simulation of the final netlist and the four-state check of the
RTL. Each was also seen to fail on a bad input (``rtl_freeze.rst``). B0 was
not built or checked.

Fourth run, with the record renewed
-----------------------------------

The SDC change for the hand-off views (commit 0b15751) made the flow rebuild
from synthesis, and the placed and final DEF and netlists came out
byte-identical to those of commit 4daffd8. ``signoff run signoff/tcs.toml
-j 8 --record`` then ran every check on that layout again (about 40 minutes)
and wrote its figures to ``runs/signoff.csv``. Every figure equals the third
run's, and the verdict is ``SIGNOFF OPEN``: 27 checks passed and only the two
throughput goals are open.

::

    OPEN  goals        1 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tcs (not signed off): 27 passed; open: goals; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Fifth run, at the landing commit
--------------------------------

After the new testbench cases (``mutants.rst``) a last full run was made at
commit d59a28c on the same layout, without ``--record``, so that the record
was compared. Every figure equals the fourth run's, the mutant check reads 27
of 30 and 16 of 20, and the verdict is ``SIGNOFF OPEN``: 28 checks passed,
the record among them, and only the two throughput goals are open.

::

    PASS  mutants      2 of 2 items passed, 1131 s
    OPEN  goals        1 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN tcs (not signed off): 28 passed; open: goals; not applicable:
    frozen, antenna, rebuilt, levels, faults
