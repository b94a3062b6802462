Release sign-off of A0 and B0
=============================

This is the run behind release 1.0. We cloned commit 470d902 into an empty
folder, put nothing in its build folder, and ran ``make signoff
SIGNOFF_FLAGS=--record``. The one command synthesized A0, laid it out to GDS,
ran the equivalence, scan shift and view checks, built B0 on A0's routed
database with its three metal stages, then ran every bad-input test of the
project's scripts, the B0 testbench, and the two sign-off configurations with
signoff 1.6d. It took 1 h 40 min at eight threads, about 30 min of it for each
sign-off configuration.

The layout is the one that the A0 candidate of commit ab1711d gave: the same
cell count, slack and spare figures, and B0's spare list differs only in its
header line. The sign-off figures below were written to ``signoff.csv`` by
this run.

An earlier full ``signoff run`` of A0 alone on the candidate layout, without
the record option, failed only on the record check, since the recorded setup
slack was still the fifth run's +122.8 ps against +76.6 ps now. Every other
check passed with the figures below.

Result
------

::

    SIGNOFF PASS tcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tcs_b0 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

A0 is signed off. B0 passes every check but one item of ``frozen``::

    OPEN  frozen       7 of 8 items passed, 200 s
            fail layer/M1: 52 changes: _016364_ (VIA12 new at 117.855 192.393),
            _030214_ (VIA12 gone from 203.175 239.031), ...

Each change is a V1 via that a rerouted net added on a cell's M1 pin, or
dropped from one. A spare gate's output pin carries no via in A0, so a change
that uses any spare gate adds at least one. The M1 and V0 masks themselves do
not change: the XOR of B0's GDS against A0's on every layer through M1, which
the same run made, is empty::

     18/0   V0                                          0 shapes     0.000000 um2
     19/0   M1                                          0 shapes     0.000000 um2
     19/251 M1 pin                                      0 shapes     0.000000 um2
    XOR PASS

The row stays in the pending list with a reason that starts with "tool:". It
was first met with signoff 1.2 on B0 of commit 8803a97 and gave the same 52
changes with 1.6d here. The other seven frozen items (ports, clock tree,
placement, base layers, pins, pin order, outline) show no change, and the four
goals on added, removed, resized and moved cells read 0.

Before and after
----------------

"Fifth run" is the last full sign-off before this one (commit d59a28c, layout
of commit 4daffd8). Slack is the worst over both modes and the three corners.

======================== =========================== =========================== ===========================
Class of check           Fifth run, A0 (d59a28c)     This run, A0 (470d902)      This run, B0 (470d902)
======================== =========================== =========================== ===========================
Verdict                  SIGNOFF OPEN, 28 pass       SIGNOFF PASS, 28 pass       SIGNOFF OPEN, 28 pass
Goals                    2 of 4 missed (16.01,       4 of 4 (16, 32, 5 cycles;   8 of 8 (A0's four and no
                         32.28 cycles)               62,836 um2)                 cell added or changed)
Frozen against A0        --                          --                          7 of 8, M1 vias (tool row)
Setup at SS              +122.8 ps                   +76.6 ps                    +76.6 ps
Hold at FF               +7.3 ps                     +2.1 ps                     +1.3 ps
Clock-pin slew at TT     42.8 ps                     42.0 ps                     42.0 ps
Port skew, sclk at SS    31.8 ps (window 62.5)       19.7 ps                     19.7 ps
IR drop VDD / VSS        1.63% / 1.71%               1.46% / 1.49%               1.46% / 1.49%
Power at TT              92.0 mW                     93.4 mW                     93.4 mW
Equivalence, RTL         pass                        pass                        pass (patched RTL)
DRC, LVS, routing        pass                        pass                        pass
Coverage, lines/branches 100% / 99.1%                100% / 99.1%                100% / 98.8%
Mutants, all/control     90% / 80%                   90% / 80%                   90% / 80%
Synthesized cells        40,327                      40,981                      40,800
======================== =========================== =========================== ===========================

The setup slack fell because the worst path is an input budget, from
``rf_wr_ready`` to the write-back queue count, and the layout moved with the
shared queue entry and the higher SRAM clock feed. The issue loop, which B0a
uses, keeps 175.1 ps in A0 and 168.3 ps after the B0 stages (flow timing at
SS), against the 130 ps that B0a needs.

The worst hold in A0 is +2.1 ps at FF, from ``tex_ret_data[113]`` into a
return lane register; B0's is +1.3 ps on the same path. A top that times the
block flat may read a few ps worse than the block alone, so this margin is
thin (Integrating tcs, Port timing).

The two throughput goals are met because the bench now measures gather work
over long windows and the shared queue entry took away the idle gather cycles
of gradient pairs (throughput record).

Project scripts
---------------

Every bad-input test ran in the same command and failed as it must: the scan
shift, routed-design and spare checks, the clock report, the four-state check,
the throughput measurement (an RTL copy that wastes one gather cycle in 500),
the B0 testbench on A0's RTL (fails all four runs that look for B0's
behaviour), the hold-cell breakdown, the hand-off SDC check (an SDC that
sources a file, and one with an input delay raised) and the GDS XOR (a cell
moved, an M1 shape changed, a layer missing). Then the checks themselves
passed on the built layouts: the B0 testbench on the patched RTL, the
four-state check, the hand-off SDC of both revisions at every mode and corner
(66,086 endpoint slacks equal to the flow SDC's in A0), the scan shift of both
final netlists through all 64 chains, and B0's XOR.

What was not run
----------------

The DRC deck ran on 129 of the die's 644 windows, the sign-off command's
default draw; no other draw was run. The 65,855 markers in the 14 rules that
stock blocks also break are not judged by the command and were not read one by
one. The protocol models (``make model``) are not part of ``make signoff``.
