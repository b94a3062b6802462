Release 1.5 record
==================

Release 1.5 changes A0 once for three findings of the review of release 1.4:
intake held back the last word beat of a clause in the last free wavefront
slot, the die was 1.2452 times as tall as wide, and Integrating tcs gave the
clock arrivals of release 1.2. A0 is a new layout run from synthesis, B0's
metal stages are made again on its routed database, and both revisions sign
off at both grades. Two flow scripts failed on the new netlist and were
mended on the way (below).

The last word beat
------------------

With 31 clauses held in flight at 32 slots, a 3-word clause whose header
takes the last free slot, one fetch-word beat taken at once and the last one
after a gap of two cycles, ``seq_in_ready`` was high during the gap and then
low until another clause's wake. The ready flop kept ready high with every
slot busy only while at least two word beats of the clause remained
(``beats_left_next >= 2``), because two beats may arrive while ready is high.
Once ready has fallen and the skid buffer is empty, only one beat can arrive
before the next decision, and while the clause still needs a word beat that
beat can only be its last word beat. Ready now also rises in that case
(commit 45e1e66), every other cycle until the beat comes, and lets no header
in. The same count is used nowhere else: the model, the protocol models and
B0's patches hold no copy of it.

The testbench's new ``last_word`` run holds ``WAVE_SLOTS - 1`` one-word
clauses in flight on credits that the texture model keeps, then sends a
clause of each length from 1 to 8 words whose header takes the last slot,
with a gap of 0 to 6 idle cycles before its last word beat and a header
offered right behind it. The beat must be taken within 2 edges of the first
edge that offers it, no clause may complete and no header may be taken while
every slot is busy. ``make last_word`` runs it at 24, 32 and 48 slots in A0
and B0, in the landing checks and in ``make signoff``. Sign-off's own bench
does not run it: its design check allows at most 12 bench runs, and the list
already holds 12.

============ ===================================== =====================================
Slots        before the mend (A0 and B0 alike)     after the mend (A0 and B0 alike)
============ ===================================== =====================================
24           48 of 56 cases wait for a wake        0 wait, longest wait 1 cycle
32           48 of 56 cases wait for a wake        0 wait, longest wait 1 cycle
48           48 of 56 cases wait for a wake        0 wait, longest wait 1 cycle
============ ===================================== =====================================

Every case with a gap waited and every case without one was taken at once.
The review's random traffic saw the beat wait up to 2,068 cycles at 32 slots
and 8,409 at 48, and counted 32, 36 and 40 stalling cases of 40 in B0, A0
and at 48 slots; the directed run sends plain words only, so its A0 and B0
cases behave alike and a case without a gap never stalls. ``make
last_word_test`` builds two bad intakes, one without the new term and one
that keeps ready high for the last beat with every slot busy, and the run
fails on each at every slot count in both revisions ("waited more than 2
cycles in 48 of 56 cases", "clause header taken with all N wavefront slots
busy"). The scoreboard's own header count elsewhere still allows up to
``WAVE_SLOTS + 3`` headers, so only this run holds the exact rule.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
cbc38c0 into an empty build folder, at 8 threads, built both revisions to GDS
with the views of both grades and ran the project's scripts and their bad
inputs, ``last_word`` and ``last_word_test`` among them (about 70 minutes).
Its first two sign-off runs, ``tcs`` and ``tcs_900``, failed the design check
alone::

    FAIL  design       13 of 14 items passed, 61 s
            fail bench/runs: 13 runs (at most 12)

We stopped the run there. Commit 84b611a takes ``last_word`` out of
design.json's bench list, and in the same build, pulled to that commit (the
B0 sources and the 900 MHz design descriptions made again), the four
sign-off runs, two side by side at 7 threads, the shift power runs of both
revisions and the timed scan shift with its bad inputs ran again (about 95
minutes). The layout does not read the bench list, so it is the same at both
commits; B0's synthesis of the patched RTL was rerun by the shift step and
gave the file that the sign-off runs had read (same SHA-256).

=========================== ================ ================ ================ ================
Item                        ``tcs``          ``tcs_900``      ``tcs_b0``       ``tcs_b0_900``
=========================== ================ ================ ================ ================
verdict                     ``SIGNOFF PASS`` ``SIGNOFF PASS`` ``SIGNOFF OPEN`` ``SIGNOFF OPEN``
checks passed               28               28               28               28
open                        none             none             frozen M1 (tool) frozen M1 (tool)
setup, worst at SS          +174.4 ps        +35.4 ps         +174.4 ps        +35.4 ps
hold, worst at FF           +4.7 ps          +4.7 ps          +3.5 ps          +3.5 ps
power at TT, workload       90.09 mW         99.96 mW         90.09 mW         99.96 mW
IR drop, VDD / VSS          1.62%, 1.68%     1.82%, 1.89%     1.62%, 1.68%     1.82%, 1.89%
port-register skew          28.4 ps          28.4 ps          28.4 ps          28.4 ps
clock-pin slew at TT        40.8 ps          40.8 ps          40.8 ps          40.8 ps
coverage, lines / branches  100%, 98.8%      100%, 98.8%      100%, 98.8%      100%, 98.8%
mutants, all / control      90%, 80%         90%, 80%         90%, 80%         90%, 80%
=========================== ================ ================ ================ ================

