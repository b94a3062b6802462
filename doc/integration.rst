Integrating tcs
===============

``tcs`` is delivered as one flat hard block, placed once in every shader core.
The core is 219.456 x 275.4 um, and with a margin of 2.16 um on every side the
outline is 223.776 x 279.72 um (62,594 um2), exactly 1.25 times as tall as
wide. The register file lies to the west, the texture unit to the east and the
clause sequencer to the north. The memory-fabric bus to the next core enters
on the north edge and leaves on the south edge. Signals are routed on M2 to M7
inside the block. The power grid has rails on M1 and M2 and straps on M5 to
M9, M7 included. The ports are specified in Interface of tcs. Sizes, budgets
and pin counts are derived in Plan of tcs.

Clocks
------

The block takes two clocks, and both pins are on the north edge, east half.

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
   * - ``sclk``
     - 800 MHz (1.25 ns), or 900 MHz (1.111 ns) in the faster speed grade
     - the shader core's clock, shared with the sequencer, the register file
       and the texture unit
   * - ``fclk``
     - 1.0 GHz
     - the memory-fabric clock, asynchronous to ``sclk``

No signal crosses between them inside the block. Each has its own tree, built
inside the block, so the parent drives only the pin. In scan shift both run at
100 MHz.

The two grades of ``sclk`` share one layout, which is closed at 1.111 ns, so
one GDS, LEF, netlist and SPEF of each revision serve both. Only the timing
views differ: a Liberty file and a ``func`` SDC for each grade and corner,
and one ``shift`` SDC for each corner that serves both (section Hand-off
views). The chip takes the views of the grade that it runs.

Resets
------

``srst_n`` and ``frst_n`` are active low, and each is synchronized inside its
own domain. Each clock must run while its reset is low, and a reset must stay
low over at least two rising edges of its clock (Interface of tcs, section
Clocks and resets). ``srst_n`` must be the same reset that the sequencer,
the register file and the texture unit get, because the credit link and the
return tags restart from their reset state and cannot survive a reset of one
end alone. After every ``sclk`` reset the credit count is back at 32, so
software must write CREDITS again if the texture unit has another number of
entries (Interface of tcs, section
Configuration). ``frst_n`` clears the pass-through, and whatever was on the
bus at that moment is lost.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's port
registers. The parent's side of each path gets the outside delay given in Plan
of tcs, section Port budgets and pins. The block is timed with every input
driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF, so a weaker
driver or a heavier load comes out of the parent's share. Every data and valid
port is registered at the pin. The two ready inputs ``rf_rd_req_ready`` and
``rf_wr_ready`` are the exception, and the register file must deliver them
within its 450 ps like every other input. The pass-through has exactly two
``fclk`` flop stages inside the block.

The outside delays are the same in ns at both grades: 450 ps for the
register file, 550 ps for the sequencer, 625 ps for the texture unit and
400 ps for the pass-through. At 900 MHz the block therefore keeps 139 ps less
of each ``sclk`` cycle, and the texture outputs keep 451 ps inside it.

Because the budgets count from the mean arrival, the parent's clock must
reach the block's pins that much ahead of its own registers for the outside
delays to hold. The mean arrival at the block's port registers, measured from
the clock pin on the routed A0 of release 1.5 (``make clock_report``), is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``sclk``
     - 284.6 ps
     - 213.8 ps
     - 175.2 ps
   * - ``fclk``
     - 207.9 ps
     - 159.6 ps
     - 133.1 ps

The thinnest hold margin in sign-off timing on the layout of release 1.5 is
+4.7 ps in A0 and +3.5 ps in B0 at FF, at both grades, on a register-file
input. A parent that times the block flat, with its own wires and drivers on the ports, may read a few ps
less, so the neighbours' data should leave their flops with at least 10 ps
of hold margin at FF.

Pins
----

