B0 routing that keeps the touched nets' wires
==============================================

B0's frozen check counted 62 nets rerouted and 52 nets with a changed shape
on M1, and the changes it printed were all on nets of A0's netlist. The
three change stages destroyed the whole wire of every net whose pins they
changed and routed it again, so the router also picked new V1 vias on pins
that the change never touched. This record covers the fix. A0 was built at
commit f6415fb with ``make THREADS=4 final gds`` and B0 at commit 7c4996f
with ``make THREADS=4 b0 b0_gds``. The "before" column is B0 built on the
same A0 from the scripts of commit f6415fb.

Cause
-----

``make m1_b0`` (``scripts/m1_changes.py``) compares B0's DEF with A0's the
way the frozen check does and places every changed shape on the pin it lands
on. On the old B0 it gave the same 52 nets and 62 rerouted nets as sign-off.
Every changed shape is a V1 via (VIA12). There are 211 of them, 185 on
spare-cell pins and 26 on other cells' pins. The 26 lie on 14 nets, for
example ``_030343_``, the D net of ``u_issue.credit_q[4]``, whose driver
via moved by 36 nm when the net was routed again to reach its new NOR2
input::

    _030343_  pins changed  gone  VIA12  199.287 232.965  _057291_/Y  cell pin kept
    _030343_  pins changed  new   VIA12  199.287 232.929  _057291_/Y  cell pin kept

Removing ``odb::dbWire_destroy`` was not enough. A trial showed that
``global_route -end_incremental`` itself drops the wire of every net whose
pins changed.

Fix
---

``route_change`` in ``flow/eco_procs.tcl`` now works as a metal ECO:

* A net that lost pins (a spare tie net, or the old net of a moved pin) is
  cut back from each lost pin to the junction of its branch. A net left
  with only its driver keeps the driver's via and the metal next to it.
* The wires of all touched nets are detached across the global router's
  update and attached again. The detailed router then routes only the new
  branches from the wire that stays.
* During the detailed route, the other nets of every cell that the change
  wires to are made special, so the router cannot move their vias.

Two other ways were tried and dropped. Holding every other net left no
neighbour rerouted, but the flag wires of B0a then ran beside other wires
(``u_issue.tag_two`` 23.2 fF against 14.7 fF) and the path out of the flags
missed setup by 8.8 ps. Giving a moved pin's old via to its new net left
that net in two pieces, and the router then routed it again whole, which
gave 54 changes.

Result
------

====================================== =============== ===============
Figure                                 Before          After
====================================== =============== ===============
Frozen layer/M1 changes (nets)         52              51
Changed V1 vias, all pins              211             117
Changed V1 vias, not on spare pins     26 (14 nets)    6 (6 nets)
Nets rerouted (sign-off)               62              62
Created by the change                  25              25
Touched, wiring changed                32              32
Touched, routed again whole            32              0
Neighbours moved                       5               5
Router violations, each stage          0               0
Issue loop setup after B0a, SS         +168.4 ps       +165.7 ps
Flags' QN paths after B0a, SS          +72.2 ps        +70.4 ps
Worst setup of B0, SS                  +53.6 ps        +53.6 ps
Worst hold of B0, FF                   +8.1 ps         +8.1 ps
====================================== =============== ===============

A touched net still counts as rerouted, because the new branch changes its
wiring. The five neighbours all move in B0b, on M5 to M7 along the repeaters
of the dropped-return net, and none of them changes a V1 via. In B0a the
router moved part of three spare tie nets that run over the inputs the
change takes. The stage figure ``kept_wires_changed`` counts these 3 nets.
In ``spare_issue_count_tie`` this moved the vias of four spare inputs that
stay tied. The stages now compare whole wires when they count neighbours,
so they report the same five nets as sign-off. With the weaker signature
they reported three.

``signoff run signoff/tcs_b0.toml --only frozen``::

    fail layer/M1: 51 changes: _016364_ (VIA12 gone from 118.179 192.861), _030235_
    (VIA12 gone from 204.849 236.709), _030321_ (VIA12 new at 199.827 230.085), ...
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=62

What remains
------------

Every one of the 51 nets is counted for V1 vias alone. No M1 wire or patch
changes, and the XOR of B0's GDS against A0's on every layer through M1 is
empty.

======================================================== =====
Nets and their changed V1 vias                           Nets
======================================================== =====
Created nets, via on the spare driver's output           25
Nets that gained a spare input, via on that input        16
Spare tie nets, via gone from a spare input they lost    7
Nets whose via left a pin moved to a new net             3
======================================================== =====

A spare gate's output has no via in A0, so every created net adds one. On a
spare input that leaves its tie net, the new net's via lands at a point of
the router's choosing. It matched the tie's old via on 16 of the 55 inputs
that the stages take off their tie nets. The three remaining nets are ``_016364_`` and ``net10402``, whose
vias on ``_043327_/A`` and ``_057188_/A3`` went with the pins to
``u_issue.pair_two_each`` and ``u_config.revision_4``, which landed their
own vias 72 and 36 nm away, and ``_030235_``. That is the revision tie of
bit 4, whose only M2 wire ran over the moved pin, so it lost its via too.
One added via is not on a spare pin: ``u_return.ret_dropped`` reaches its
first repeater from a new via on its driver ``_067335_/Y``. That net is
counted anyway for its new spare input.

Checks
------

::

    make equiv_b0: Verdict: EQUIVALENT (exit 0)
    XOR PASS
    SCAN PASS 64 chains, 22661 bits compared at scan_out

``scripts/m1_changes.py`` was run on a truncated copy of B0's DEF, on one
with an unknown via name, and without LEF files. It stopped with
``FAIL cannot classify: no END NETS line``, ``FAIL cannot classify: cannot
read the wiring of _000001_: 'VIA23X' ...`` and its usage text (exit 1, 1
and 2).

Not run: the full B0 sign-off, DRC and LVS of B0's GDS, ``make xor_test``,
and the bench on B0's netlists.
