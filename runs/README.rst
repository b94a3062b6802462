Runs
====

One row per run that decided something. Slack in ps at the slow corner (SS)
for setup and the fast corner (FF) for hold, func mode. Placement figures use
wires estimated from placement and ideal clocks, so hold before the clock tree
and hold repair says little. Every figure through an SRAM rests on its
typical-only view with the 10% derate, so it is an estimate.

========================= ======== ============ ========== ========== ============ ========== ===== ============= ==============================
Run                       Commit   Stage        WNS sclk   TNS sclk   Hold sclk    Overflow   DRC   Area (um2)    Record
========================= ======== ============ ========== ========== ============ ========== ===== ============= ==============================
first synthesis           e3e7daa  synthesis    -188       -15,754    not timed    --         --    30,238        `first_synthesis.rst`_
cell count at 24/32/48    d2cb52d  placement    98.3       0          not timed    0          --    25,651        `cell_count.rst`_
landing checks (CI)       665dabc  placement    98.3       0          -8.7         0          --    25,651        `placement.rst`_
first full sign-off       6cb5523  sign-off     +111.3     0          +1.6         0          0     28,762        `signoff_a0_first.rst`_
second full sign-off      aa59ec1  sign-off     +86.3      0          +1.5         0          0     28,753        `signoff_a0_second.rst`_
frozen outline, routed     4daffd8  routing      +60.6      0          +8.3         0          0     29,253        `rtl_freeze.rst`_
third full sign-off       4daffd8  sign-off     +122.8     0          +7.3         0          0     28,906        `signoff_a0_third.rst`_
fourth full sign-off      0b15751  sign-off     +122.8     0          +7.3         0          0     28,906        `signoff_a0_third.rst`_
throughput trace          4daffd8  simulation   --         --         --           --         --    --            `throughput.rst`_
mutant survivors          d4d0199  simulation   --         --         --           --         --    --            `mutants.rst`_
fifth full sign-off       d59a28c  sign-off     +122.8     0          +7.3         0          0     28,906        `signoff_a0_third.rst`_
gather-work throughput    16ea18e  simulation   --         --         --           --         --    --            `throughput.rst`_
B0 testbench              de295e4  simulation   --         --         --           --         --    --            `b0_testbench.rst`_
synthesis, pair entries   9a864c8  synthesis    -125       -12,719    not timed    --         --    25,787        `throughput.rst`_
idle gather cycles        db822f6  simulation   --         --         --           --         --    --            `throughput.rst`_
shared-entry cases        1a1469c  simulation   --         --         --           --         --    --            `shared_entry_cases.rst`_
A0 at four threads        b7887f1  routing      +57.8      0          +5.2         0          0     29,207        `fast_corner_views.rst`_
RVT XOR2 and XNOR2 barred 9824cd3  routing      +87.4      0          +8.0         0          0     29,300        `fast_corner_views.rst`_
slack check, A0           b7887f1  sign-off     +110.7     0          +3.1         --         --    --            `hold_cells.rst`_
SRAM clock lead           6a59c90  routing      +84.0      0          +10.2        0          0     29,174        `hold_cells.rst`_
slack check, SRAM lead    6a59c90  sign-off     +129.0     0          +5.7         --         --    --            `hold_cells.rst`_
hand-off SDC check, A0    6a59c90  views        --         --         --           --         --    --            `view_sdc.rst`_
B0 metal changes          ee9a3b8  routing      -64.3      -2,858.6   +5.2         --         0     --            `b0_eco.rst`_
B0 partial sign-off       ee9a3b8  sign-off     -41.0      -816.3     +3.1         --         --    --            `b0_eco.rst`_
B0, registered flags      8803a97  routing      +53.6      0          +8.1         --         0     --            `b0_eco.rst`_
B0 partial, registered    8803a97  sign-off     +76.6      0          +1.3         --         --    --            `b0_eco.rst`_
A0 candidate sign-off     ab1711d  sign-off     +76.6      0          +2.1         0          0     28,994        `signoff_release.rst`_
release run, A0           470d902  sign-off     +76.6      0          +2.1         0          0     28,994        `signoff_release.rst`_
release run, B0           470d902  sign-off     +76.6      0          +1.3         0          0     28,994        `signoff_release.rst`_
B0 keeps touched wires    7c4996f  routing      +53.6      0          +8.1         --         0     --            `b0_reroute.rst`_
1.0 layout rebuilt         470d902  routing      +53.6      0          +8.1         0          0     --            `release_1_1_closure.rst`_
chains in tree order       0abb741  routing      --         --         +5.0         0          0     --            `release_1_1_closure.rst`_
own sclk trunk             0abb741  clock tree   --         --         --           --         --    --            `release_1_1_closure.rst`_
clock gates sized up       0abb741  routing      +82.7      0          +5.5         0          0     --            `release_1_1_closure.rst`_
pad only missing ends      0abb741  routing      +54.3      0          -6.6         0          0     --            `release_1_1_closure.rst`_
hold at FF and SS apart    0abb741  routing      -45.9      --         +8.5         0          0     --            `release_1_1_closure.rst`_
SDC after parasitics       5b1d263  routing      +62.7      0          +9.0         0          0     --            `release_1_1_closure.rst`_
slew aim 60 ps             5b1d263  routing      --         --         --           0          0     --            `release_1_1_closure.rst`_
slack check, 1.1 layout    415545c  sign-off     +70.9      0          +4.9         --         --    --            `release_1_1_closure.rst`_
DRC, four more draws, A0   415545c  sign-off     --         --         --           --         0     --            `signoff_1_1.rst`_
DRC, four more draws, B0   bf97a2e  sign-off     --         --         --           --         0     --            `signoff_1_1.rst`_
release run 1.1, A0        bf97a2e  sign-off     +70.9      0          +4.9         0          0     28,784        `signoff_1_1.rst`_
release run 1.1, B0        bf97a2e  sign-off     +43.9      0          +4.2         0          0     28,784        `signoff_1_1.rst`_
SRAM gates, fixed level   4d12005  routing      +46.8      0          +8.3         0          0     --            `signoff_1_2.rst`_
power, SRAM gates         4d12005  sign-off     --         --         --           --         --    --            `signoff_1_2.rst`_
SRAM gates a level up     4d12005  routing      +14.7      0          +8.1         0          0     --            `signoff_1_2.rst`_
ICGx8DC, fixed level      4d12005  routing      +54.0      0          +8.1         0          0     --            `signoff_1_2.rst`_
ICGx8DC, a level up       4d12005  global route -45.8      --         --           0          --    --            `signoff_1_2.rst`_
SRAM lead measured        4d12005  global route < -30      --         --           0          --    --            `signoff_1_2.rst`_
register gates sized      fa9aa5f  routing      +29.0      0          +7.9         0          0     --            `signoff_1_2.rst`_
B0, first on 1.2 A0       fa9aa5f  routing      +29.0      0          +7.9         --         1     --            `signoff_1_2.rst`_
B0, clock nets held       d21cc0f  routing      -37.7      --         +7.9         --         0     --            `signoff_1_2.rst`_
B0, AND halfway           d21cc0f  routing      +29.0      0          +7.9         --         0     --            `signoff_1_2.rst`_
candidate sign-off, A0    fa9aa5f  sign-off     +125.2     0          +7.5         0          0     28,705        `signoff_1_2.rst`_
candidate sign-off, B0    d21cc0f  sign-off     +53.9      0          +7.5         0          0     28,705        `signoff_1_2.rst`_
DRC, four more draws, A0  49aaa40  sign-off     --         --         --           --         0     --            `signoff_1_2.rst`_
DRC, four more draws, B0  49aaa40  sign-off     --         --         --           --         0     --            `signoff_1_2.rst`_
release run 1.2, A0       49aaa40  sign-off     +125.2     0          +7.5         0          0     28,705        `signoff_1_2.rst`_
release run 1.2, B0       49aaa40  sign-off     +53.9      0          +7.5         0          0     28,705        `signoff_1_2.rst`_
F10 case, pairs run       39fa557  simulation   --         --         --           --         --    --            `verification_1_3.rst`_
four-state reach          475ea64  simulation   --         --         --           --         --    --            `verification_1_3.rst`_
shift power and IR, A0    c1e471b  sign-off     --         --         --           --         --    --            `verification_1_3.rst`_
timed scan shift          c1e471b  simulation   --         --         --           --         --    --            `verification_1_3.rst`_
pipeline model 3x4        c1e471b  model        --         --         --           --         --    --            `verification_1_3.rst`_
mutant draws 3 and 5      a947dfa  simulation   --         --         --           --         --    --            `verification_1_3.rst`_
mutant proofs             a947dfa  formal       --         --         --           --         --    --            `verification_1_3.rst`_
release run 1.3, A0       c1e471b  sign-off     +125.2     0          +7.5         0          0     28,705        `verification_1_3.rst`_
release run 1.3, B0       c1e471b  sign-off     +53.9      0          +7.5         0          0     28,705        `verification_1_3.rst`_
views of both grades      cbf6461  views        --         --         --           --         --    --            `views_grades.rst`_
shift power and IR, B0    cbf6461  sign-off     --         --         --           --         --    --            `views_grades.rst`_
first 900 MHz build, A0   cbf6461  routing      +69.8      0          +8.5         0          0     --            `speed_grade_1_4.rst`_
first 900 MHz build, B0   cbf6461  routing      -54.0      -81.1      +8.5         --         0     --            `speed_grade_1_4.rst`_
BUFx4f spares, B0         c34463a  routing      +25.3      0          +8.2         --         0     --            `speed_grade_1_4.rst`_
M7 pairs from 2.7 um      c3fd2e9  global route -49.2      -246.3     --           0          --    --            `speed_grade_1_4.rst`_
timing at 900 MHz, A0     c34463a  sign-off     +61.3      0          +5.6         0          --    --            `speed_grade_1_4.rst`_
timing at 900 MHz, B0     c34463a  sign-off     +59.9      0          +4.7         0          --    --            `speed_grade_1_4.rst`_
release 1.4, tcs          bb29922  sign-off     +137.4     0          +5.6         0          0     28,787        `speed_grade_1_4.rst`_
release 1.4, tcs_900      bb29922  sign-off     +61.3      0          +5.6         0          0     28,787        `speed_grade_1_4.rst`_
release 1.4, tcs_b0       bb29922  sign-off     +137.4     0          +4.7         0          0     28,787        `speed_grade_1_4.rst`_
release 1.4, tcs_b0_900   bb29922  sign-off     +59.9      0          +4.7         0          0     28,787        `speed_grade_1_4.rst`_
last_word, old intake     75dad54  simulation   --         --         --           --         --    --            `release_1_5.rst`_
release 1.4 rebuilt       75dad54  routing      +25.3      0          +8.2         0          0     --            `release_1_5.rst`_
die 1.25, first layout    a9abc34  routing      +24.1      0          +8.3         0          0     --            `release_1_5.rst`_
scan reorder, B0a mended  dd2b1d8  routing      +26.5      0          +8.2         0          0     --            `release_1_5.rst`_
release 1.5, first pass   cbc38c0  sign-off     --         --         --           --         --    --            `release_1_5.rst`_
release 1.5, tcs          84b611a  sign-off     +174.4     0          +4.7         0          0     28,798        `release_1_5.rst`_
release 1.5, tcs_900      84b611a  sign-off     +35.4      0          +4.7         0          0     28,798        `release_1_5.rst`_
release 1.5, tcs_b0       84b611a  sign-off     +174.4     0          +3.5         0          0     28,798        `release_1_5.rst`_
release 1.5, tcs_b0_900   84b611a  sign-off     +35.4      0          +3.5         0          0     28,798        `release_1_5.rst`_
========================= ======== ============ ========== ========== ============ ========== ===== ============= ==============================

