Hold cells by endpoint class
============================

Hold repair on the routed design had put some 8,000 delay cells into a block
of 60,000 instances, about 14% of them. We broke them down by the endpoint
that each one serves, looked for clock-tree choices behind each class, and
moved the SRAM clocks further ahead of the registers that feed them. That
took 1,605 cells out of the SRAM inputs. The cells of the other classes are
needed, for the reasons below.

The breakdown
-------------

``make hold_cells`` (``scripts/hold_cells.tcl``) reads the routed database
and its SPEF with the FF libraries alone and the constraints in the flow's
own mode, with ``scan_en`` free, which is how hold was repaired. A hold cell
is any cell named ``hold<N>``, the name the hold repair gives what it
inserts, delay cell or buffer, and any HB delay cell under another name
(only one, which the slew repair had placed). Each cell serves the endpoint
with the least hold slack among those whose worst hold path runs through it,
or, for a cell on no worst path, the endpoint with the least slack in its
fanout. The class comes from the endpoint: a pin of an SRAM, a flop of the
pass-through stages, a scan data input, an output port, and otherwise the
start of its worst hold path, an input port or a register. The launch
arrival is the early clock arrival at the launching register, or at the
reference register of the input delay, and the capture arrival the late one
at the capturing clock pin. The script fails where it cannot place a cell,
where one of the four main classes has no endpoint, and where no reference
register is found; ``make hold_cells_test`` leaves the output of one hold
cell open in a copy of the database, and it failed with ``FAIL 2 hold cells
reach no timed endpoint, such as hold12793``.

Layout of commit 9824cd3, before the change. Arrivals are in ps at FF, and
the least slack is the smallest hold slack of the endpoints served. The
mean arrival of the ``sclk`` registers is 180.7 ps and of ``fclk`` 137.6 ps.

====================== ====== ================ ====================== ====================== ===========
Class                  Cells  Endpoints served Launch mean, min, max  Capture mean, min, max Least slack
====================== ====== ================ ====================== ====================== ===========
SRAM inputs            2,073  1,713 of 2,388   208.2, 193.7, 226.0    189.7, 177.2, 193.7    16.1
pass-through stages    287    286 of 3,264     127.1, 127.1, 127.1    152.2, 143.6, 156.6    10.9
input-port registers   4,547  2,185 of 15,126  167.0, 167.0, 167.0    193.6, 180.8, 207.3    22.4
flop to flop           5      4 of 10,491      212.5, 205.8, 224.6    202.7, 198.8, 207.9    34.8
scan shift (SI)        2,232  2,214 of 12,590  206.4, 167.0, 228.1    196.7, 182.1, 209.5    15.3
output ports           0      0 of 2,840       --                     --                     --
all                    9,144
====================== ====== ================ ====================== ====================== ===========

Causes
------

SRAM inputs. Every input of the SRAMs needs 50 ps of hold, while a flop's
clock to output takes about 40 ps at FF, so an SRAM clocked with its
registers needs a delay cell on nearly every input. The tree hangs each SRAM
clock pin on a buffer of its own ahead of the register leaves, but fed from
the net one level above the leaf's parent, that buffer's own delay on the
25 fF pin and its wire left the SRAMs only 18 ps ahead of the registers that
feed them. This is a tree choice, so we fixed it there: the buffer is now
fed one level higher, and the clock report puts the SRAMs 8 to 37 ps before
the mean at FF, against 0 to 16 ps before. The writes pay the same time in
setup, and they had 99 ps of setup slack or more at SS.

Input-port registers. An input's hold check launches at the early edge of
the reference register, the one nearest the mean arrival, and captures at
the late edge of the port register, and the two tree paths share little
more than the root. The derates of 5% on some 180 ps of tree, the 8 ps of
uncertainty and the scan flop's hold time of 5 to 14 ps leave every input
30 ps or more short, which takes two delay cells with the 8 ps margin. The
tree itself is not behind it: the port registers sit at the mean, as the
budgets assume: the clock report gives them a mean arrival of 180.5 ps at
FF against 180.7 ps for all registers, and none lies more than 29.5 ps from
the mean at any corner, within the window of 62.5 ps. We tried clocking
them one level early: the 43 tree cells that clock input-port registers
alone (the 12 clock gates of the gather and return lanes and 31 leaf
buffers) were fed from the net above their driver. The upper nets are long,
so the moved gates came later rather than earlier (one return lane's gate
took 218 ps at SS), and global route stopped on ``fclk`` setup of -78.2 ps
(``scan_en`` into the first pass-through stage) with ``sclk`` hold at
-282.8 ps at SS. A real lead would need a branch of its own, built for a
lower latency and held inside the port-skew window, which the tree builder
cannot be asked for; we reverted the try.

