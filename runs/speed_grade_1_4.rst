Release 1.4 speed-grade record
==============================

Release 1.4 closes one layout of A0, and B0's metal changes on it, at
``sclk`` 900 MHz (1.111 ns) at SS, so that the same GDS signs off at 800 MHz
and at 900 MHz. The RTL is that of release 1.3. The constraints take the
period from one table of speed grades, synthesis and layout close the
900 MHz grade, and four sign-off configurations time A0 and B0 at each grade
(``tcs``, ``tcs_900``, ``tcs_b0``, ``tcs_b0_900``).

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
bb29922 into an empty build folder, at 8 threads, ran for 2 h 23 min. It
built both revisions to GDS with the views of both grades, ran the project's
scripts and their bad inputs, then the four sign-off runs side by side at 4
threads each, the shift power runs of both revisions and the timed scan
shift. Two steps failed, and each was run again in the same build (below).

=========================== ================ ================ ================ ================
Item                        ``tcs``          ``tcs_900``      ``tcs_b0``       ``tcs_b0_900``
=========================== ================ ================ ================ ================
verdict                     ``SIGNOFF PASS`` ``SIGNOFF PASS`` ``SIGNOFF OPEN`` ``SIGNOFF OPEN``
checks passed               28               28               28               28
open                        none             none             frozen M1 (tool) frozen M1 (tool)
setup, worst at SS          +137.4 ps        +61.3 ps         +137.4 ps        +59.9 ps
hold, worst at FF           +5.6 ps          +5.6 ps          +4.7 ps          +4.7 ps
power at TT, workload       89.87 mW         99.71 mW         89.87 mW         99.72 mW
IR drop, VDD / VSS          1.64%, 1.72%     1.84%, 1.93%     1.64%, 1.72%     1.84%, 1.93%
port-register skew          29.0 ps          29.0 ps          29.0 ps          29.0 ps
clock-pin slew at TT        37.9 ps          37.9 ps          37.9 ps          37.9 ps
coverage, lines / branches  100%, 99.1%      100%, 99.1%      100%, 98.8%      100%, 98.8%
mutants, all / control      90%, 80%         90%, 80%         90%, 80%         90%, 80%
=========================== ================ ================ ================ ================

Both revisions have 56,371 placed instances, 48.01% utilization and 0 DRC
markers judged, and A0 41,485 synthesized cells. The worst setup path at
900 MHz is the input budget path ``rf_wr_ready`` into
``u_return.count_q[8]``; at 800 MHz it is an ``fclk`` scan output,
``u_passthrough.north_q[252]`` to ``scan_out[60]``. The worst hold at FF is
``tex_ret_data[551]`` into a return lane register. B0's open item, shortened::

    OPEN  frozen       7 of 8 items passed, 223 s
            fail layer/M1: 51 changes: _030527_ (VIA12 gone from 200.421 219.159), _030634_ (VIA12
            new at 199.773 213.183), ... and 46 more [open: tool: ...]
    SIGNOFF OPEN tcs_b0_900 (not signed off): 28 passed; open: frozen; not applicable: antenna,
            rebuilt, levels, faults, record

In scan shift, A0 draws 36.63 mW and B0 36.63 mW, with 0.48% VDD and 0.54%
VSS of drop in each, worst at ``u_sram_desc.u_desc_sram_1``. Every chain of
A0 and B0 shifts with the routed delays at SS and FF with 0 failed timing
checks. B0's changes take 17, 8 and 1 spare cells, and 1,786 of the 1,812
spares are left (B0 spare list). By stage:

=========== =========== ============= ============= ================
Stage       spare gates nets touched  nets rerouted issue loop after
=========== =========== ============= ============= ================
B0a         17          34            12            134.9 ps
B0b         8           17            10            134.3 ps
revision    1           3             10            134.3 ps
=========== =========== ============= ============= ================

"Nets rerouted" counts the other nets that the router moved.

The frozen M1 item was tried again with the command at 1.6d and still counts
each V1 via on a cell's M1 pin (51 nets, ``make m1_b0``). The record option wrote the figures of the
four runs to ``runs/signoff.csv``.

Closure by class of path
------------------------

The first 900 MHz build (commit cbf6461) changed only the period. Synthesis
and layout closed A0 with margin, but B0's metal changes on it missed by up
to 54 ps, and the flow's own timing of ``scan_en`` would have missed with
40% of the new period. Each layout took about 2.5 minutes from synthesis to
routing, and the results are equal at 4 and 8 threads. Figures below are the
flow's timing at SS on the routed design with the func SDC at 900 MHz,
unless named as sign-off.

