First routed layout and full sign-off run of A0
===============================================

The layout was built with ``make place final gds`` at commit 6cb5523 in the
kept build folder (the route-stage scripts were being edited in the working
tree at the time, so the stage scripts may differ from that commit in detail),
and ``signoff run signoff/tcs.toml`` then ran every check on it (49 minutes on
8 cores). The bench in that run was the working tree of the testbench while
its twelfth run was being added.

Verdict: ``SIGNOFF FAIL``, 24 checks passed; failed mutants, ir, electrical
and goals; not applicable frozen, antenna (the kit has no antenna rules),
rebuilt, levels, faults and record.

Report lines
------------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  constrained  19 of 19 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 7 pins over; worst hold18408/Y 0.4019 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.0891 % (at most 2), 14.6 mV at u_return.gen_lane[2].lane_q[105] (222.075, 106.11)
            fail drop/VSS: 2.1473 % (at most 2), 15 mV at hold13116 (222.642, 98.82)
    FAIL  mutants      2 of 3 items passed
            fail pending/all: nothing fails under the pending row tcs:mutants:all: remove the row
    FAIL  goals        1 of 3 items passed
            fail bench_fetch_cycles: 16.01 (at most 16)
            fail bench_gradient_fetch_cycles: 32.28 (at most 32)

Figures
-------

=================================== =================
Figure                              Value
=================================== =================
Setup slack, worst mode and corner  +111.3 ps (func, SS)
Hold slack, worst mode and corner   +1.6 ps (func, FF)
Clock skew / latency                45.9 ps / 287.0 ps (SS)
Port-register skew                  19.4 ps
Clock-pin slew at TT                47.5 ps (at most 60)
Router violations / DRC             0 / 0 judged (61,799 markers in rules stock blocks break too)
Utilization                         47.8%
Cells placed                        58,993 (7,214 hold cells)
Power (workload)                    91.5 mW, of which macros 61.5 mW
Static IR drop                      2.15% (VSS), 2.09% (VDD)
Coverage                            100% of lines, 99.1% of branches
Mutants                             86.7% of 30, 75% of 20
=================================== =================

Every slack through an SRAM rests on its typical-only view with the 10%
derate, and the SRAM power is only the stated macro figure, so the timing
through the macros, the power and the IR drop are estimates.

Causes and fixes
----------------

The pending row for the mutant score named an item that had started to pass,
since the testbench had just been sharpened against the survivors, and the
check fails a stale row. The row was removed.

Seven outputs of hold cells inserted on the routed design drove wires longer
than the placement estimate, and slew reached 402 ps against 320. The route
repair now works against the new global routes with 20% in hand (commit
41db049).

The static drop peaked at the east edge beside the return group, where eight
return macros at 1.6 mW each sit far from the supply pins. The M8 and M9
straps went from a 21.6 um to a 10.8 um pitch (commit b8b153b). A trial layout
with them read 1.65% in a ``--only power,ir`` run. A trial that also halved
the M7 pitch lost 35 ps on the pass-through at global route, since the bus
runs on M5 and M7, and was dropped.

The two throughput goals stay open (see the pending list).