Area is the synthesized area with the 16 SRAM macros (about 19,185 um2 in
their Liberty views), except for sign-off rows, where it is the placed cell
area and the macro area (19,615 um2) that sign-off reports. Sign-off rows give
the worst slack over modes and corners from extracted parasitics, and DRC
counts the markers that the sign-off deck judges. DRC is empty until a run has
been routed. The synthesis row's slack comes from the synthesis timing report
(ideal clocks, wires by fan-out). The routed row gives the flow's own timing
after the final extraction and the router's violation count, with the routed
cell area and the macros.

.. _first_synthesis.rst: first_synthesis.rst
.. _cell_count.rst: cell_count.rst
.. _placement.rst: placement.rst
.. _signoff_a0_first.rst: signoff_a0_first.rst
.. _signoff_a0_second.rst: signoff_a0_second.rst
.. _rtl_freeze.rst: rtl_freeze.rst
.. _signoff_a0_third.rst: signoff_a0_third.rst
.. _throughput.rst: throughput.rst
.. _mutants.rst: mutants.rst
.. _b0_testbench.rst: b0_testbench.rst
.. _shared_entry_cases.rst: shared_entry_cases.rst
.. _fast_corner_views.rst: fast_corner_views.rst
.. _view_sdc.rst: view_sdc.rst
.. _hold_cells.rst: hold_cells.rst
.. _b0_eco.rst: b0_eco.rst
.. _signoff_release.rst: signoff_release.rst
.. _b0_reroute.rst: b0_reroute.rst
.. _release_1_1_closure.rst: release_1_1_closure.rst
.. _signoff_1_1.rst: signoff_1_1.rst
.. _signoff_1_2.rst: signoff_1_2.rst
.. _verification_1_3.rst: verification_1_3.rst
.. _views_grades.rst: views_grades.rst
.. _speed_grade_1_4.rst: speed_grade_1_4.rst
.. _release_1_5.rst: release_1_5.rst