Pins alternate between M4 and M6 on the west and east edges and between M5
and M7 on the north and south edges. The pin order is the block's own and is
delivered as a table with each revision, giving each pin's interface, edge,
layer and centre. The neighbours should take their pins in the same order to
keep the wide buses straight. The figures below are from the pin stage of
commit 0e72e82.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Contents, from north to south or west to east
   * - west
     - 2,119
     - register-file read in the upper 128 um (a pin every 0.245 um on each
       layer), register-file write below (every 0.275 um)
   * - east
     - 2,147
     - texture request in the upper 92 um (every 0.168 um), texture return
       below (every 0.348 um)
   * - north
     - 760
     - ``fab_in`` in the west half (every 0.33 um), sequencer ports, clocks
       and resets in the east half (every 1.02 um)
   * - south
     - 673
     - ``fab_out`` in the west half, each bit at the same x as its
       ``fab_in`` bit, and scan in the east half (every 1.7 um)

Scan
----

The block has 64 scan chains of at most 512 flops. Chains 0 to 59 are clocked
by ``sclk`` and chains 60 to 63 by ``fclk``. In the layout of release 1.2
(commit 49aaa40) the ``sclk`` chains hold 212 or 213 flops and the ``fclk``
chains 272 or 273. ``scan_en`` selects shift and holds every clock gate open.
Every flop drives the chain from its inverted output, so a chain of odd
length returns the complement of what was shifted in. The chain list, in
shift order, is delivered with the netlist.

