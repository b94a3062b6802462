Verification closure of release 1.3
===================================

Release 1.3 keeps the constraints, floorplan, flow and layouts of release 1.2
(commit 49aaa40) and closes the verification items that stayed open while the
testbench was locked. Each item was worked on its own branch from da55d39,
on copies of the release 1.2 build from a clean clone, and then landed on
main. No item so far changed the RTL.

======================================== ======================================
Item                                     Commits on main
======================================== ======================================
F10 (review row R5-7)                    f341615, b2b72be, 2078e46, 39fa557
mutant survivors                         84a15e8, 1c364da, e8363d1, e446ae9,
                                         29182dd, a947dfa
pipeline model, three entries, four tags 313f758, 35c9a94, 51bc8b1, 15fe631,
                                         5b9c349, c1e471b
four-state check (SC-4)                  a5bdab1, 33c9e29, 107f261, 6ca307c,
                                         927c12c, 475ea64
scan shift with delays (CK-9)            7b19d62, 9d7f7f3, 0919bca, 6dd934f,
                                         bec4231, 6497c07, 8124236
shift power and IR drop (CK-10)          0d0d564, 88accf2, cc44874, 618cf10
comments of the clock stage (R7-1)       41118fd
======================================== ======================================

The release run at commit c1e471b ran all of it but the mutant proofs, the
model and the extra mutant draws, which ran beside it (section Release run).

F10
---

Bad input F10 drops the clear of a second tag's live bit at a write-back
pick (``|| (go && second_match[i])`` in the clear of ``second_live_q`` in
``rtl/tcs_writeback.sv``), so only the queue's head store still clears it.
The shared-entry case record looked only at a completion taken from an entry
that is not the head. There the head store clears the stale bit before the
tag's next descriptor is written, and nothing shows at the ports.

When the entry is the head, though, ``queue_pop`` comes from the same
cycle's match, so the entry leaves the queue with its second live bit set.
The bit then sits in a dead place for 16 entries. If the tag is reissued to
a plain or first beat in that window, its return matches the stale second
tag, write-back takes the old pair's descriptor with no thread active, and
nothing is written. This is reachable from the ports. It needs the
completion picked while its entry is the head and its second descriptor is
still queued, so write-back must read the descriptor macro in every cycle
but one from the second push to the pick. A backlog of returns held behind
``rf_wr_ready`` low, with the free list empty, gives that.

The case ``completion_from_head`` runs in the pairs run right after
``hold_every_tag``, with every return slot out on fillers. It lets a pair X
of a 24-beat clause gather, holds ``rf_wr_ready`` low while 20 filler
returns come in, then lets the port go. X leaves into the head entry on the
first two tags freed, its completion on tag T comes back at once, and the
bench waits for beat 20, which takes T again twelve entries later. That
beat's return must be written. Setup checks make the case fail if the state
is not reached: no tag free, X's completion back with at least 4 backlog
returns waiting, at most one idle write edge from X's first beat to the
backlog's last write, and beat 20 on T. The case relies only on rules the
plan already gives and on returns in any order, so no new rule was needed.

A scratch copy of the bench, not committed, printed the queue and both
live-bit vectors in every cycle and confirmed the state (A0, seed 1)::

   7063 go=1 rtag=06 matchany=1 dread=0 pop=1 slive=0003  TAKEN match=0000 smatch=0001
   7064 store=1 addr=14 rd=1 slive=0002            STORE entry 1 first   (RTL, bit cleared)
   7064 store=1 addr=14 rd=1 slive=0003            (F10: entry 0 left with its bit set)
   7184 go=1 rtag=06 matchany=1 dread=0 addr=03 slive=0001  TAKEN match=0000 smatch=0001
   BENCH FAIL at sclk cycle 7186: write port idle with the return of tag 06 waiting, 4 edges after the last return beat with rf_wr_ready high

``make f10_test`` plants F10 by sed in a copy under the build folder, runs
every run from all zeros and the pairs run again from all ones, and fails
unless the pairs run fails in ``completion_from_head`` from both starts.
Sign-off and the landing checks run it::

   bench/test-pairs, test pairs, seed 1, revision A0, sclk period 1.250 ns: failed in case completion_from_head: BENCH FAIL at sclk cycle 7186: ...
   the pairs run fails on F10's copy in case completion_from_head from both start states, as it must

=========================================== ================= =====================
Figure                                      da55d39           39fa557
=========================================== ================= =====================
runs failing on F10's copy, A0              0 of 12           1 (pairs)
pairs run on F10's copy, B0                 not run           fails
pairs run, simulated fclk cycles            13,230            13,551
gradient pairs (waited)                     744 (264)         752 (263)
simulation time of the 12 runs              6.9 to 7.6 s      6.6 to 8.2 s
line and branch coverage                    100%, 99.1%       100%, 99.1%
mutants, default draw (all, control)        27/30, 16/20      27/30, 16/20
=========================================== ================= =====================

On the RTL, ``signoff run --only design,bench`` passes 16 of 16, ``make
b0_bench`` passes, and both revisions pass all twelve runs from all ones and
the pairs and burst runs at seeds 1 to 6 from both starts. The other
shared-entry bad inputs, rebuilt by sed, are still caught (F4 by the pairs
run alone, as before).

Not run, and weaknesses:

