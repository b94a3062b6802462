Release 1.1 sign-off of A0 and B0
=================================

This is the run behind release 1.1. We cloned commit bf97a2e into an empty
folder, with nothing in its build folder, and ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``. The one command synthesized A0, laid it
out to GDS, ran the equivalence, scan shift, hold-cell and view checks, built
B0 on A0's routed database with its three metal stages, ran every bad-input
test of the project's scripts and the B0 testbench, and then the two sign-off
configurations with signoff 1.6d. It took 1 h 45 min at eight threads. A0's
sign-off took 36 minutes, nearly all of it the clocks check.

The layouts are those of the closure runs: A0's DEF and B0's DEF have the
same checksums as the builds at commits 415545c and bf97a2e in the working
folder, on which the four extra DRC draws below ran.

Result
------

::

    SIGNOFF OPEN tcs (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tcs_b0 (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record

A0 passes every check but the new power goal::

    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 93.482 (at most 91.4)

The goal stays open in the pending list with its figure and cause: three
attempts in the layout moved the power by -0.25 to +0.16 mW, and the
saving that the workload shows, gating the idle fetch and ring SRAMs' clocks
with their enables, needs an RTL change (Hold cells, clock trees and power
for release 1.1, section Power). So A0 of release 1.1 is not signed off by
the command, while release 1.0's A0 was.

B0 passes every check but the same power goal (93.483 mW) and one item of
``frozen``::

    OPEN  frozen       7 of 8 items passed, 158 s
            fail layer/M1: 49 changes: _016364_ (VIA12 gone from 118.125 192.861),
            _030235_ (VIA12 gone from 204.849 236.709), _030321_ (VIA12 new at
            199.827 230.085), ...

Each change is a V1 via, not an M1 shape. The stages now keep the wiring of
every net they touch and route only its new branch (B0 routing that keeps the touched nets' wires), and ``make m1_b0`` in this run sorts the 49 nets: 25
created nets with the via on their spare driver's output, which has none in
A0, 22 existing nets with vias on spare inputs that they gained or lost, and
two nets counted only for a via off the spares: ``_016364_``, whose via left
the pin that B0a moves to a new net, and the revision tie ``_030235_``, whose
only wire ran over that pin. The XOR of B0's GDS against A0's on every layer through M1 is empty, and
the other seven frozen items and the four cell goals read no change. The row
stays a tool row in the pending list. B0's worst setup path, +43.9 ps at SS,
runs from B0a's spare flag flop ``spare_issue_count_flop_0`` into the slots'
counters; the issue loop keeps 174.5 ps at SS after B0a in the flow.

============================ =========================== ===========================
Figure, B0                   1.0 (470d902)               1.1 (bf97a2e)
============================ =========================== ===========================
verdict                      SIGNOFF OPEN (frozen M1)    SIGNOFF OPEN (frozen M1, power)
setup slack, SS              +76.6 ps                    +43.9 ps
hold slack, FF               +1.3 ps                     +4.2 ps
issue loop after B0a, SS     168.3 ps                    174.5 ps
frozen M1 changes            52 nets                     49 nets
nets rerouted                62                          59
power at TT                  93.4 mW                     93.5 mW
IR drop, VDD and VSS         1.46%, 1.49%                1.51%, 1.49%
coverage                     100%, 98.8%                 100%, 98.8%
============================ =========================== ===========================


Every test of the project's own scripts failed on its bad input in this run,
the new two among them::

    FAIL 4044 hold cells, over the budget of 100
    the breakdown fails over its hold-cell budget, as it must
    the M1 sort fails on a DEF cut short, as it must

Before and after
----------------

Slack is the worst over both modes and the three corners. Hold cells, their
classes, instances and spares come from the routed checks of each build.

================================= ======================= =======================
Figure                            1.0 (470d902)           1.1 (bf97a2e)
================================= ======================= =======================
A0 verdict                        SIGNOFF PASS            SIGNOFF OPEN (power goal)
setup slack, SS                   +76.6 ps                +70.9 ps
hold slack, FF                    +2.1 ps                 +4.9 ps
hold slack, SS and TT             --                      +11.5 ps, +10.3 ps
worst hold path                   ``tex_ret_data[113]``   ``fab_in[382]``
hold cells, all                   6,612                   4,044
  SRAM inputs                     275                     90
  pass-through stages             480                     424
  input-port registers            3,069                   3,489
  flop to flop                    6                       2
  scan inputs                     2,642                   35
  output ports                    140                     4
routed instances                  59,058                  56,544
cell area                         --                      9,169 um2
utilization                       48.36%                  48.01%
spare share                       2.80%                   2.93%
clock insertion, SS (sign-off)    --                      296.8 ps
clock insertion, FF (sign-off)    --                      180.3 ps
clock skew (sign-off)             --                      39.8 ps
port-register skew                19.7 ps                 22.5 ps
clock-pin slew, TT                42.0 ps                 43.0 ps
clock buffers                     1,129                   1,129
power at TT                       93.4 mW                 93.5 mW
  macros                          62.0 mW                 62.0 mW
  clock network                   4.7 mW                  4.7 mW
  sequential                      13.2 mW                 13.4 mW
  combinational                   13.5 mW                 13.4 mW
  leakage                         2.1 mW                  2.1 mW
IR drop, VDD and VSS              1.46%, 1.49%            1.51%, 1.49%
DRC, windows and markers judged   129, 0                  129, 0
coverage, lines and branches      100%, 99.1%             100%, 99.1%
mutants, all and control          90%, 80%                90%, 80%
================================= ======================= =======================

The 1.0 figures marked "--" were not read from its record. The hold cells of
1.0 are those of its layout rebuilt at 470d902, which reproduces the
release's DEF.

DRC over more windows
---------------------

The deck runs on 129 of the die's 644 windows of 10 um, drawn by the seed.
Four more draws ran on each revision, each with its own output folder
(``signoff run signoff/tcs.toml --only drc --seed N --out ...``, and the same
with ``signoff/tcs_b0.toml``), on the layouts of this release:

====== ========= ================= ========================= ================= =========================
Seed   Windows   A0 markers judged A0 stock markers          B0 markers judged B0 stock markers
====== ========= ================= ========================= ================= =========================
1      129       0                 66,590                    0                 66,597
2      129       0                 66,974                    0                 66,983
3      129       0                 72,706                    0                 72,712
4      129       0                 69,836                    0                 69,847
====== ========= ================= ========================= ================= =========================

The four extra draws cover 296 distinct windows of the 644 on each revision
(windows counted by their extent in the deck's input), so with the release
run's own draw 330 of the 644 windows of the die were checked. Stock markers are
those of the 13 or 14 rules that stock blocks break too, which sign-off does
not judge; no draw found a marker in a judged rule.

Not run
-------

The DRC deck was not run on every window of either revision. The shift
simulation runs without delays, and shift power and the IR drop in shift
were not analysed.