The worst setup path at both grades is the input budget path ``rf_wr_ready``
into ``u_sram_desc.u_desc_gate.u_icg/ENA``, and the worst hold at FF is
``rf_rd_data[264]`` into ``u_gather.gen_slice[1].pin_q[8]``. At 900 MHz setup
keeps +35.4 ps against +61.3 ps in release 1.4. Branch coverage reads 98.8%
against 99.1%; sign-off's bench list does not hold ``last_word``, the run that
reaches the new term with every slot busy, and we did not trace which
branches are left. B0's open item is the frozen M1 tool row, 48 nets, all for
V1 vias (``make m1_b0``), and the XOR through M1 is empty. In scan shift each
revision draws 36.72 mW with 0.477% VDD and 0.537% VSS of drop, worst at
``u_sram_desc.u_desc_sram_1``, and every chain of A0 and B0 shifts with the
routed delays at SS and FF with 0 failed timing checks; the five bad SDFs
fail as they must. Sign-off's mean clock arrival at SS, on its own
extraction, is 289.1 ps on ``sclk`` and 217.8 ps on ``fclk``, 4.5 and 9.9 ps
later than the clock report's port-register means that Integrating tcs gives.
The landing checks passed 20 of 20 on a clean checkout of commit 84b611a
with an empty home folder, in 17 min 33 s beside the sign-off runs.

The die's ratio
---------------

The core was exactly 1.25 (4,080 sites by 1,020 rows, 220.32 x 275.4 um), and
the 2.16 um margin on every side made the die 224.64 x 279.72 um, 1.2452. The
placed-design check held only the core's ratio. The core is now 4,064 sites
wide, so the die is 223.776 x 279.72 um, exactly 1.25, and 62,594 um2 against
the goal of at most 62,837 um2. The check now measures the die and holds its
height to within half a row of 1.25 times its width, and ``make
check_routed_test`` sees it fail on a die widened by 16 sites (1.2452). The
limits file's comment still names the old die, 224.64 x 279.72 um; the file
is locked, and no limit in it changes.

Clock arrivals
--------------

Integrating tcs now gives the mean arrival at the port registers from the
clock report of this layout (``make clock_report``), in place of release
1.2's figures:

====== ========= ========= =========
Clock  SS        TT        FF
====== ========= ========= =========
sclk   284.6 ps  213.8 ps  175.2 ps
fclk   207.9 ps  159.6 ps  133.1 ps
====== ========= ========= =========

The layout of release 1.4, rebuilt from its commit, reads 288.0, 216.4 and
177.5 ps on ``sclk`` and 210.1, 162.2 and 135.5 ps on ``fclk``.

Two flow scripts that the new netlist broke
-------------------------------------------

The new RTL gives synthesis another netlist, and two assumptions about A0's
netlist no longer held.

- The scan reorder removed every buffer, inverter and delay cell left without
  loads once the scan inputs were unhooked. The dropped-return net, which the
  RTL keeps for B0b and which has no load in A0, is now driven by an INVx1
  (an AO21 and an inverter), so the step removed it and B0b stopped on
  ``no net u_return.ret_dropped``. The step now removes only cells on the
  old chains' nets and the repeaters behind them (96 in place of 97; commit
  f978098).
- B0a looked for the pair check as one AND gate with one input for
  ``credit_some_q & tag_some_q``. Synthesis now builds the check as an OR4
  behind an INVx4, with the two registers' QN nets on inputs of their own::

      _043719_ OR4x1  .A(_016304_) .B(tag_some_q/QN) .C(desc_two_q/QN) .D(credit_some_q/QN)
      _043720_ INVx4  .A(_016305_) .Y(u_issue.pair_ok)

  B0a now steps back through inverters and buffers that drive only the
  check, accepts any AND, NAND, OR or NOR of plain literals, and moves either
  the one input that is the AND of the two registers (or its complement) or
  each register's own input to the same function of the two flags (commit
  dd2b1d8). Here each flag's QN drives its input through a spare BUFx4f.

The flow's timing at SS at 1.111 ns, before and after, with the layout of
release 1.4 rebuilt from commit 75dad54:

=============================== ================= =================
Figure                          release 1.4       release 1.5
=============================== ================= =================
die                             224.64 x 279.72   223.776 x 279.72
die ratio                       1.2452            1.2500
utilization (routed)            48.01%            48.22%
instances                       56,371            56,090
hold cells (flop to flop)       4,284 (0)         3,458 (0)
SLVT share                      3.4%              2.4%
setup ``sclk`` at SS            +25.3 ps          +26.5 ps
hold ``sclk`` at FF             +8.2 ps           +8.2 ps
issue loop, A0                  141.8 ps          180.9 ps
B0a's paths in A0 (reserve 100) 121.6 ps          168.0 ps
issue loop after B0a            134.9 ps          113.3 ps
B0a's flags into D / out of QN  +45.1 / +68.3 ps  +113.3 / +103.1 ps
B0b's flag                      +79.4 ps          +126.9 ps
``scan_en``, flow's own mode    +25.3 ps          +27.4 ps
spare cells                     1,812 (3.21%)     1,902 (3.39%)
B0 spare cells, B0a / B0b / rev 17 / 8 / 1        17 / 7 / 1
=============================== ================= =================

The issue loop after B0a is the path from the counters into the new flags,
and B0a costs 64.9 ps on its own paths against 75.9 ps in release 1.4.