- ``make f10_test`` runs A0 only. B0's copy was built and run by hand.
- The state is confirmed by the scratch trace. The committed bench checks
  only what the ports show, and two more scratch copies showed its setup
  checks failing when the state is missed. The idle-edge check rests on
  write-back's two-edge latency from pick to port, and an RTL change to that
  latency would make it fail, not pass.
- F10 through an entry that is not the head stays invisible at the ports,
  and no case can make it visible.
- The three older cases now run 250 to 280 cycles later and their states
  were not traced again. Their setup checks pass at seeds 1 to 6.
- The F1, F4, F7, F8 and F9 copies were made again from their descriptions
  and may differ from the ones the shared-entry record used.
- The da55d39 coverage and mutant figures are the release 1.2 record's, not
  run again. The simulation times are noisy on the shared machine.

Mutant survivors
----------------

Release 1.2 answered its mutant survivors by reading the RTL, and survivor
103 of the default draw (``tcs_return.sv`` line 277) rested on that reading
alone. In this release each survivor was made again by hand in a copy of the
RTL, and each one outside the gather unit was checked against the unchanged
unit at the unit's ports. Survivor 103 is proved equal. Seed 3's survivor 17
is caught by the pairs run's case ``completion_from_head``, the case of the
F10 item, which is in the bench on main. Seed 3's survivor 22 is proved only
under an assumption, so it is not counted as a pass. Default 98 and 108 are
undecided. The rest stay listed, each with the rule of Interface of tcs that
leaves its change free or the reason why no bench on the mutant check's
simulator can see it. This item changed neither the RTL nor the testbench,
and found no RTL fault.

``tests/formal/mutants.py`` (``make mutant_proofs``) copies the unit's RTL
twice under the build folder, plants the mutant by a line edit in one copy,
and writes an sby job whose Yosys script builds a miter of the two copies
(``miter -equiv``). Both copies read every input of the unit unconstrained,
the ring macro's read data and ``scan_en`` included, and start from one
common state, all zeros in one job and all ones in the other. Memories are
mapped to flops, so that both copies start alike. Where a mutant should keep
every register equal, each flop is also compared, which makes the claim
inductive. Each clock gate becomes an enable on the flops it clocks, which
keeps the proof on one clock: the gate's latch is open while ``clk`` is
low, so the gated flop loads at exactly the edges at which ``enable |
scan_en`` is high. A pass is sby's successful proof by k-induction (smtbmc
with yices) or ABC's ``pdr``. A time-out or a failed induction step is
reported as UNDECIDED and fails the target. Equal outputs of the unit in
every cycle give the rest of ``tcs``, which is the same in both versions,
equal inputs, so the top's ports carry equal traces.

``make mutant_proofs`` runs the survivors whose answer is decided and fails
unless each gives the result its table entry expects: a proof, or a
counterexample at the unit's ports where the answer rests on an interface
rule. ``make mutant_proofs_open`` runs default 98 and 108, and fails while
they stay undecided. ``make mutant_proofs_test`` runs three edits that do
change the ports of ``tcs_return`` and passes only if each is refused.

Survivors and their answers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The default draw of today's RTL has the release 1.2 numbers. The seed 3 draw
of today's RTL does not match the numbers of the mutant survivors record,
which came from the release 1.1 RTL, so the table gives today's numbers and
the old one where the same statement survives. Release 1.1's seed 3 survivor
28 (``tcs_rr_arbiter.sv`` line 86) is not drawn at today's RTL, and that
record does not say which bit it changed, so it was not made again.

=============== ============================ ==================================================
Survivor        Change                       Answer
=============== ============================ ==================================================
default 1       ``tcs_writeback.sv:334``,    Listed. The index lies past the end of the
                bit 10 of the read index     1,024-bit word. sby (smtbmc, yices) at the ports of
                inverted                     ``tcs_writeback`` gives a counterexample at step 1,
                                             because Yosys reads the part select as undefined
                                             bits. Verilator, the mutant check's simulator,
                                             reads the in-range word, so no bench there can
                                             catch it.
default 23      ``tcs_gather.sv:203``, the   Listed, no formal result. With 32 slots two rows are
                free-row count held at its   free whenever a slot asks, so only the cycle of a
                reset value                  gather pick moves: Interface of tcs, section
                                             Ordering and conflicts, gives bounds only.
default 28      ``tcs_gather.sv:156``, the   Listed: gather order. Interface of tcs, section
                gather hold always released  Ordering and conflicts: beats of different clauses
                                             interleave in any order.
default 95      ``tcs_return.sv:115``, lane  Listed. sby (smtbmc, yices) at the ports of
                3's gate always open         ``tcs_return`` gives a counterexample at step 1 in
                                             ``sram_write_data``. The data differs only for a
                                             return sampled at the edge that makes its tag
                                             outstanding while no other tag was out, which
                                             Interface of tcs, section Return slots, leaves
                                             undefined.
default 98      ``tcs_return.sv:264``, the   Undecided, not a pass. ABC ``pdr`` on the outputs
                pick stream reuses buffer 1  of ``tcs_return`` did not finish in 900 s nor in
                                             2,400 s from zeros (the run from ones was stopped).
                                             Bounded only: no output difference in 20 cycles
                                             (BMC, depth 20), short of a wrapped tag ring. By
                                             reading only the ring's read timing moves, and
                                             Interface of tcs, section Wake, bounds the
                                             write-back time only.
