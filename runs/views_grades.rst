Hand-off views of both speed grades, and B0 in scan shift
=========================================================

Since the speed grades came in (commit cbf6461) the constraints take the
``sclk`` period from ``TCS_GRADE`` and fall back to the flow's grade, 900
MHz, when it is unset. The view scripts did not set it, so the files still
named ``tcs_SS.lib`` and ``tcs_func_SS.sdc`` were written at 900 MHz, and
the SDC check read the flow's SDC at that same grade and passed. No view of
the 800 MHz grade was written at all.

What changed
------------

``make views`` now writes the Liberty of each grade at each corner
(``tcs_800_SS.lib`` to ``tcs_900_FF.lib``), the ``func`` SDC of each grade
at each corner (``tcs_func_800_SS.sdc`` to ``tcs_func_900_FF.sdc``) and the
``shift`` SDC once for each corner (``tcs_shift_SS.sdc`` to
``tcs_shift_FF.sdc``). Every script that writes or checks a view takes its
grade from the file's name, and ``scripts/sdc_slack.tcl`` fails when no
grade is named, which it was seen to do::

   FAIL no speed grade named in TCS_GRADE

In shift both clocks run at 10 ns in either grade, so the constraints give
the same shift SDC for both. We write it once and check it against the
flow's SDC at 800 and at 900 MHz. ``make view_sdc_test`` gained a third bad
input, the 900 MHz ``func`` file at FF checked against the flow's SDC at 800
MHz.

Both revisions' views were built with ``make -j 4 views`` at first, and B0's
half failed at once: the A0 and B0 sub-makes refreshed the same content
stamp side by side (``rm: cannot remove .../stamp/tools/synth.tcl.sum.new``).
``views`` now builds B0 after A0.

Results
-------

Layout of commit cbf6461 (``make final gds b0 b0_gds grades``, four threads).
Every file passed the check::

   A0  tcs_func_800_FF.sdc: 66118 endpoint slacks equal to the flow's SDC at grade 800
   A0  tcs_func_900_FF.sdc: 66118 endpoint slacks equal to the flow's SDC at grade 900
   A0  tcs_shift_FF.sdc: 13020 endpoint slacks equal to the flow's SDC at grade 800
   A0  tcs_shift_FF.sdc: 13020 endpoint slacks equal to the flow's SDC at grade 900
   B0  tcs_func_800_FF.sdc: 66124 endpoint slacks equal to the flow's SDC at grade 800
   B0  tcs_shift_FF.sdc: 13026 endpoint slacks equal to the flow's SDC at grade 900

and likewise at SS and TT. The two grades' ``func`` files differ only in
their first line and the ``sclk`` period (1250 against 1111 ps). The two
grades' Liberty views at one corner differ only in the library name
(``tcs_800_ss``, ``tcs_900_ss``), because a timing model holds no clock
period. ``make view_sdc_test`` failed on each of its three inputs, as it
must::

   FAIL constraints/tcs.sdc does not stand alone: source /opt/signoff/sdc.tcl
   < setup u_gather.gen_slice[0].pin_q[5]$_DFF_P_/D 654.962
   > setup u_gather.gen_slice[0].pin_q[5]$_DFF_P_/D 653.962
   < setup rf_rd_req_addr[0] 664.594
   the check fails on the 900 MHz SDC against the flow's SDC at 800 MHz, as it must

B0 in scan shift
----------------

``make shift_power_b0`` runs the power and IR checks of
``signoff/tcs_b0_shift.toml``, which includes B0's configuration and sets
mode shift with the bench's shift test, as A0's shift configuration does.
The B0 copy of the testbench differs from A0's only in its revision, so it
runs the same test. On B0's final netlist it found every chain::

   test shift, seed 1, revision B0, sclk period 1.250 ns
   shift: 64 of 64 chains found, 65536 bits compared after the fill, scan_out moved in 1115 of 1600 shifts
   PASS  power        4 of 4 items passed, 231 s
   PASS  ir           2 of 2 items passed, 425 s
   drop/VDD  0.47714 % (at most 2), 3.34 mV at u_sram_desc.u_desc_sram_1 (19.585, 98.712)
   drop/VSS  0.53614 % (at most 2), 3.75 mV at u_sram_desc.u_desc_sram_1 (19.585, 99.096)

============================ ================== ==================
Figure                       A0, c1e471b        B0, cbf6461 layout
============================ ================== ==================
power                        36.51 mW           36.71 mW
SRAMs                        27.05 mW           27.12 mW
clock network                1.18 mW            1.22 mW
sequential, combinational    4.43, 3.85 mW      4.53, 3.85 mW
energy in the window         373.5 nJ           375.6 nJ
IR drop, VDD / VSS           0.48%, 0.54%       0.48%, 0.54%
============================ ================== ==================

The A0 column is the release 1.3 figure on the layout of release 1.2. A0 was
not run in shift on this layout, so the two columns come from different
layouts and the small rise is not B0's alone. ``make shift_power_b0`` took
7 minutes, B0's synthesis included. These figures rest on the SRAMs'
typical-only views and stated powers and are estimates.

What was not run: ``make signoff``, the sign-off runs of either grade on
this layout and ``make shift_power`` on it. The drop is static, as in A0's
record, and no dynamic analysis of a shift edge was made.
