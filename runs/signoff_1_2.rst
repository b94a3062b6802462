Release 1.2 sign-off record
===========================

Release 1.2 gates each SRAM macro's clock with its chip enable, in the RTL of
the SRAM wrappers, lays A0 out afresh on the new netlist with the 1.1 flow and
a reworked clock stage, and runs B0's three metal stages on that A0.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
49aaa40 into an empty build folder, at 8 threads, took 1 h 54 min. It builds
both revisions to GDS with the hand-off views, runs the project's scripts
and each of them on its bad input, then the sign-off command on each
revision.

========================== ================ ===========================
Item                       A0 (``tcs``)     B0 (``tcs_b0``)
========================== ================ ===========================
verdict                    ``SIGNOFF PASS`` ``SIGNOFF OPEN``
checks passed              28               28
open                       none             frozen (layer/M1, tool row)
power at TT, workload      89.03 mW         89.03 mW
setup, worst at SS         +125.2 ps        +53.9 ps
hold, worst at FF          +7.5 ps          +7.5 ps
IR drop, VDD / VSS         1.70%, 1.76%     1.70%, 1.76%
port-register skew         28.8 ps          28.8 ps
clock-pin slew at TT       38.4 ps          38.4 ps
coverage, lines / branches 100%, 99.1%      100%, 98.8%
mutants, all / control     90%, 80%         90%, 80%
synthesized cells          40,875           40,919
placed instances           55,896           55,896
========================== ================ ===========================

Sign-off's verdict lines and the open item, shortened::

    SIGNOFF PASS tcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  frozen       7 of 8 items passed, 223 s
            fail layer/M1: 54 changes: _030176_ (VIA12 gone from 186.705 268.299), _030198_ (VIA12 gone
            from 198.531 273.699), _030248_ (VIA12 new at 182.979 270.081), ... and 49 more [open: tool: ...]
    SIGNOFF OPEN tcs_b0 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt,
            levels, faults, record

The worst setup path of A0 at SS runs from ``u_slots.gen_slot[5].ready_q``
into ``u_issue.sent_row_q[0]``; B0's from ``u_return.ret_tag_q[3]`` into the
spare flop of B0b's dropped-return flag (``spare_c071_flop_0``). The worst
hold at FF in both is a scan link inside the slot table,
``u_slots.gen_slot[11].token_q[0]`` into ``token_q[8]``'s scan input. The
record option wrote the figures of both runs to ``runs/signoff.csv``; the
record check is therefore not applicable in this run.

Before and after
----------------

Release 1.1 is the release run at commit bf97a2e; release 1.2 the release
run at commit 49aaa40. Flow figures come from the clock stage report and
``make hold_cells`` of each build, sign-off figures from each release run.

Power at TT in the workload run (sign-off power, mW):

======================================= ========= =========
Figure                                  1.1       1.2
======================================= ========= =========
all                                     93.48     89.03
macros                                  62.00     57.97
clock network                           4.74      5.20
registers (sequential)                  13.37     12.23
logic (combinational)                   13.37     13.62
leakage, within the above               2.10      2.09
16 macros by instance (Liberty only)    42.00     37.97
fetch banks by instance                 2 x 2.31  2 x 1.34
tag ring by instance                    2.31      0.93
the 13 busy macros by instance          35.08     34.36
macros' clock pins, Liberty x cycles    34.4      30.8
16 SRAM clock drivers by instance       0.24      0.21
301 register gates by instance          0.13      0.39
clock buffers by instance               4.61      4.61
hold cells by instance                  0.67      0.62
======================================= ========= =========

"Macros" adds the configuration's 20 mW of stated macro power to the 16
macros' Liberty power. The clock pins' figure is 2.15 mW a macro for every
clocked cycle, from the enable shares of ``make sram_activity``. The SRAM
clock drivers are release 1.1's BUFx12f buffers and release 1.2's ICGx8DC
gates. Each macro's measured drop follows its idle share: the fetch banks
fell by 0.97 and 0.96 mW (0.957 and 0.953 estimated), the ring by 1.37 mW
(1.367), the busy macros by 0.02 to 0.15 mW.

Clocks, hold and sign-off (flow figures of the routed A0, then the sign-off runs):