default 103     ``tcs_return.sv:277``, the   Proved equal: sby, k-induction (smtbmc, yices),
                take stream marks buffer 0   depth 8, every register and output of
                on a read into buffer 1      ``tcs_return`` compared, PASS from zeros and from
                                             ones, with ``rst`` free in every cycle.
default 108     ``tcs_return.sv:354``, the   Undecided, not a pass. ABC ``pdr`` did not finish in
                second free place marked     900 s nor in 2,400 s from zeros (from ones
                known without an arrival     stopped); k-induction with every register compared
                                             fails its step at depth 16. Bounded only: no output
                                             difference in 20 cycles (BMC, depth 20). By
                                             reading only the cycle of an A0 pair's first beat
                                             moves, with 255 tags out (Interface of tcs, section
                                             Texture request interface).
seed 3 17       ``tcs_writeback.sv:208``, a  Killed by the pairs run's case
(new)           taken second descriptor      ``completion_from_head``: the mutant's copy fails
                stays live                   from both start states (``BENCH FAIL at sclk cycle
                                             7186: write port idle with the return of tag 06
                                             waiting``), and the bench passes on the RTL from
                                             both. ABC ``pdr`` at the ports of
                                             ``tcs_writeback`` gives a counterexample in the
                                             descriptor SRAM's pins.
seed 3 22       ``tcs_issue.sv:280-281``,    Proved only under an assumption, not counted as a
(was 19)        slot 27's issue hold set     pass. With the rule that a ready slot stays ready
                while nothing is picked      until its issue step assumed on the inputs of
                                             ``tcs_issue`` after a first-cycle reset, ABC
                                             ``pdr`` proves the outputs equal from zeros and from
                                             ones (PASS, 1,050 s and 862 s). Without it ``pdr``
                                             gives a counterexample in which a held slot's
                                             ``issue_ready`` falls without an issue. That the
                                             slot table keeps the rule is argued from the RTL.
seed 3 28       ``tcs_gather.sv:128``, slot  Listed, no formal result: as default 23, only a
(was 25)        28's pair judged by the      gather pick's cycle moves (Interface of tcs,
                one-row fit                  section Ordering and conflicts).
seed 3 92       ``tcs_writeback.sv:153``,    Listed. ABC ``pdr`` at the ports of
(new)           the head-taken test reads    ``tcs_writeback`` gives a counterexample in the
                entry ``queue_read_q | 8``   descriptor SRAM's pins only: the head entry may be
                                             written once more in a pick's cycle, or miss one
                                             store cycle. The pairs run with
                                             ``completion_from_head`` passes on it from both
                                             starts.
seed 3 106      ``tcs_gather.sv:127``, slot  Listed: gather order (Interface of tcs, section
                10 always a candidate        Ordering and conflicts).
seed 3 107      ``tcs_gather.sv:154``, the   Listed: gather order. The hold never applies out of
                hold's reset condition       reset (Interface of tcs, section Ordering and
                inverted                     conflicts).
=============== ============================ ==================================================

The five gather survivors were made by hand too, but no formal result stands
for them. A first run gave counterexamples at step 1 that came only from
request stores kept as memories without a start value. With the memories
mapped to flops the base case reached 6 cycles in 5 minutes without a
difference, and the runs were stopped.

Lines from the proofs and their test, from the mutant item's branch (the
script on main is the same but for one time limit)::

    default_103 from zeros: PASS (sby exit 0, smtbmc yices)
    SBY [proof] summary: engine_0 (smtbmc yices) returned pass for basecase
    SBY [proof] summary: engine_0 (smtbmc yices) returned pass for induction
    SBY [proof] summary: successful proof by k-induction.
    default_103 from ones: PASS (sby exit 0, smtbmc yices)
    bad_return_buffer from zeros: FAIL (sby exit 2, smtbmc yices)
    bad_return_buffer from ones: FAIL (sby exit 2, smtbmc yices)
    bad_return_busy from zeros: FAIL (sby exit 2, smtbmc yices)
    bad_return_busy from ones: FAIL (sby exit 2, smtbmc yices)
    bad_return_take from zeros: UNDECIDED (sby exit 4, smtbmc yices)
    bad_return_take from ones: FAIL (sby exit 2, smtbmc yices)
    FORMAL PASS

``make mutant_proofs`` gave ``FORMAL PASS`` in 5 min 3 s before the proof
of seed 3's 22 under its rule was added; that proof took 1,050 s from zeros
and 862 s from ones on the branch. 103 takes about 10 s from each start
state. At a947dfa on main, with the release run sharing the machine, the
target fails (59 min 33 s): every other job gave its expected verdict, 103
passed from both start states, and the conditional proof of 22 passed from
zeros but was undecided at its 40-minute limit from ones::

    seed3_22_held from ones: UNDECIDED (sby exit 8, abc pdr)
    FORMAL FAIL: seed3_22_held from ones: UNDECIDED, not PASS

``make mutant_proofs_test`` passed there in 35 s. ``make
mutant_proofs_open`` stopped on a full disk after 16 minutes and was not run
again; its verdict is the branch's (98 and 108 undecided).

Mutant runs
~~~~~~~~~~~

