Hand-off SDC that stands alone
==============================

The block's constraints count every port budget from the mean clock arrival
at the registers and get that arrival from a procedure of the sign-off
command (``source /opt/signoff/sdc.tcl``, then ``at_mean_arrival``). The
views carried a copy of that file, so a chip team without the command could
not read them. The views now carry one SDC for each mode and corner,
written from the routed design, and ``make views`` checks each one.

How the files are written
-------------------------

``flow/view_sdc.tcl`` runs in OpenROAD with the kit's LEF and Liberty at one
corner, the view netlist and the view SPEF. It reads the block's SDC for
one mode, as sign-off does (``SIGNOFF_MODE``, ``clock_tree_built``), and
writes it back with ``write_sdc``. Every port delay then names, in the
reference-pin form, the register that the procedure chose, and nothing is
sourced. The choice depends on the corner and the mode, so all six files
differ (layout of commit 6a59c90):

====== ====== ===================================================== =============================================
Mode   Corner ``sclk`` reference register                            ``fclk`` reference register
====== ====== ===================================================== =============================================
func   SS     ``u_return.head_tag_q[0]$_DFFE_PP_``                  ``u_passthrough.north_q[172]$_SDFF_PP0_``
func   TT     ``u_writeback.gen_lane[2].behind_data_q[63]$_DFF_P_`` ``u_passthrough.north_q[333]$_SDFF_PP0_``
func   FF     ``u_issue.allowed_q[30]$_SDFFE_PP1P_``                ``u_passthrough.south_q[368]$_SDFF_PP0_``
shift  SS     ``u_slots.gen_slot[15].pending_q$_SDFFE_PP0P_``       ``u_passthrough.north_q[172]$_SDFF_PP0_``
shift  TT     ``u_issue.desc_room_q[2]$_SDFF_PP0_``                 ``u_passthrough.north_q[333]$_SDFF_PP0_``
shift  FF     ``u_slots.gen_slot[24].issued_q$_SDFFE_PP0P_``        ``u_passthrough.south_q[368]$_SDFF_PP0_``
====== ====== ===================================================== =============================================

Each file has about 17,000 lines (2.4 to 2.6 MB), one for each port and
delay, beside the clocks, uncertainties, derates, case analysis, exceptions,
driving cell and load.

The check
---------

``scripts/sdc_slack.tcl`` reads the same netlist and SPEF in a fresh
OpenROAD session, once with the block's SDC and once with the view SDC, and
writes the worst setup and hold slack of every endpoint. It fails if the
view SDC sources a file or calls the command's procedures, and ``make
views`` fails unless the two lists are identical. For A0 at commit 6a59c90
every list was::

    tcs_func_SS.sdc: 65474 endpoint slacks equal to the flow's SDC
    tcs_func_TT.sdc: 65474 endpoint slacks equal to the flow's SDC
    tcs_func_FF.sdc: 65474 endpoint slacks equal to the flow's SDC
    tcs_shift_SS.sdc: 15140 endpoint slacks equal to the flow's SDC
    tcs_shift_TT.sdc: 15140 endpoint slacks equal to the flow's SDC
    tcs_shift_FF.sdc: 15140 endpoint slacks equal to the flow's SDC

``make view_sdc_test`` gives the check the block's own SDC, which it
refuses, and a copy of the ``func`` file at FF with the input delay of
``rf_rd_data[5]`` raised from 450 to 451 ps, whose slack it finds changed::

    FAIL constraints/tcs.sdc does not stand alone: source /opt/signoff/sdc.tcl
    < setup u_gather.gen_slice[0].pin_q[5]$_DFF_P_/D 622.710
    > setup u_gather.gen_slice[0].pin_q[5]$_DFF_P_/D 621.710

Caveats
-------

In ``shift`` mode ``scan_en`` holds every clock gate's scan enable at 1, and
with the kit's clock-gate view OpenROAD then passes no clock edge through
the gates, so it leaves the registers behind them unclocked. That is why the
shift lists are shorter, and why the shift files name other reference
registers than the ``func`` files. Sign-off times those registers, so its
own choice in shift mode can differ. B0's views were not built, since its
database does not exist yet. The revision rules were run on a folder of
links to A0's database named as B0's, for the LEF, the ``func`` SDC at FF
and its check, the netlist, the chain list (taken from A0, as that folder
had none) and a spare list; those outputs were then removed.
