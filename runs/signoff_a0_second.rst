Second full sign-off run of A0
==============================

The layout was rebuilt with ``make place final gds`` in the kept build folder
at commit aa59ec1, with the slew repair against global routes (41db049) and
the M8 and M9 straps at 10.8 um (b8b153b). ``signoff run signoff/tcs.toml
--record`` then ran every check on it (49 minutes on 8 cores) and wrote
``runs/signoff.csv``.

Verdict: ``SIGNOFF OPEN``, 27 checks passed; open goals (the two throughput
figures in the pending list); not applicable frozen, antenna (the kit has no
antenna rules), rebuilt, levels, faults and record. The block is not signed
off while the goals stay open.

Report lines
------------

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        1 of 3 items passed
            fail bench_fetch_cycles: 16.01 (at most 16) [open]
            fail bench_gradient_fetch_cycles: 32.28 (at most 32) [open]
    SIGNOFF OPEN tcs (not signed off): 27 passed; open: goals

Before and after
----------------

=================================== ================ ================
Figure                              First (6cb5523)  Second (aa59ec1)
=================================== ================ ================
Setup slack, worst (func, SS)       +111.3 ps        +86.3 ps
Hold slack, worst (func, FF)        +1.6 ps          +1.5 ps
Clock skew / latency (SS)           45.9 / 287.0 ps  36.8 / 280.8 ps
Port-register skew                  19.4 ps          21.7 ps
Clock-pin slew at TT                47.5 ps          47.0 ps
Slew misses                         7                0
Static IR drop                      2.15%            1.65%
Router violations / DRC judged      0 / 0            0 / 0
Utilization                         47.8%            47.8%
Cells placed                        58,993           58,388
Power (workload)                    91.5 mW          91.9 mW
Coverage, lines / branches          100% / 99.1%     100% / 99.1%
Mutants, all / control              86.7% / 75%      90% / 75%
=================================== ================ ================

Slack through the SRAMs, power and IR drop rest on the typical-only SRAM views
and the stated macro powers, so they are estimates. The block is one flat
level, so the command's timing is its flat timing. Setup lost 25 ps, mostly on
the descriptor read into the write-port register, because the denser M8 and
M9 straps and the extra spare cells moved the placement; it keeps 86 ps.

Not checked by this run: the scan shift simulation through every chain (not
written yet), B0, and the release bars.