Each draw ran with ``signoff run signoff/tcs.toml --only mutants [--seed N]``,
each in its own output folder. The sign-off command's own proof works on the
whole block and stays undecided on 103, so it still counts 103 as a
survivor, and the proof at the unit's ports does not change the figures. It
proves one control mutant of the default draw (90) equivalent itself. The
default draw is the release run's (commit c1e471b); seeds 3 and 5 ran on
main at a947dfa, whose testbench and RTL are those of c1e471b:

========== ================== ================== ===========================================
Draw       All modules        Control logic      Run
========== ================== ================== ===========================================
default    27 of 30, 90%      16 of 20, 80%      release run 1.3 (survivors 1, 23, 28, 95,
                                                 98, 103, 108)
seed 3     28 of 30, 93.3%    17 of 20, 85%      main at a947dfa (survivors 22, 28, 92,
                                                 106, 107; 17 caught)
seed 5     30 of 30, 100%     20 of 20, 100%     main at a947dfa
========== ================== ================== ===========================================

The bars are 85% over all modules and 70% in control logic, and each draw
passes them. Lines of the sign-off command::

    PASS  mutants      2 of 2 items passed, 277 s          (--seed 3, main)
    PASS  mutants      2 of 2 items passed, 154 s          (--seed 5, main)

================================= ============================ ==================================
Figure                            1.2 (49aaa40)                1.3
================================= ============================ ==================================
survivor 103                      argued by reading            proved equal, k-induction, depth 8,
                                                               from zeros and ones
seed 3 survivor 17                not drawn at 1.1's RTL       killed, ``completion_from_head``
seed 3 survivor 22 (was 19)       argued by reading            proved under the slot table's rule
                                                               (ABC ``pdr``), not a pass
default 98 and 108                argued by reading            undecided; BMC depth 20 only
other survivors                   argued by reading            made by hand; listed with their
                                                               rule or reason
default draw                      90%, 80%                     90%, 80%
seed 3 draw                       not run at 1.2's RTL         93.3%, 85%
seed 5 draw                       not run                      100%, 100%
================================= ============================ ==================================

What failed, was not run, and weaknesses:

- ``make mutant_proofs_open`` fails: default 98 and 108 are undecided at the
  ports of ``tcs_return``, and they stay listed. Their bounded checks reach
  20 cycles, far short of the 256 arrivals that wrap the tag ring, where
  both changes act, and the bounded runs were one-off, not a target.
- Seed 3's 22 is proved only under the slot table's rule, which is argued
  from the RTL, not proved. Default 23 and seed 3's 28 and 92 rest on
  arguments about the neighbouring units. No proof over two units was made.
- The gather survivors have no formal result. Their listing rests on the
  gather order and timing rules alone.
- Default 1 cannot be caught with the mutant check's simulator. Verilator
  reads the in-range word, while Icarus and Yosys read undefined bits.
- The proofs replace each clock gate by an enable of its flops. That step is
  argued, not proved.
- ``make mutant_proofs`` with the proof under the rule was not run whole.
  Its parts took 5 min 3 s, 1,050 s and 862 s, and at the last code commit
  only 103 and default 1 were run again. Neither it nor its test is part of
  ``make signoff`` or CI.
- One of the three bad inputs of ``make mutant_proofs_test`` is refused
  only because it is undecided from zeros, so it is no witness that the
  check finds every change.
- The draw figures were not measured on main. The seed 3 and seed 5 figures
  come from a bench without ``completion_from_head``.

Pipeline model at three entries and four tags
---------------------------------------------

The pipeline model's configuration with three descriptor-queue entries and
four tags had 913,804 states. Two threads search them in about 145 s, but
rumur's final liveness pass runs on one thread and expands every state again.
A one-off run on one thread found no error in 556 s, about 270 s of it in
that pass, so the configuration could not finish within the five-minute
limit, and the two covers that only it reaches had been taken out. Nearly all
of its states came from one field, the second tag of a freed queue entry,
which the model kept as the flops do.

The rules read an entry's second tag only while its second live bit is set,
and only the push that writes the tag sets that bit, so a freed entry's
second tag is never read before it is written again. ``make model`` now runs
the configuration twice. ``pipeline_queue`` clears that tag when the entry is
freed and checks A0 and B0 with every check, liveness included.
``pipeline_stale`` keeps the tag as in the flops and checks A0 with every
check but liveness. Its liveness is the queue run's A0 half with that one
value added, and the one-off run above confirms it. The covers "write-back
takes one descriptor as the head writes the other" (both runs) and "a stale
second tag meets its tag again" (stale run) are required covers again.
``config.sh`` derives both runs from ``pipeline.m`` and fails if an edit does
not apply. Tags and slots stay scalarsets under rumur's default symmetry
reduction, whose reasons are in the protocol model notes, section Three
entries and four tags.

What the cuts leave out, from the same section of the notes:

- clauses of one plain word (23% more states in the queue run);
- CONTROL and CREDITS writes, so CONTROL.enable stays 1 and CREDITS 2;
- a credit too many, for which the model changes nothing;
- register-file answers, so a slot's rows are at hand once its previous
  beat has left (2.35 times the queue run's states);
- B0 in the stale run, which would double it.

The model found no counterexample at this size on the correct rules, so no
bench case follows from this item. A fresh clone at c1e471b ran ``make
model`` in 5 min 53 s, builds included, each run under its five-minute
limit::

   link: 704806 states, 18 s
   pipeline: 258949 states, 139 s
   pipeline_queue: 44591 states, 22 s
   pipeline_stale: 913804 states, 152 s

The covers that only this size reaches, from the model item's branch::

   pipeline_queue.log: cover "write-back takes one descriptor as the head writes the other" hit 45 times
   pipeline_stale.log: cover "a stale second tag meets its tag again" hit 105831 times
   pipeline_stale.log: cover "write-back takes one descriptor as the head writes the other" hit 225 times

``make -C model/murphi broken`` builds 49 broken copies, each on one thread
(12 min 28 s on the model item's branch, exit 0). 47 fail on their expected
check and 2 miss their cover, as they must, which shows that each required
cover of the three-entry runs needs its configuration. Three copies run at
the new size, and one of them fails on "returned tag matches more than one
queued descriptor", which no copy reached before. ``config.sh`` is also seen
to refuse a model whose sizes it cannot set::

   config-check: config.sh: queue edit for '^  TAGS: 4;' did not apply
   pipeline-stale-match-in-use: returned tag matches more than one queued descriptor, length 12
   pipeline-stale-match-waiting: data beat written as a completion, length 15
   pipeline-taken-second-kept: a sent descriptor is in exactly one place, length 6
   pipeline-queue-two-entries: cover "write-back takes one descriptor as the head writes the other" not hit
   pipeline-stale-tags-cleared: cover "a stale second tag meets its tag again" not hit

======================================== ============================== ==========================================
Figure                                   1.2 (da55d39)                  1.3 (fresh clone at c1e471b)
======================================== ============================== ==========================================
three entries, four tags in make model   not run (over 300 s)           two runs: 44,591 states in 22 s, and
                                                                        913,804 states in 152 s
the two covers of that size              taken out of the model         required, and hit
liveness at that size                    not checked                    queue run (A0, B0); stale run by the
                                                                        argument and a one-off run
make model, whole                        link and pipeline              5 min 53 s, builds included
broken copies                            44, all fail as expected       49: 47 fail on their check, 2 miss their
                                                                        cover
checks seen to fail                      41 of 53                       42 of 53
======================================== ============================== ==========================================

The eleven checks that no broken copy reaches are listed in the protocol
model notes with their reasons. Four are implied by a check that fires
first ("a tag is held by at most one request" in both models, "credits never
exceed CREDITS", "beat sent before its rows were written"), three belong to
the link model, which is unchanged, two need a beat sent while an answer
write is forced, which two slots never give, and "descriptor queue
overfilled" and "live queue entry overwritten" need a full queue or a push
onto a live entry, which the queue never gives at four tags or an earlier
check catches.

One-off runs, not in ``make model``:

- the configuration with stale tags and liveness on one thread (no error,
  556 s);
- three entries and four tags with the main run's whole environment, without
  liveness (no error, 503,008 states, 183 s on two threads, the queue never
  full);
- F10 in the queue run with the checks on live places removed (passes,
  61,724 states, liveness included) and in the whole environment (passes,
  928,449 states), so at this size F10's stale live bit changes no write;
- the exhaustive symmetry reduction (about three times slower per state).

What was not run, and weaknesses:

- The stale run has no liveness check in ``make model``. It rests on the
  argument above and the one-off 556 s run.
- No part of the new runs has CREDITS of 3, CONTROL writes, register-file
  answers or one-word clauses with liveness. The whole-environment run at
  this size was one-off and safety only.
- The queue never fills at four tags, so "descriptor queue overfilled" and
  "live queue entry overwritten" stay unshown, and testbench case 3 stays
  the check of a full queue.
- The model's reset leaves second tags undefined where the flops hold a real
  tag, so a stale match on a never-written second tag (F1) fails the model
  only as a read of an undefined value, not on a named check.
- pipeline and pipeline_stale take 139 s and 152 s of their 300 s limit on
  two threads, so a much slower or busier machine could time them out.
- The model runs at most three entries and four tags, not 16 entries and
  256 tags. ``make model`` is outside CI and the sign-off command.

Four-state check
----------------

The four-state bench of release 1.2 makes a macro's read data unknown
0.1 ns after each ``sclk`` edge that did not reach the macro. It failed only
on the fetch-bank bad input. We wrote the other three as sed lines and found
why each passed. In the 1.2 traffic every return came 6 cycles after its
request and in order, so write-back never took a descriptor from the queue.
The beat behind the write buffer's head moved up 8 times, all empty beats,
whose data nothing checks. The ring lookup without a read was not reached
at all.

The bench keeps its two short laps and adds a long third one: 80 random
clauses over 8,870 cycles and 14 turns of the tag ring, returns in any
order, and the write port held low for 50 cycles and let go in a pattern of
240 cycles, so that write-back drains a pile of returns while issue keeps
sending. One beat in four then returns at once and finds its descriptor
still queued. Read data is also made unknown after a write edge. The bench
counts the paths it reaches, and fails if write-back never takes a queued
descriptor, or never moves a waiting beat to the head, in a cycle whose
macro was not read.

No traffic reaches the ring lookup without a read, because of the lookup's
priority. The take stream's branch needs a granted take read, which sets the
valid. The pick stream's would need it to wait three cycles or more for its
far row, and it never waits more than one. ``make xcheck_ring_reach`` runs the return unit
alone for a million cycles with the ring port swept from idle to full, and
fails on the row-buffer bad input::

   paths reached: 13 queued descriptor takes, 236 waiting beat moves, 0 ring lookups without a read; 52198 SRAM cycles after a write
   XCHECK PASS
   XCHECK FAIL at sclk cycle 873: seq_in_ready 0 rf_rd_req_valid 1 rf_wr_valid x tex_req_valid 0 seq_wake_valid 0 seq_rsp_valid 0
   the four-state check fails on RTL that takes a queued descriptor from the macro, as it must
   XCHECK FAIL at sclk cycle 554: rf_wr_data word 4 is unknown under its mask
   the four-state check passed RTL whose ring lookup takes read data without a read
   ring unit: 1000003 cycles, 317968 takes, 317886 returns, 317717 picks, 1241 turns, 0 lookups without a read, 0 cycles with an unknown output
   ring unit: longest wait of the pick stream for a wanted ring row: 1

====================================== ==================== ====================
Figure                                 da55d39              475ea64
====================================== ==================== ====================
cycles checked                         492                  9,409
tag ring turns in one lap              0                    14
read data made unknown                 after no edge        after no edge or a
                                                            write
queued descriptor takes, macro unread  0                    13
waiting-beat moves, macro unread       8, all empty         236
fetch-bank bad input                   fails, cycle 125     fails, cycle 125
descriptor-queue bad input             passes               fails, cycle 873
ring row-buffer bad input              fails, cycle 132     fails, cycle 132
ring lookup bad input                  passes               passes (not reached)
waiting-beat bad input                 passes               fails, cycle 554
four-state run time                    0.38 s               0.8 to 0.9 s
ring reach run, 1M cycles              not run              8 to 9.5 s, 0 lookups
====================================== ==================== ====================

The bad-input tests add about 20 s to ``make signoff`` and ``make ci``.
Over simulator seeds 1 to 10 the RTL passes with 5 to 36 queued takes, and
the queue and waiting-beat bad inputs fail on every seed.

What failed, was not run, and weaknesses:

- ``make xcheck_ring_lookup_test`` fails, because no traffic reaches the
  path. It stays in the Makefile, out of the sign-off and CI lists, and the
  ring group of SC-4 stays partly open.
- ``make signoff``, ``scripts/ci.sh`` as a whole and the twelve bench runs
  were not run. No file of the testbench changed.
- The seed sweeps, the counters in the copy of the 1.2 bench and the
  ten-million-cycle run of the return unit with the lookup bad input came
  from scripts under the build folder that are not committed.
- No formal proof of the ring lookup was tried. A bounded proof from reset
  would not reach the wrapped ring, and an induction would need invariants on
  the row buffers that were not written.
- The reach counters read internal names. A rename fails the compile, but
  the ring count copies the lookup's priority in ``tcs_return`` and would
  miscount silently if that changed, and so would the ring reach bench.
- The long lap's traffic shifts whenever the bench gains a process. The
  queued-take count is the thin one (5 at seed 10), and the bench fails at 0.
- The ring reach bench models issue and write-back itself, without credits,
  pairs or the descriptor queue.
- The rule after a write is stricter than the macros' model. A path that
  used the old word would now fail.
- A beat with an empty mask stays invisible to the data check, and the
  head's mask load has no bad input of its own.
- The bench runs on A0's RTL only, and its plain run logs into
  ``build/xcheck`` whatever ``BUILD`` says.

Scan shift with delays
----------------------

In release 1.2 the shift ran the final netlists without delays or timing
checks, with ``scan_in`` changed 5 ns before the edge and random bits, so
nothing tied the shift to the routed delays or the port budget, and a flop
that never toggled would not have been seen.

OpenSTA now writes an SDF of each final netlist at SS and at FF
(``tests/scan/write_sdf.tcl``) from the corner's Liberty, sign-off's
parasitics and the block's constraints in mode shift with propagated clocks,
and gives the bench each clock's mean arrival. The simulator takes the SDF
with the cell models' paths and timing checks at 1 ps resolution, SS on the
late side of each triple and FF on the early side. Its hook fails the run on
any failed timing check or SDF entry not applied, which the simulator
reports only as warnings. The bench holds ``scan_in`` to the 40% budget,
changing it 1 ps or 4 ns after the clock's mean arrival, and compares
``scan_out`` at the valid point (6 ns) and again 1 ps before the next
arrival. The first 16 bits of each phase run 0011, so each flop takes a rise
and a fall, and a watch on the output of each of the 13,823 chain flops
checks it. ``make scan_timed`` runs A0 and B0 at both corners after the
sign-off runs, because it reads their parasitics. ``scan_timed_test`` plants
five faults at flop 100 of chain 5 or its ``scan_out`` (a wire past the
period, setup and hold limits the shift cannot meet, hold also at FF, and a
late output), and ``scan_toggle_test`` shifts constant bits::

   scan_sdf SS mean_arrival_sclk_ns 0.2837
   SCAN PASS 64 chains, 22661 bits compared at scan_out, every chain with a rise and a fall, all 13823 flops rose and fell
   timing checks failed: 0
   SDF entries not applied: 0 warnings
   SCAN FAIL chain 5 (sclk, 212 flops) after 212 shifts, at the valid point: scan_out x, expected 1
   timing checks failed: 141
   the timed scan run fails on the hold fault at FF, as it must
   SCAN FAIL 13823 of 13823 flops without both a rise and a fall
   make scan_timed: 235.29 s wall, 1095148 kB

The mean arrivals agree with sign-off's mode-shift figures within 1.6 ps,
and the worst shift slacks with sign-off's release 1.2 run (setup +5.338 ns
at SS, hold +7.8 ps against 7.5 ps at FF). B0 gives the same lines as A0.
Three behaviours of the simulator cost time and are in the tools notes: it
drops a wire that ends on a top port unless told to apply those, it exits 0
on failed timing checks, and it stops silently on a negative delay.

================================ ===================== ==========================
Figure                           49aaa40               release run 1.3
                                                       (c1e471b)
================================ ===================== ==========================
delays                           none, checks off      SDF at SS and FF, checks on
port timing in the bench         5 ns before and after the 40% budget from
                                 the edge              the mean arrival
pattern                          random bits           0011 for 16 bits, random
flops seen to rise and fall      not checked           13,823 of 13,823
bits compared at ``scan_out``    22,661                22,661 a run
failed setup or hold checks      not run               0 (A0, B0, SS, FF)
bad inputs that must fail        one flop bypassed     the same, constant bits,
                                                       and five SDF faults
``make scan_timed``              not run               235 to 238 s, 1.1 GB
``make scan_timed_test``         not run               70 to 75 s
untimed run of one netlist       not timed             9 s, with the watch
================================ ===================== ==========================

Not run, and weaknesses:

- Nothing ran through ``make signoff`` or from a clean checkout. The targets
  ran on copies of the release 1.2 build.
- Three drafts failed before the figures above and were fixed: a negative
  delay that ended the run silently, a setup fault at 9.9 ns that passed,
  and the late fault, which passed until the hook applied wires to top
  ports.
- TT was not simulated, nor a capture cycle. This is a shift test at
  100 MHz only, and no Icarus or Verilator run was made.
- ASAP7 has one RC set, so the SS and FF parasitics are the same file.
- The SDF carries neither the constraints' derates and uncertainty nor the
  SRAMs' 10% derate, and each corner uses one side of the triples. The
  margins stay with sign-off's timing in mode shift.
- The SDF session reads the kit's Liberty files as they are, while sign-off
  reads its own copies of the sequential cells. The worst holds differ by
  up to 0.8 ps, and the cause was not looked into.
- The budget's two edges are tested at the first flop of each chain only.
- The D inputs' data is not compared, and the SRAM models have no timing
  checks.
- B0 is shifted with A0's chain list, as its untimed run is.
- The faults are planted at one flop and one port, mostly on A0's SS delays.

Shift power and IR drop
-----------------------

Release 1.2 signed off power and IR drop on the functional workload alone.
The sign-off command takes any test of the main testbench as its workload
and any mode, so we gave it one of each. ``run_shift`` in ``tb/tcs_tb.sv``
runs both clocks at 10 ns with both resets inactive and ``scan_en`` at 1,
shifts 576 cycles of random bits to find each chain's delay and polarity,
then 1,024 cycles of an alternating pattern at which every scan flop
changes at every edge, comparing every shift of every chain. The bench tied
``scan_en`` and ``scan_in`` at the instance and had a 32-bit ``scan_out``,
so five lines of its declarations and port list changed. ``make
shift_power`` runs the power and IR checks of ``signoff/tcs_shift.toml``,
which includes A0's configuration whole (the locked limits and SRAM figures
among it) and sets mode shift, the workload and the toggling window.

A0's ``[[inserted]]`` hold of ``scan_en`` at 0 does not reach the power
run. The activity that sign-off passes to power analysis gives ``scan_en``
no toggles and a share of 1 (``{0 1}``, against ``{0 0}`` in the functional
run), and the test would fail if ``scan_en`` were held low. ``make
shift_test`` shows that on a netlist copy whose one ``scan_en`` reader is
tied low. The power run's bench log and report, then the test with
``scan_en`` tied low::

   shift: 64 of 64 chains found, 65536 bits compared after the fill, scan_out moved in 1115 of 1600 shifts
   PASS  power        4 of 4 items passed, 238 s
   PASS  ir           2 of 2 items passed, 444 s
   total        pass  36.51 mW on the run +test=shift +scan_chains=64, mode shift, corner TT
   drop/VDD     pass  0.47629 % (at most 2), 3.33 mV at u_sram_desc.u_desc_sram_1 (19.585, 98.712)
   drop/VSS     pass  0.53543 % (at most 2), 3.75 mV at u_sram_desc.u_desc_sram_1 (19.585, 99.096)
   BENCH FAIL at sclk cycle 1600: scan chain 0: scan_out follows scan_in at no delay up to 512 shifts
   the shift test fails with scan_en tied low, as it must

============================ ================== ==================
Figure                       workload, 49aaa40  shift, c1e471b   
============================ ================== ==================
clocks                       1.25 ns, 1.0 ns    10 ns, 10 ns
window                       31,247.5 ns        10,230 ns
power                        89.03 mW           36.51 mW
SRAMs                        57.97 mW           27.05 mW
clock network                5.20 mW            1.18 mW
sequential, combinational    12.23, 13.62 mW    4.43, 3.85 mW
energy in the window         2,781.9 nJ         373.5 nJ
IR drop, VDD / VSS           1.70%, 1.76%       0.48%, 0.54%
============================ ================== ==================

Of the SRAMs' 27.05 mW in shift, 20.0 mW is the locked per-macro figure,
added whatever the clock. ``make shift_power`` takes 446 s at 4 threads and
1.76 GB. ``make shift_bench`` passes from both starts and matches every
chain length with the stitch list, and ``signoff run --only design,bench``
passes with the same figures as release 1.2. A window on the random fill,
from a configuration under the build folder that is not committed, gave
34.17 mW and 0.47%, 0.53%.

What was not run, and weaknesses:

- Nothing failed. B0 was not run in shift.
- The drop is static, on the mean current over the window. The peak at a
  shift edge, when every scan flop switches at once, is the usual risk in
  shift, and no dynamic analysis is made. The activity has no glitches.
- The per-macro figure is the functional one, added at 100 MHz too, so the
  SRAM share is pessimistic. The SRAMs are clocked in shift and their
  enables follow the shifting flops.
- The bench's models keep driving ``fab_in`` and the ready inputs, which a
  tester would hold.
- Both clocks shift together, ``fclk`` 0.37 ns after ``sclk``.
- Inside the power run the test checks only that each chain passes data at
  some delay up to 512. Only ``tests/shift/run.sh`` compares the lengths,
  and the functional ports are not checked.
- ``tcs_shift.toml`` carries A0's whole configuration, power goal included.
  A full run of it would repeat A0's other checks.
- The final files were copied, not built, so the targets ran with ``make
  -o``, and ``make signoff`` was not run.
- The five changed lines of the bench's port list can conflict with other
  edits there.
- The shift test is a test of the main testbench beside its twelve runs, and
  only the shift targets and the power run call it.

Comments of the clock stage
---------------------------

The comments of release 1.2's ``flow/cts.tcl`` told the history of earlier
releases and trials (how release 1.1's SRAM buffers lost their lead, 447
hold cells of a trial, an ``fclk`` leaf that read 63.5 ps once routed), and
``tests/power/run.sh`` opened with a paragraph that summarized its steps and
output. Commit 41118fd keeps in each comment the action and its reason,
leaves each file its short line at the top, and adds two bare labels to the
script. The history stays in the fast-corner view record and the release 1.2
sign-off record.

====================== ====================== ======================
File                   comment lines, 49aaa40 comment lines, 41118fd
====================== ====================== ======================
``flow/cts.tcl``       55                     47
``tests/power/run.sh`` 9                      4
====================== ====================== ======================

The lines that are not comments are the same in both commits, so no command
changed. The check is a reading of the two files, and nothing was run.

Release run
-----------

The release run was one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of commit c1e471b, at 8 threads, in 113 min 43 s. It built both
revisions and ran the project's checks and their bad inputs, the sign-off
command on A0 and B0, the shift power run and the timed scan shift. The
final GDS of A0 and of B0 are byte for byte those of the 1.2 release run, so
every layout figure repeats. The verdicts::

   SIGNOFF PASS tcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tcs_b0 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL tcs_shift (not signed off): 2 passed; not run: lock, design, ...

B0 is open on its frozen ``layer/M1`` tool row alone, with the same 54 nets,
all for V1 vias, and the XOR of B0's GDS against A0's through M1 is empty
(``XOR PASS``). The tool row was tried again in this run with the same
command version (1.6d) and is unchanged.

The make stopped at its last step. The fifth bad SDF of
``scan_timed_test`` (the late output) could not be written because the
machine's disk was full (``OSError: [Errno 28] No space left on device`` in
``tests/scan/bad_sdf.py``), so ``make signoff`` exited 1 after both
sign-off runs, the shift power run, the four timed shifts and four of the
five bad SDFs had passed. Space was freed and ``make scan_timed_test`` was
run again in the same build: all five faults fail as they must (65 s). Both
sign-off verdicts come before that step and are not touched by it.