==================================== ======================= ======================= =======================
Class of path, setup slack at SS     1.3 at 1.25 ns          first build at 1.111 ns final at 1.111 ns
==================================== ======================= ======================= =======================
sign-off, A0 / B0                    +125.2 / +53.9 ps       not run                 +61.3 / +59.9 ps
issue loop, A0 / after B0a           141.9 / 138.7 ps        206.3 / 76.7 ps         141.8 / 134.9 ps
slot table into issue                +125.2 ps (sign-off)    --                      +97.7 ps
SRAM inputs / gate enables           +104.4 / +159.4 ps      --                      +103.6 / +63.2 ps
SRAM read data                       +214.1 ps               --                      +151.4 ps
input ports / texture outputs        --                      --                      +51.0 / +102.3 ps
B0a's flag paths                     +53.4 ps                -26.8 ps                +45.1 ps
B0b's dropped-return flag            +53.9 ps (sign-off)     -54.0 ps                +79.4 ps
``scan_en``, flow's own mode         +29.0 ps                --                      +25.3 ps
==================================== ======================= ======================= =======================

A dash marks a figure that was not read on that build. The first build's
sign-off timing was stopped when the fix below superseded it.

Issue loop, slot table, SRAM and port paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 1.111 ns mapped the pick and the credit checks for the shorter
period, and the placement of release 1.3's floorplan closed them without an
RTL change. The issue loop keeps 141.8 ps in A0, the slot table's worst path
into issue (``u_slots.gen_slot[25].ready_q`` into ``u_issue.sent_row_q[3]``)
+97.7 ps, and SLVT stays at 3.44% of cells in the routed check. The worst
sign-off path of A0 at 900 MHz is an input budget path, ``rf_wr_ready`` into
``u_return.count_q[8]``. The texture outputs keep 1,111 - 625 - 35 = 451 ps
inside the block and use 349 ps of it. Nothing was changed for these
classes.

B0a's flags
~~~~~~~~~~~

On the first build each flag flop's QN drove a spare INVx1, and an AO22 wired
as an AND stood halfway to the pair check, 80 um away. That took 285 ps from
the flops to the check, where A0's own flags take 92 ps through a NOR2 and a
BUFx6f, and the launching spare flop's clock came 61 ps after the capturing
one's::

    313.6 ^ spare_issue_credit_flop_0/CLK (SDFHx1_ASAP7_75t_R)
    496.2 ^ spare_issue_credit_inv_1/Y (INVx1_ASAP7_75t_R)      9.1 fF, 144.3 ps slew
    640.6 ^ spare_c056_mux2_0/Y (AO22x1_ASAP7_75t_R)          12.3 fF, 192.9 ps slew
    698.2 ^ _043846_/Y (AND3x2_ASAP7_75t_SL)                   pair check
    ...
    -26.8   slack (VIOLATED)                                   into spare_issue_count_flop_0/D

The spare palette had no cell that drives a long wire. Every spare cluster
now holds a BUFx4f as well (commit c34463a), and B0a ANDs its flags by a NOR2
of the two QN pins beside the flops, with a spare BUFx4f driving the 80 um to
the check. The flops to the check now take 173 ps, and the flags' paths keep
+45.1 ps into the flops and +68.3 ps out of them.

B0b's dropped-return flag
~~~~~~~~~~~~~~~~~~~~~~~~~

The return unit's drop decode stands 263 um from the STATUS decode. Four
INVx1 repeaters took about 380 ps over that distance (-54.0 ps). BUFx4f
repeaters, the first beside the decode and then one every 100 um, take three
spares and leave +79.4 ps. B0b uses 8 spare gates and B0a 17, against the
limit of 30.

``scan_en`` in the flow's own mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow timed ``scan_en`` into the scan muxes and the clock gates' SE pins
against 40% of the functional period (+29.0 ps at 1.25 ns, about -54 ps at
1.111 ns), while sign-off holds it by case analysis in both modes. The test
controller switches it at the shift clock, so the flow now gives it a
fixed 750 ps inside the block in the ``sclk`` domain and 600 ps in the
``fclk`` domain at every grade, what 40% of the 800 MHz and 1 GHz periods
left it. Its worst path, into ``u_sram_gather.u_gather_2_gate``'s SE pin,
keeps +25.3 ps.

B0a's reserve
-------------

The issue loop figure counts only paths from and to the credit and tag
counters, and B0a changes it little (7 ps now, 3.2 ps in release 1.2). What
B0a rewires are the paths into the pair check's two flags from the counters'
next values, and from the flags into the check. The flow now reports A0's
slack on those paths (``setup_slack_b0a_paths_ss``), and B0a's cost is that
figure less the slack of B0a's own flag paths:

============================ =============== ================ ===========
Build                        A0's paths      B0a's flags      cost
============================ =============== ================ ===========
release 1.3, INVx1 drivers   146.5 ps        +53.4 ps         93.1 ps
first 900 MHz build, INVx1   195.4 ps        -26.8 ps         222.2 ps
final, BUFx4f driver         121.6 ps        +45.7 ps         75.9 ps
============================ =============== ================ ===========

With the INVx1 drivers the cost moved by 129 ps between builds, with the
distance to the check and the spare flops' clock leaves. With the BUFx4f
driver the wire no longer counts for much, and what a build can still move is
the leaves: the capturing spare flop sits at 251.7 ps at SS against a mean of
about 277 ps, and the trees' skew is 44 to 50 ps. The reserve is therefore
76 ps plus half that skew, 100 ps. Only one build with the present B0a
stages exists, so that spread part is derived from the tree rather than
seen. ``make final`` fails when A0 keeps less (``make b0a_reserve``, with
``b0a_reserve_test`` on missing and short figures). A0 keeps 121.6 ps.

