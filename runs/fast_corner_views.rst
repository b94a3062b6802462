FF views of the RVT XOR2 and XNOR2 cells
========================================

A review of the flow's logs asked whether the FF corner loads two Liberty
versions of the RVT SIMPLE cells, so that hold repair at FF would time some
cells against the wrong view. It does not load two files, but in every
session that loads SS and FF together it times six cells at FF with a mix of
two views. We now keep those cells out of the design.

Cause
-----

The kit has one FF file for the RVT SIMPLE cells. The name that the flow
reads, ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``, is a link to
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz``, a later release whose
library is named ``..._250407``. The SS and TT files are the 2020 release. In
the later file the XOR2 and XNOR2 cells (``xp5``, ``x1``, ``x2``) and
``HAxp5`` carry a non-unate timing group beside their conditional ones, which
the SS and TT files lack.

A session with two corners links every cell to the view read first, here SS,
and maps the FF view onto its timing groups. A group that the SS view lacks
is passed by with a warning, so at FF those cells are timed with the SS
view's groups holding the FF data. The router's log shows the warning at
every stage that loads both corners (global placement, placement repair, the
placed report, the constraint checks, the clock tree and its repair, global
and detailed routing, hold repair and the final stage). The single-corner
sessions (clock report, timing views) show none. OpenROAD gives the same
warning when it links the netlist with both corners loaded::

    [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x2_ASAP7_75t_R
    A -> Y timing group combinational not found in cell
    asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XOR2x2_ASAP7_75t_R.

Sign-off reads one corner in a session. Its FF script
(``build/signoff/NAME/timing/func/FF/sta.tcl``) reads
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``, the same link as the flow,
so it times the FF view with every group.

Effect on hold
--------------

The groups that were passed by are never faster than the conditional groups
they sit beside: at every point of their tables the delay and the output
transition are equal or larger (up to 134 ps larger in delay), so minimum
delays, and with them hold, do not change. On the routed layout of commit
b7887f1 the FF hold read the same in a two-corner session as in an FF-only
session.

==================================== ================= =================
Layout of b7887f1, FF corner         SS and FF loaded  FF alone
==================================== ================= =================
Hold WNS                             5.219 ps          5.219 ps
Endpoints under 10 ps of hold slack  36                36
==================================== ================= =================

So no delay cell was placed against the wrong view. Only setup at FF, which
the flow does not repair, read up to 134 ps optimistic on those cells.

Fix
---

The RVT XOR2 and XNOR2 cells are barred in synthesis and in every layout
stage (``dont_use_cells`` in ``flow/settings.tcl``), and the spare XOR2 is
now LVT. ``HAxp5`` was already barred with every ``xp`` cell. Every cell in
the design then has exactly one view at each corner in every session, and
each is the file that sign-off reads. The warnings still name the barred
cells, since the libraries are read whole. Global placement and the final
stage stop if the design holds one of them. Given the scan-swapped netlist
of b7887f1, global placement stopped::

    [ERROR FLW-0043] the design holds cells whose views differ between
    corners: XOR2x2_ASAP7_75t_R 162 XNOR2x2_ASAP7_75t_R 108

Synthesis mapped the 270 RVT cells to LVT XOR2 and XNOR2 cells. The first
rebuild then failed the clock report at TT: one ``fclk`` leaf of 52 flops in
the north band read 63.5 ps of clock-pin slew against the 60 ps limit,
because the tree had aimed at exactly 60 ps and routing added to its
estimate. The tree now aims at 50 ps, and the second rebuild passed every
check of ``make final gds``.

Before and after
----------------

Both layouts were built with ``make THREADS=4 final gds``. The README's
figures come from a build at eight threads, which gives another layout
(60,100 cells, 8,325 delay cells).

=================================== ================= =================
Figure (flow's own timing)          b7887f1           9824cd3
=================================== ================= =================
Setup WNS at SS, sclk / fclk        57.8 / 56.8 ps    87.4 / 47.2 ps
Hold WNS at FF, sclk / fclk         5.2 / 7.0 ps      8.0 / 7.9 ps
Hold WNS at SS, sclk / fclk         27.0 / 28.1 ps    24.5 / 29.9 ps
Delay cells (HB3, HB4)              8,091             8,371
Cells                               59,508            60,505
Utilization                         48.1%             48.3%
Clock-pin slew at TT, sclk / fclk   42.7 / 45.5 ps    34.9 / 40.1 ps
Port-register offset at SS, sclk    23.9 ps           29.5 ps (of 62.5)
Router violations                   0                 0
=================================== ================= =================

The delay cells moved by 280, for the new netlist and tree rather than the
view, since the view alone moved no hold figure. The full sign-off, the
equivalence check and the scan shift simulation were not run on this
layout; the run that follows in ``hold_cells.rst`` covers them on the next
one.