=============================== ================== ==================
Figure                          1.2 (49aaa40)      1.3 (c1e471b)
=============================== ================== ==================
A0 verdict                      SIGNOFF PASS       SIGNOFF PASS
B0 verdict                      OPEN, M1 tool row  OPEN, M1 tool row
setup at SS, A0 / B0            +125.2 / +53.9 ps  +125.2 / +53.9 ps
hold at FF                      +7.5 ps            +7.5 ps
power at TT, workload           89.03 mW           89.03 mW
IR drop, VDD / VSS              1.70%, 1.76%       1.70%, 1.76%
power and IR drop in shift      not run            36.51 mW; 0.48%, 0.54%
coverage, lines / branches      100%, 99.1%        100%, 99.1%
mutants, default draw           90%, 80%           90%, 80%
twelve runs, simulation         8.4 s              7.7 s
timed scan shift, A0 and B0     not run            SS and FF pass
F10                             no run fails       pairs run fails
=============================== ================== ==================

B0's branch coverage is 98.8% in both releases, since its bench patch runs
the B0 RTL. The protocol models ran in a second clean clone of c1e471b
beside the release run (``make model``, 5 min 53 s, each run under its
five-minute limit).

Not run: ``make -C model/murphi broken`` at c1e471b (its figures are from
commit 5b9c349), the DRC deck on further draws of windows (the GDS are those
of 1.2, whose four extra draws gave no judged marker), and B0 in shift.
