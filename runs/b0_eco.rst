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

    EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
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