Clock skew and hold cells
-------------------------

Release 1.3 read 63.2 ps of ``sclk`` skew at SS. The tree is built so: on the
clock stage's database the timer already read 63.1 ps, while the tree
builder's own model read 27.6 ps against its bound of 40 ps. The spread lies
between the four branches three stages below the port, and the latest of
them, ``clkbuf_2_0__f_sclk``, is a BUFx6f that drives 165.5 um and takes
81 ps at SS against 51 ps for its BUFx12f sibling. Gated and free branches
spread alike (63.2 and 52.8 ps at SS).

The 57 flop-to-flop hold cells of release 1.3 were traced to their clock
leaves. 53 sit between ``u_gather.gen_slice[1].pin_q`` and the two waiting
copies ``gen_waiting[0/1].gen_slice[1].data_q``, whose gates split at
``clkbuf_leaf_0_sclk``; 4 between ``u_writeback.head_info_q[17..21]`` (gated)
and ``done_slot_q[0..4]`` (free tree). Capture came 38.9 to 49.3 ps after
launch at FF on a data path of one inverter, about 48 ps. The final layout
has none.

``scripts/clock_report.tcl`` now reports each tree by branch kind at every
corner:

============== ========== ========== ========== ========== ==========
Corner         all sclk   free       gated      SRAM pins  ``fclk``
============== ========== ========== ========== ========== ==========
SS             49.9 ps    45.8 ps    48.3 ps    51.6 ps    23.5 ps
TT             45.2 ps    31.3 ps    45.2 ps    43.8 ps    18.6 ps
FF             44.0 ps    24.4 ps    44.0 ps    39.5 ps    15.8 ps
============== ========== ========== ========== ========== ==========

The port registers lie within 24.5, 26.9 and 28.8 ps of the mean at SS, TT
and FF, against 55.6 ps for ``sclk`` at 900 MHz. A tighter bound for the
tree builder with a timer check at the clock stage, and a trunk without
BUFx6f, were not tried.

IR drop
-------

At 900 MHz the first build read 1.99% on VSS (14.0 mV) at the east edge, in
the 8 um strip beside the row gap of ``u_ret_sram_3`` and ``_7``. A VSS M9
strap lies over that point, but the last M7 pair stood 12.4 um from the core
edge, so the strip's current went through its one VSS M5 strap, two-cut V5
vias of about 0.53 mA and 8.4 um of M6 before it reached M7. M6 took about
6 mV of the drop, V5 3 mV and M5 2.4 mV.

Four changes of the grid script were built and none was kept:

================================= =====================================================
Grid                              Result
================================= =====================================================
M7 pairs from 2.7 um (11 pairs)   1.79% VDD, 1.76% VSS on the first build; on the final
                                  inputs -49.2 ps at global route (``scan_en`` into
                                  ``u_sram_ret.u_ret_4_gate``)
M7 every 10.8 um                  -32.0 ps at global route, same path
one more M7 pair at 218.7 um      -78.2 ps at global route, same path
2.7 um and one more pair          over the descriptor SRAMs: routed, -1.1 ps at SS
================================= =====================================================

The last three were built on the inputs of the first build. Each change
moves the north and south M7 pins, which reshuffles placement, and the
flow's ``scan_en`` tree into the SRAM gates then misses. The grid stays as in release 1.3. The final layout reads
1.84% VDD and 1.93% VSS at 900 MHz, and 1.64% and 1.72% at 800 MHz.

What failed or was not run
--------------------------

- The kernel stopped the run of ``tcs`` in the release run, out of memory
  (its log ends after the equivalence check at 122 s): each of the four side-by-side runs held up to 9 GB. The
  other three ran to the end. ``tcs`` was run again alone in the same build
  once they had finished (``signoff run signoff/tcs.toml -j 7 --record``,
  42 min 50 s), and gave ``SIGNOFF PASS``. The sign-off target now runs the
  two grades of one revision side by side (commit 3a5f2e9).
- ``make scan_timed_test`` failed in the release run on its own location
  check: the setup fault did fail the timed shift (83 failed timing checks),
  but the check looked for release 1.3's flop 100 of chain 5 by name, and in
  this layout that flop is ``u_slots.gen_slot[17].row_second_q[1]``. The
  check now reads the flop from the bad SDF (commit 925e6d1), and on the
  release build all five bad SDFs fail as they must.
- B0a's reserve rests on one build with the present B0a stages, and its
  spread part is derived from the trees' skew rather than seen.
- The IR drop at 900 MHz keeps 0.07 points of margin on VSS, and no grid
  change that widens it was kept.
- The fixes proposed for the ``sclk`` skew at the clock stage were not
  tried. The hold margin at FF is +4.7 ps on an input port path of the
  texture return, where the input-port hold cells sit.
- DRC ran on the sign-off command's default draw of windows only. B0 was not
  run in shift at 900 MHz, since shift is at 100 MHz in both grades.