Shift runs both clocks at 100 MHz with both resets held inactive, and the
parent's side of each scan port gets 40% of the period, counted from the
mean clock arrival (Plan of tcs, section Port budgets and pins). The functional outputs are not defined in shift. Every chain of
both revisions' final netlists shifts in simulation with the routed delays at
SS and FF, with the scan inputs changed at both edges of that budget and
the outputs sampled at its valid point (Plan of tcs, section Scan).

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide,
a pair every 10.8 um. The static IR drop inside the block must stay within 2%
of the supply on each rail, counted from those pins at the typical corner.
The parent's own grid drop adds to it, so the parent must keep its share of
the core's budget separately. The 16 SRAM macros are taken at their stated
20 mW on top of their Liberty power. From release 1.2 each macro's clock is
gated by its chip enable, so a macro draws its clock pin's power only in a
cycle with an access (Plan of tcs, section SRAM clocks). With the activity of
the testbench's workload run on the final netlist at the typical corner, A0
of release 1.5 draws 90.09 mW at 800 MHz with a static drop of 1.62% VDD and
1.68% VSS, and 99.96 mW at 900 MHz with 1.82% VDD and 1.89% VSS, worst at
the east edge (sign-off's power and IR checks in the release run). At 900 MHz the macros are taken at powers scaled with the
clock. In scan shift at 100 MHz, with every scan
flop toggling at every edge, A0 and B0 of release 1.5 each draw 36.72 mW
with a static drop of 0.48% VDD and 0.54% VSS (sign-off's power and IR
checks in the shift configurations, in the release run). Both clocks shift together there, and the
SRAMs are clocked in every shift cycle. The drop is static, so the chip's
test plan must allow for the peak current at a shift edge, when every scan
flop switches at once. These figures rest on the SRAMs' typical-only views
and stated powers and are estimates.

Hand-off views
--------------

Both revisions are delivered with the same set of views, each in a folder of
its own. One layout serves both speed grades of ``sclk`` (800 and 900 MHz),
so the layout views are shared and the timing views come in one set for each
grade. A file's name gives its grade and corner, as in ``tcs_900_SS.lib``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``tcs.gds``
     - the routed block, macros merged
   * - LEF
     - ``tcs.lef``
     - the abstract, with pins and blockages
   * - Liberty
     - ``tcs_800_SS.lib`` to ``tcs_800_FF.lib``, ``tcs_900_SS.lib`` to
       ``tcs_900_FF.lib``
     - timing views for each grade at SS, TT and FF, each written in a
       session of its own and timed without the constraints' driving cell
   * - netlist
     - ``tcs.v``, ``scan_chains.txt``
     - the final netlist with scan, and the chains in shift order
   * - SPEF
     - ``tcs.spef``
     - parasitics extracted from the final layout
   * - SDC
     - ``tcs_func_800_SS.sdc`` to ``tcs_func_900_FF.sdc``,
       ``tcs_shift_SS.sdc`` to ``tcs_shift_FF.sdc``
     - one file for each mode (``func``, ``shift``), corner and, in ``func``,
       grade, which sources nothing
   * - pin order
     - ``pin_order.csv``
     - the table of pins by edge and position
   * - spare cells
     - ``spares.txt``
     - the spare cells that the revision's changes use and those left, where
       its flow folder holds the list

``make views`` writes A0's views into ``build/views/a0`` and, once B0's
routed database is in ``build/b0/flow``, B0's into ``build/views/b0``.
``make views_b0`` builds B0's alone and fails while that database is missing.
B0 keeps every flop and chain of A0, so it takes A0's chain list unless its
flow folder holds one of its own. The SRAMs have typical-only timing models,
so every timing figure through them, in the Liberty views too, is an estimate
with a 10% derate.

The block's own constraints count every port budget from the mean clock
arrival at the registers, and they find that arrival with a procedure of the
sign-off command. The view SDC is written from them on the routed netlist and
parasitics, one mode and one corner at a time, and needs nothing beside the
netlist and the kit's libraries. It holds the clocks with their uncertainty,
the derates, the mode's case analysis, the exceptions, the input drive, the
output load and every port delay. Each port delay names the register whose
clock arrives nearest the mean at that corner. In A0's ``func`` file at FF
(layout of commit 6a59c90) the 450 ps budget of ``rf_rd_data[5]`` reads::

    set_input_delay 450.0000 -clock [get_clocks {sclk}] -max -add_delay \
        -reference_pin [get_pins {u_issue.allowed_q[30]$_SDFFE_PP1P_/CLK}] \
        [get_ports {rf_rd_data[5]}]

That register differs from corner to corner and between the modes, so each
mode and corner has its own file. The grades differ only in the ``sclk``
period of the ``func`` files (1,250 ps at 800 MHz and 1,111 ps at 900 MHz).
A Liberty view holds the block's arcs and no clock period, so the two
grades' views at one corner differ only in their library name
(``tcs_800_ss``, ``tcs_900_ss``), and the chip's own SDC sets the period.
Scan shift runs both clocks at 100 MHz in either grade, so its constraints
are the same for both and one ``shift`` file for each corner serves both.
Times are in ps and loads in fF.

``make views`` reads every file in an OpenROAD session with only the kit's
LEF and Liberty at that corner and the view's netlist and SPEF, and fails
unless the file sources nothing and gives the same setup and hold slack at
every endpoint as the block's own constraints in the same mode, corner and
grade (a ``shift`` file against both grades). Note that
in ``shift`` mode the kit's clock-gate view passes no clock edge while
``scan_en`` holds its scan enable at 1, so OpenROAD leaves the registers
behind the clock gates unclocked, and the shift files name the reference
register that it sees.

B0
--

B0 is A0 with three changes made in metal only, for the texture unit's next
stepping. A0 ships with the current texture unit, so both are delivered.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - first beat of a gradient pair
     - needs one texture credit and one free return slot
     - needs two of each, so the pair's two beats leave in consecutive
       cycles and are never split by a stall
   * - STATUS[1]
     - reads zero
     - sticky spurious-return flag, set by a return whose tag has nothing
       outstanding and cleared by a read of STATUS
   * - ID[15:8]
     - 0xA0
     - 0xB0

Interface of tcs, section Revision B0, gives the exact timing of the flag
against a read and after a reset. Software tells the revisions apart by
ID[15:8]. The smallest credit count is 2 in both revisions, which B0 needs.

What stays: the outline, the pins and their order, the cells and their
places, every layer through M1, the clock trees, the power grid, the scan
chains and their order (the flop that holds B0's flag was a spare flop in a
chain already), and the ports' timing budgets. What differs: the wiring above
M1 on the nets that the changes touch and a few of their neighbours, and so
the GDS, the netlist, the SPEF and the timing views. The views of each
revision are in its own folder, ``build/views/a0`` and ``build/views/b0``,
and must not be mixed. B0's folder also holds ``spares.txt``, the spare cells
that each change used and those left.
