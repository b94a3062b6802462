B0 on A0's routed database
==========================

A0 was rebuilt at commit b7887f1, the RTL with the B0 hooks, with
``make THREADS=4 final gds``. Its inputs are the same at commit ee9a3b8, where
``make b0`` ran the three change stages and A0's finish stage on it. Each stage took 20 to 25 s. The figures below are the flow's own
timing after extraction, unless a line says sign-off.

Note that this A0 is not the layout of the A0 sign-off runs. The hooks
changed synthesis (40,318 cells against 40,343), and the rebuilt layout has
59,508 cells and keeps 187.0 ps on the issue loop, where the figure of
commit 4daffd8 was 233.7 ps.

Changes
-------

================ ========== ============= ================ ============
Change           Spares     Nets touched  Others rerouted  Router DRC
================ ========== ============= ================ ============
B0a              14         35            4                0
B0b              4          12            2                0
revision         1          3             0                0
================ ========== ============= ================ ============

Nets touched are the nets whose pins changed, the tie nets of the spare
clusters included, and their wires were destroyed and routed again. The
detailed router moved the wires of six other nets to make way. Sign-off's
frozen check counts 59 nets rerouted and no cell added, removed, resized or
moved. The spares taken and those left are in ``b0_spares.txt``.

In B0a the input of the A0 pair check that ANDs ``credit_some_q`` and
``tag_some_q`` moves to the check's other input, and a spare AND2 (an AO22
with one pair low) after the check takes the two-of-each decode, so the
netlist matches the patched RTL gate for gate at that point. B0b keeps the
flag in ``spare_c056_flop_0``, clears it with a copy of the ``sclk`` reset
found by evaluating the cones before ``u_config``'s registers, and drives
the STATUS[1] read path. Layout had given one of the two pins that
``u_config.u_spurious_tie`` drove in synthesis a tie cell of its own, and the
same held for revision bit 4, so both stages take their pins from A0's
synthesized netlist. The first build moved only the kept tie's load, and
the equivalence check found STATUS[1] and ID[12] wrong.

Issue loop
----------

B0a misses setup. The pair check sits at about (112, 198) um and the
counters at about (190, 270) um, so the decode, four levels of spare gates
(an x1 drive at best) and some 110 um of wire, arrives about 200 ps after the
check. The worst path runs from ``u_issue.tag_count_q[2]`` through the
decode and the new AND into ``u_return.take_tag_q[0]``.

========================================================= ===================
Where the decode joins the pair check                     Issue loop, SS
========================================================= ===================
A0, no change                                             +187.0 ps
AND beside the check's loads, INV halfway                 -114.6 ps
AND beside the check's loads, INV beside it               -99.8 ps
decode into the A0 check's input, INV halfway             -141.4 ps
NOR of the inverted check and the decode                  -130.0 ps
only NAND2 cells on the counter bits (farther away)       -210.4 ps
AND a third of the way toward the counters (built)        -64.3 ps
AND halfway toward the counters                           -66.4 ps
========================================================= ===================

Sign-off reads -41.0 ps on the same path (58 of 29,899 endpoints). Hold
stays at +5.2 ps at FF and the worst slew slack at 55.7 ps, as in A0, so
neither needed mending. The gap would close with a spare cluster beside the
pair check's driver, or a registered decode, and neither is possible in
metal on this A0.

Checks
------

::

    make equiv_b0: proved equivalent (exit 0)
    SCAN PASS 64 chains, 22614 bits compared at scan_out
    XOR PASS                      (21 layer/datatype pairs through M1 compared, none differs)
    the XOR fails on the fault moved, as it must
    the XOR fails on the fault m1, as it must
    the XOR fails on the fault no_layer, as it must

Each stage counts its spare cells and stops above 30. With the limit set to
10 for a trial, B0a stopped with ``[ERROR FLW-0066] b0a takes 14 spare gates,
over 10`` and wrote no database.

The equivalence check needed the spare flop renamed, in the checker's copy,
to ``u_config.spurious_q$_SDFF_PP0_``. Without it the check ended with no
answer, also with the resets named.

``signoff run signoff/tcs_b0.toml --only frozen,equiv,slack,electrical -j 4``::

    FAIL  frozen       7 of 8 items passed, 245 s
            fail layer/M1: 48 changes: _004435_ (VIA12 new at 189.675 271.395), ...
    PASS  equiv        6 of 6 items passed, 388 s
    PASS  electrical   13 of 13 items passed, 596 s
    FAIL  slack        35 of 36 items passed, 599 s
            fail setup/func/SS: -0.040958 ns (at least 0), u_issue.tag_count_q[2]$_SDFF_PP0_/QN
            to u_return.take_tag_q[0]$_DFFE_PP_/D; 58 of 29899 endpoints miss, by 0.8163 ns in all
    figures: period_ns=1.25 setup_slack_ns=-0.040958 hold_slack_ns=0.003119