The slack checks ran ``signoff run`` with ``--only slack,electrical,clocks``
on the flow's layout at four threads; both passed slack and electrical, and
neither finished its clocks check within the command's time limit.

The first two B0 rows are on A0 as rebuilt at commit b7887f1, and the
registered-flag rows on A0 as rebuilt at commit ab1711d. B0 keeps A0's cells
and macros, so these rows give no area. The partial sign-off ran the frozen,
equivalence, slack and electrical checks alone.

``signoff.csv`` holds the main figures of the release run, A0 as ``tcs`` and
B0 as ``tcs_b0``, written by the sign-off command's record option.

The release 1.1 routing rows give the flow's setup slack at SS and, under
hold, the least slack of the input-port class in the hold-cell breakdown at
FF, which loads FF alone as sign-off does. The slack check on the 1.1 layout
passed slack, electrical and clocks (the clocks check took 32 minutes).

The release 1.2 rows from "SRAM gates, fixed level" to "register gates
sized" all start from the placement of the gated RTL of commit 4d12005 and
change only the clock stage; the first five ran ``flow/cts.tcl`` variants
in scratch copies of the checkout, and their routing rows give the flow's
worst ``sclk`` setup at SS with ``scan_en`` free and its hold at FF. The
global-route rows stopped at the flow's setup gate of -30 ps. "power, SRAM
gates" is ``--only power`` on the first layout, 88.35 mW at TT. The
candidate sign-off rows are whole ``signoff run`` passes without the record
option: every check passed but the record (power and setup far better than
1.1's recorded figures) and, on A0, a power-goal pending row that was
removed while the run was going; B0 stayed open on its frozen M1 tool row.

The release 1.3 rows come from the verification record of that release.
The release run's layouts are those of release 1.2: both GDS files are
byte for byte the same as the 1.2 release run's, so the layout figures
repeat. The shift power row is ``--only power,ir`` on the shift
configuration, run by ``make signoff`` after both revisions.

The release 1.5 routing rows give the flow's setup slack at SS and hold at FF
at 1.111 ns. "release 1.4 rebuilt" is the layout of commit 75dad54 built
again for the before-and-after table, and "die 1.25, first layout" the first
build of the new outline, before the scan reorder's mend; B0 failed on it.
The first pass of the release run stopped after its A0 sign-off runs failed
the design check on 13 bench runs, and the sign-off rows come from the same
build after commit 84b611a.