======================================= ===================== =====================
Figure                                  1.1                   1.2
======================================= ===================== =====================
``sclk`` insertion, mean at SS          293.9 ps              283.1 ps
the same at TT                          218.8 ps              212.3 ps
the same at FF                          177.1 ps              173.6 ps
``sclk`` skew at SS / TT / FF           39.6 / 39.5 / 39.6    63.2 / 47.6 / 44.0
port registers from the mean, FF        13.0 ps               20.7 ps
clock buffers                           1,129                 781
fetch SRAMs ahead of the mean, FF       34.1, 38.2 ps         35.2, 38.6 ps
gather SRAMs ahead, FF                  18.1 to 27.2 ps       46.6 to 52.9 ps
descriptor SRAMs ahead, FF              27.1, 26.8 ps         44.2, 44.2 ps
return SRAMs ahead, FF                  17.8 to 54.9 ps       42.3 to 51.3 ps
hold cells, SRAM inputs                 90                    0
hold cells, pass-through stages         424                   429
hold cells, input-port registers        3,489                 3,366
hold cells, flop to flop                2                     57
hold cells, scan inputs                 35                    12
hold cells, output ports                4                     0
hold cells, all                         4,044                 3,864
routed instances                        56,544                55,896
spares: share, farthest reach           2.93%, 17.8 um        2.94%, 17.8 um
issue loop at SS, A0 / after B0a        175.1 / 174.5 ps      141.9 / 138.7 ps
sign-off setup at SS, A0 / B0           +70.9 / +43.9 ps      +125.2 / +53.9 ps
sign-off hold at FF, A0 / B0            +4.9 / +4.2 ps        +7.5 / +7.5 ps
sign-off port-register skew             22.5 ps               28.8 ps
sign-off IR drop, VDD / VSS             1.51% / 1.49%         1.70% VDD, 1.76% VSS
======================================= ===================== =====================

The worst setup path into an SRAM gate's enable at SS is ``rf_wr_ready``
into the descriptor macro's gate, +159.4 ps; the enables' slack runs from
159.4 to 261.2 ps over the 16 gates. In release 1.1 the chip enables went
to the macros' own pins, the worst +275.9 ps into ``u_desc_sram_0``.
Setup into the SRAMs' inputs at SS is +104.4 ps (1.1: +129.1 ps), out of
their read data +214.1 ps (+191.6 ps), and hold into their inputs at FF
+27.8 ps (+8.1 ps), from ``make sram_paths`` on each build. The IR drop
rose from 1.51% and 1.49% to 1.70% VDD, 1.76% VSS; its worst point moved to the east edge
beside a gated return-lane branch, where the sized gates and their branches
draw more current.

How the layout got there
------------------------

Every run below starts from the same placement: the synthesized netlist of
the gated RTL (commit 4d12005) placed by the 1.1 flow, which the RTL change
leaves unchanged apart from the 16 gates. Each changes only the clock stage
and what follows, and each was routed, repaired and checked by ``make
final``, run 1 at 8 threads and runs 2 to 6 at 6. Runs 1 to 5 were trials
of ``flow/cts.tcl`` in scratch copies of the checkout; run 6 is what commit
fa9aa5f builds, and it gave the same figures again at 8 threads.

=== ========================================== ===== ====== ===== ===== =========== ======== ======= ========
Run Clock stage                                Hold  SRAM   Input Other Gather lead Setup SS Hold FF Power TT
                                               cells inputs ports       at FF (ps)  (flow)   (flow)  (mW)
=== ========================================== ===== ====== ===== ===== =========== ======== ======= ========
1.1 buffer two levels above the leaf (bf97a2e) 4,044 90     3,489 465   18-27       +62.7    +8.1    93.48
1   ICGx4 in the buffer's place                4,780 447    3,894 439   2-16        +46.8    +8.3    88.35
2   1, one level higher                        4,678 467    3,776 435   12-15       +14.7    +8.1    --
3   ICGx8DC in the buffer's place              4,810 330    4,020 460   7-22        +54.0    +8.1    --
4   3, one level higher                        --    --     --    --    --          -45.8    --      --
5   ICGx8DC up the tree to a measured lead     --    --     --    --    --          < -30    --      --
6   5 with the 301 register gates sized up     3,864 0      3,366 498   47-53       +29.0    +7.9    89.03
=== ========================================== ===== ====== ===== ===== =========== ======== ======= ========

Runs 4 and 5 stopped at global route, at the flow's setup gate of -30 ps
(run 4 at -45.8 ps), so they have no routed figures.

"Other" is the pass-through stages, flop-to-flop paths, scan inputs and
output ports together. Setup in the flow is the worst sclk endpoint at SS
with ``scan_en`` free, which in run 6 is ``scan_en`` into a gate's SE pin
(+29.0 ps); with ``scan_en`` held at 0, as sign-off's func mode holds it, the
worst is +102.5 ps (``u_issue.sent_row_q[0]``). Power is sign-off's power run
(``--only power``) on that layout.