The 48 changes on M1 are V1 vias that land on the M1 pins of the spare cells.
A spare gate's output has no via in A0, so every connection adds one. Their
M1 enclosures lie inside the pins, and the XOR of the M1 and V0 layers is
empty. Both misses stand in ``signoff/pending``.

Not run: the full B0 sign-off, DRC and LVS of B0's GDS, and the bench on
B0's netlists.

Spares after B0
---------------

AOI22 and the scan flop no longer reach every row site within 20 um (27.1
and 22.4 um): B0a took the AOI22 of both clusters beside the counters and
two of the next cluster's, and B0b the flop of cluster 56.

Registered flags
================

The first trial showed that the issue loop cannot take a decode of the
counter bits on the way to the pair check. The patched RTL now registers
the two flags (``credit_two_q`` and ``tag_two_q``, decoded from the
counters' next values), and A0 carries a spare cluster with four copies of
each gate and a spare flop beside each counter, and one with two copies
beside the pair check's driver. A0 was rebuilt at commit ab1711d with
``make THREADS=8 final gds``, and ``make b0`` ran on it at commit 8803a97.
Each change stage took 23 to 28 s. Figures are the flow's timing after
extraction unless a line says sign-off.

B0a
---

The D pin of every counter register takes ``send ? taken : kept``, reset
included, so bits 1 and up of the D nets tell whether the next count is two
or more. Beside each counter, a NOR2 takes each pair of bits, a NAND2 (or an
INV for a pair left alone) ORs two pairs, and an AO22 with both inputs of
each AND on one net ORs the halves into the cluster's spare flop. The flop
holds the flag itself and its QN the complement, as the register of
synthesis does. Before it routes, the stage evaluates the flop's D for
every value of the bits (64 for the credits, 256 for the return slots) and
stops if any differs from "two or more". A copy of the stage with the NAND2
swapped for a NOR2 stopped with
``[ERROR FLW-0085] credit: the flop's D reads '0' for bits 1 and up of 1``.

Each flop then drives about 120 um to the pair check. The check's input that
ANDed ``credit_some_q`` and ``tag_some_q`` (``_043327_/A``, an AND5) moves to
the new AND2, and the old net keeps its loads in the single-beat check. We
tried three ways of carrying the flags:

============================================================ ============== ==============
Flag to the pair check                                       Worst path     Worst slew
                                                             through flags  slack
============================================================ ============== ==============
flop QN, NOR2 of both QN beside the check                    +43.6 ps       12.7 ps
INVx1 beside each flop, AND2 beside the check (built)        +72.2 ps       45.7 ps
INVx1 beside each flop and INVx1 halfway, NOR2 at the check  -38.5 ps       45.7 ps
============================================================ ============== ==============

With QN alone the flop's output had a 302 ps slew and took 208 ps. In the
third try the two INVs of the return-slot flag drove 9.6 and 15.5 fF, more
together than the 15.0 fF of the single wire in the built form. That form
takes 18 spares, 16 gates and the two flops.

B0b
---

B0b failed on this A0 as the first trial's script placed it. The return
unit's drop decode (``u_return.ret_dropped``, at about (69, 100) um) now
stands 272 um from the STATUS read decode at about (202, 239) um, and the
script spread the flag's gates between the two. A NOR2xp33 then drove
``read_status`` some 100 um and the path into the flag missed:

::

    2   20.3  908.4  424.0  989.8 ^ spare_c057_nor2_1/Y (NOR2xp33_ASAP7_75t_R)
    2   13.6  444.6  536.1 1525.9 v spare_c083_aoi22_1/Y (AOI22xp5_ASAP7_75t_R)
                            -160.6   slack (VIOLATED)
    spare_c083_aoi22_1/B2                 320.00  910.52 -590.52 (VIOLATED)

The flop and its three next-state gates now stand beside the STATUS decode,
where the reset copies and the read path that shows the flag are too. Only
the dropped-return net crosses, on four spare INVx1 about 55 um apart. The
path into the flag then has +72.4 ps of setup slack and +62.8 ps of hold. It
takes 9 spares (5 in the first trial).

Changes
-------

========== ======= ======== ========= ====== ============ =========== =========
Change     Spares  Nets     Others    Router Issue loop   Worst       Worst
                   touched  rerouted  DRC    setup, SS    setup, SS   hold, FF
========== ======= ======== ========= ====== ============ =========== =========
A0         --      --       --        --     +175.1 ps    +53.6 ps    +8.1 ps
B0a        18      36       0         0      +168.4 ps    +53.6 ps    +8.1 ps
B0b        9       18       3         0      +168.3 ps    +53.6 ps    +8.1 ps
revision   1       3        0         0      +168.3 ps    +53.6 ps    +8.1 ps
========== ======= ======== ========= ====== ============ =========== =========

Every change stays under its limit of 30 spares, flops counted. The worst
setup path is A0's own (``rf_wr_ready`` to ``u_writeback.queue_count_q[4]``)
after every stage, and the worst hold stays at A0's +8.1 ps. At the new
flops, setup slack at SS is +111.9 ps (credits) and +71.1 ps (return slots)
into D, and +78.6 and +72.2 ps on the paths out of them. Hold at FF into
their D is +84.7 and +65.5 ps, since three gates follow the counters' own
next-value logic, so it needed no mending. The worst slew slack is 45.7 ps,
as in A0.

Against the first trial
-----------------------

====================================== ======================= =======================
Figure                                 First trial             Registered flags
====================================== ======================= =======================
B0 commit (A0 commit)                  ee9a3b8 (b7887f1)       8803a97 (ab1711d)
Issue loop in A0, SS                   +187.0 ps               +175.1 ps
B0a spares                             14                      18
B0a nets touched, others rerouted      35, 4                   36, 0
Issue loop after B0a, SS               -64.3 ps                +168.4 ps
Worst setup of B0, SS                  -64.3 ps                +53.6 ps (A0's path)
Worst hold of B0, FF                   +5.2 ps                 +8.1 ps
Sign-off setup, func SS                -41.0 ps (58 misses)    +76.6 ps
Sign-off hold                          +3.1 ps                 +1.3 ps
Frozen layer/M1 changes                48                      52
====================================== ======================= =======================

Checks
------

::

    make equiv_b0: proved equivalent (exit 0)
    SCAN PASS 64 chains, 22661 bits compared at scan_out
    XOR PASS                      (21 layer/datatype pairs through M1 compared, none differs)
    the XOR fails on the fault moved, as it must
    the XOR fails on the fault m1, as it must
    the XOR fails on the fault no_layer, as it must

The equivalence check renames the three flag flops in its copy of the
netlist to the names that synthesis gave the registers
(``u_issue.credit_two_q$_SDFF_PP1_``, ``u_issue.tag_two_q$_SDFF_PP1_`` and
``u_config.spurious_q$_SDFF_PP0_``). The reset sets both B0a flags, since
the counters reset to their full values.

``signoff run signoff/tcs_b0.toml --only frozen,equiv,slack,electrical -j 4``::

    OPEN  frozen       7 of 8 items passed, 222 s
            fail layer/M1: 52 changes: _016364_ (VIA12 new at 117.855 192.393), _030214_ (VIA12 gone
            from 203.175 239.031), _030235_ (VIA12 gone from 204.849 236.709), ... and 47 more
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  electrical   13 of 13 items passed, 620 s
    PASS  slack        36 of 36 items passed, 623 s
    figures: period_ns=1.25 setup_slack_ns=0.076569 hold_slack_ns=0.001292

The worst setup path at sign-off is again ``rf_wr_ready`` into
``u_writeback.queue_count_q[4]``. In its report, B0's own paths run from
``spare_issue_count_flop_0`` into ``u_slots.gen_slot[18].count_q[7]`` and
from ``u_return.ret_tag_q[2]`` into the spurious-return flag, both +84.4 ps.
The worst hold, +1.3 ps, is A0's input path from ``tex_ret_data[113]`` into
``u_return.gen_lane[0].lane_q[113]``, which B0 does not touch. The sign-off
slack check has not been run on this A0 alone.

The frozen item counts V1 vias (VIA12), as before. The rerouted nets add
vias on the pins they now reach, spare and other cells alike, and drop some
that their old wires had, so the count rose from 48 to 52. The XOR of B0's
GDS against A0's is empty on M1 and every layer below it.

Not run: the full B0 sign-off, DRC and LVS of B0's GDS, and the bench on
B0's netlists.

Spares after B0
---------------

``b0_spares.txt`` lists the spares taken and left. NOR2, INV and the scan
flop no longer reach every row site within 20 um (25.5, 25.8 and 28.1 um),
since B0b took a cluster's NOR2s, INV and flop beside the STATUS decode and
four INVs along the way, and B0a the counters' own clusters.