Pass-through stages. The same check at ``fclk``, from ``fab_in`` into the
first stage: the reference register's early edge at 127.6 ps against the
late edge of the stage-one flops at 151.2 ps. The cells are needed for the
same reason.

Scan shift. The chains are stitched by location, so each scan input is fed
from a neighbour's output over a few microns, and that path is shorter than
the scan flop's hold time and the uncertainty. The launching flop is on
average 10 ps later than the capturing one, so the tree does not work
against these paths. The cells are needed as long as the chains join
neighbours.

Flop to flop needs 3 cells and the outputs none, since every output
register's clock to output covers its hold.

After the change
----------------

Layout of commit 6a59c90 (mean arrivals 179.6 and 138.0 ps):

====================== ====== ================ ====================== ====================== ===========
Class                  Cells  Endpoints served Launch mean, min, max  Capture mean, min, max Least slack
====================== ====== ================ ====================== ====================== ===========
SRAM inputs            468    303 of 2,388     208.9, 201.9, 221.7    181.1, 162.4, 182.8    26.5
pass-through stages    433    428 of 3,264     127.6, 127.6, 127.6    151.2, 143.8, 156.6    15.1
input-port registers   4,322  2,168 of 15,124  165.9, 165.9, 165.9    193.7, 182.8, 205.0    9.8
flop to flop           3      3 of 10,493      206.5, 202.8, 209.2    197.7, 194.1, 199.8    45.6
scan shift (SI)        2,379  2,351 of 12,590  205.4, 165.9, 228.9    195.0, 183.0, 212.3    12.6
output ports           0      0 of 2,840       --                     --                     --
all                    7,605
====================== ====== ================ ====================== ====================== ===========

The SRAM inputs lost 1,605 cells. The pass-through and scan classes moved by
146 and 147 in the other direction, which is the spread between two
placements rather than the tree, since neither touches an SRAM.

=================================== ================= =================
Figure                              9824cd3           6a59c90
=================================== ================= =================
Setup WNS at SS, sclk / fclk        87.4 / 47.2 ps    84.0 / 65.2 ps
Hold WNS at FF, sclk / fclk         8.0 / 7.9 ps      10.2 / 7.9 ps
Delay cells (HB3, HB4)              8,371             7,218
Hold cells, buffers included        9,144             7,605
Cells                               60,505            59,091
Utilization                         48.3%             48.1%
SRAMs against the mean at FF        -16 to 0 ps       -37 to -8 ps
Port-register offset at SS          29.5 / 12.0 ps    23.6 / 11.4 ps
Clock-pin slew at TT, sclk / fclk   34.9 / 40.1 ps    35.6 / 42.8 ps
Router violations                   0                 0
=================================== ================= =================

Timing and slew are the flow's own, and every check of ``make final gds``
passed on both layouts. ``signoff run signoff/tcs.toml --only
slack,electrical,clocks -j 4`` on the layout of 6a59c90 passed slack (36 of
36 items) and electrical (13 of 13). Its worst setup slack is +129.0 ps
(``func``, SS, from ``rf_wr_ready``) and its worst hold slack +5.7 ps
(``func``, FF, ``rf_rd_data[293]`` into the gather pin register); on the
layout of b7887f1 the same run read +110.7 ps and +3.1 ps. Its clocks check could not finish: the command's own analysis ran past its
60-minute limit, in this run and in the same run on the layout of b7887f1
alike, so the clock slew and port skew rest on the flow's clock report. That
report passed at SS, TT and FF, with every port register within 23.6 ps of
the mean at SS (the window is 62.5 ps) and 35.6 ps of clock-pin slew at TT
(the limit is 60 ps). The final netlist of 6a59c90 was proved equivalent to
the RTL (``make equiv_final``), and the scan shift simulation passed all 64
chains (``make scan_final``). The layout of 9824cd3 was not signed off.

The flow's own hold repair reads port inputs a little better than sign-off
does. A session that loads both corners lets the sign-off command's
procedure pick one reference register for both, while sign-off reads one
corner at a time and picks the register nearest the mean at that corner. On
the layout of b7887f1 the input ports' hold slack averaged 139.3 ps at FF in
a two-corner session against 137.2 ps alone (237.0 against 224.7 ps at SS),
which is part of why sign-off reads FF hold 2 to 3 ps below the flow.

Repeat
------

A second ``make THREADS=4 final gds`` of the same commit, from synthesis on
in another build folder, gave the same bytes in the synthesized netlist, the
placed and final DEF, the final netlist and SPEF and the chain list. The GDS
differed only in the time stamps that KLayout writes, which ``flow/gds.py``
now leaves out (commit 47e3c04); streamed again, both folders gave the same
GDS (sha256 ``34f64589...``).