Run 1: the gate in the buffer's place
  The gate's clock-to-output delay at FF is 12 ps over the BUFx12f's, so
  every SRAM lost that much lead, and the gather SRAMs, whose nearest
  ungated leaves arrive 19 to 29 ps after the mean, fell to 2 to 16 ps
  ahead. Every one of ``u_gather_sram_0``'s 256 write-data pins took a
  hold cell (447 on SRAM inputs). The input-port class also grew, by 405
  cells: the same placement's tree put the port registers' late edges
  2 ps further from the reference register's early edge. Power fell to
  88.35 mW, 5.1 mW under 1.1.

Runs 2 and 4: a level higher
  Fed a level higher, some gates moved ahead and others did not, since a
  higher net's wire to the SRAM's pin is longer; setup into the gather
  SRAMs' write data lost 32 ps where a hold cell sat on a long path, and
  the ICGx8DC trial stopped at global route.

Runs 3 and 5: a stronger gate, a measured lead
  ICGx8DC gained 5 ps of lead over ICGx4. Run 5 moved each gate up the tree
  until the SRAM's estimated lead at SS reached 55 ps, which took the gather
  SRAMs three and four levels up, and stopped at global route on setup into them.

Run 6: register gates sized up
  Sizing the RTL's 301 register gates to ICGx8DC before the tree shortens
  every gated branch, so the port registers spread less around the mean
  (input class 3,366) and the tree has 781 buffers instead of 1,129. The
  measured-lead walk then stops at two or three levels for every SRAM. The
  SRAMs lie 35 to 53 ps ahead of the mean at FF, no SRAM input needs a hold
  cell, and the worst hold slack into an SRAM is +27.8 ps at FF. The gates
  draw 0.26 mW more than the ICGx1 (0.39 against 0.13 mW), which the power
  goal affords. Release 1.1 had reverted the same sizing, only because its
  SRAM buffers sat at a fixed level and lost their lead.

B0 on the new A0
----------------

B0's RTL patches apply to the gated RTL unchanged (``patch --fuzz=0``), and
its three metal stages run on the new routed A0. No cell is added, moved,
removed or resized (sign-off's frozen check), the XOR of B0's GDS against
A0's on every layer through M1 is empty (``make xor_b0``), and the routed
B0 netlist is equivalent to the patched RTL (``make equiv_b0``).

========== ============ ============ ============= ============ ===============
Stage      Spare gates  Nets touched Other nets    Router       Issue loop at
                                     rerouted      markers      SS afterwards
========== ============ ============ ============= ============ ===============
B0a        18           36           7             0            138.7 ps
B0b        8            17           1             0            138.7 ps
revision   1            3            7             0            138.6 ps
========== ============ ============ ============= ============ ===============

Every change stays within its 30 gates, and the issue loop keeps 138.7 ps
after B0a against the 130 ps it needs (141.9 ps in A0). Two faults of the
first B0 build on this A0 were mended in the stages (commit d21cc0f):

- B0a: the check that takes the pair flag now lies 160 um from the
  counters' spare clusters, and the two INVx1 flag drivers gave 336 and
  331 ps of slew at the AND beside the check (three slew misses). The AND
  now sits halfway between the flags and the check: worst slew slack
  +83.4 ps, the flags' paths +53.4 ps at SS.
- Revision: the revision tie's net, left with one pin, kept its pin via,
  the M2 beside it and a via up to M3 whose landing broke the M3 minimum
  area (one router marker). The stub now keeps the pin via and its M2 metal
  only.

A trial that held every clock net during the stages' routes kept the clock
leaves in place but cost B0b's dropped-return flag 69 ps (-37.7 ps at SS),
so it was not kept. The router therefore still moves seven clock leaves in
B0a and in the revision stage, and two of them change a V1 via on a clock
gate's pin.

``make m1_b0`` sorts the frozen M1 item's 54 nets, all for V1 vias: 24
created nets (22 for vias on the spare cells they take, 2 also on a cell pin
that the change moves), 28 existing nets whose pins change (23 for vias on
spare cells taken or left, 2 on pins that the change moves, 3 on cell pins
that stay, among them the spurious-flag tie ``_030176_``, whose wire goes
with its last load), and the 2 clock leaves. Release 1.1 counted 49. The
pending row gives the same breakdown. The spare flops' reach after B0 is
27.5 um, over the 20 um rule (reported only, ``runs/b0_spares.txt``).

DRC over more windows
---------------------

The deck runs on 129 of the die's 644 windows of 10 um, drawn by the seed.
Four more draws ran on each revision's layout of this release, each with its
own output folder (``signoff run signoff/tcs.toml --only drc --seed N --out
...``, and the same with ``signoff/tcs_b0.toml``), on a working build whose
DEF and GDS of both revisions have the same checksums as the release run's:

====== ========= ================= ========================= ================= =========================
Seed   Windows   A0 markers judged A0 stock markers          B0 markers judged B0 stock markers
====== ========= ================= ========================= ================= =========================
1      129       0                 67,178                    0                 67,196
2      129       0                 68,406                    0                 68,421
3      129       0                 73,399                    0                 73,416
4      129       0                 73,361                    0                 73,378
====== ========= ================= ========================= ================= =========================

The seeds and the die are those of release 1.1, whose five draws covered 330
of the 644 windows; the distinct windows were not counted again. Stock
markers are those of the 14 rules that stock blocks break too, which
sign-off does not judge; no draw found a marker in a judged rule.

The project's checks
--------------------

In the release run every project script passed on the built design and
failed on its bad input (``make signoff`` runs them before the sign-off
command): the scan shift simulation (and its broken chain), the routed-design
check (a short and an SLVT-heavy DEF), the spare check (a thinned DEF and
renamed clusters), the clock report (no trees), the four-state check (no
wake valid reset, and RTL that reads the idle fetch bank), the sustained
run (a gather cycle lost in 500), the B0 testbench (the A0 RTL), the
hold-cell breakdown (an open hold cell, a budget of 100), the hand-off SDC
check (a sourced file, one input delay raised), the XOR (a moved shape, an
M1 change, a missing layer) and the M1 sort (a DEF cut short), 18 bad
inputs in all. The four-state check passes on the gated RTL and fails on
RTL that reads the idle fetch bank (``make xcheck_idle_test``). The scan
shift simulation shifts all 64 chains of A0's and B0's final netlists. The
locked testbench passes its twelve runs on the RTL of both revisions and,
in sign-off's gate simulation, on both final netlists from four start
states (24 runs each).

Mutants: the draw and its survivors are those of release 1.1, each
answered in the mutant survivors record. Survivor #95 only moves a gate's
enable: it holds ``u_return.gen_lane[3].u_lane_gate`` open, so the lane's
register loads in every cycle. As that record gives for ``tcs_return.sv``
line 115, this shows only for a return sampled on the edge that makes its
tag outstanding, whose data the interface leaves undefined, so no bench can
catch it and the testbench stays locked. No mutant falls in the SRAM wrappers, which
hold no operator; sign-off set aside mutants 9 and 13 by its rule (a RAM's
idle pins, unused reads, or scan mode) and drew others.

What stays open
---------------

- B0's frozen item ``layer/M1`` stays a tool row: 54 nets counted, all for
  V1 vias on cells' M1 pins, two of them clock leaves that the router moved
  away from the change (``make m1_b0``). The XOR of B0's GDS against A0's
  through M1 is empty. Holding the clock nets during B0's routes cost B0b's
  flag 69 ps and was not kept.
- The four-state check's rule for SRAMs without an edge is seen to fail
  only on the fetch-bank bad input; three bad inputs for the other groups
  pass, and whether its short traffic reaches the paths they break was not
  traced (review row SC-4).
- No memory test path is built; the SRAM gates are held open in shift like
  every gate (review row SC-10). Shift power, the IR drop in shift and a
  shift simulation with delays are still not run.
- Input-port registers still take 3,366 hold cells, one or two an input, and
  the thinnest sign-off hold margin is +7.5 ps at FF.
- The IR drop rose to 1.70% VDD, 1.76% VSS, within 2%, at the east edge beside a gated
  return-lane branch.
- The issue loop keeps 141.9 ps in A0 and 138.7 ps after B0a at SS, against
  175.1 and 174.5 ps in release 1.1, still over the 130 ps that B0a needs.
- The ``sclk`` skew at SS rose to 63.2 ps, while the port registers stay
  within 28.6 ps of the mean. The 57 flop-to-flop hold cells that came with
  the sized gates were not traced to their branches.
- The spare flops' reach after B0 is 27.5 um, over 20 um (reported only).
- Fault F10 of the shared queue entry is still caught by no bench run (the
  testbench is locked); mutant #103 is argued, not proved; the pipeline
  model's configuration with three entries and four tags is not run; the
  DRC deck has not run on every window.
- Power and every figure through the SRAMs rest on their typical-only views,
  and the workload's activity comes from a simulation without delays, so
  glitch power is left out.
