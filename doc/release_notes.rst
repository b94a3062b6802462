Release notes
=============

Release 1.0
-----------

Release 1.0 of tcs is built from commit 470d902. The release run, one
``make signoff`` from a clean checkout of that commit, built both revisions to
GDS and signed them off (release sign-off record in the runs folder). Commits
after 470d902 in this release change only documents, run records, the routed
picture and the protocol model, so they do not change any layout or view.

The release contains two revisions of the block.

========== ==================================================================
Revision   Contents
========== ==================================================================
A0         The block as frozen at commit 4daffd8, with the shared
           descriptor-queue entry for gradient pairs and the revision bits on
           tie cells. ``SIGNOFF PASS`` on ``tcs``.
B0         A0's routed database with three metal-only stages: B0a (a gradient
           pair's first beat waits for two credits and two return slots), B0b
           (sticky STATUS[1] for a dropped return) and the revision ID 0xB0.
           28 sign-off checks pass and one frozen item is open (below).
========== ==================================================================

Both revisions come with GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
SDC for each mode and corner that stands alone, pin order, scan chain list and
spare list (``make views``). Integrating tcs says which view belongs to which
revision and what B0 changes at the ports and registers. Interface of tcs
specifies both revisions, and the testbench runs every case on both.

What stays open
---------------

- B0's frozen item ``layer/M1`` fails with 52 changes. Each is a V1 via added
  on, or dropped from, a cell's M1 pin by a rerouted net. A spare gate's output
  has no via in A0, so no change that uses a spare gate can pass this item. It
  is listed in the pending list as a tool row. The project's XOR of B0's GDS
  against A0's on every layer through M1 is empty and stands in for it, but
  B0 is not signed off by the command.
- Hold at FF is +2.1 ps in A0 and +1.3 ps in B0, on a return data input. A
  parent that times the block flat may read a few ps less (Integrating tcs,
  Port timing).
- After the B0 stages, the spare types' reach from a row site is 25.5 to
  28.1 um, over the 20 um that A0 meets. It is reported, not held, since B0
  uses spares and a later respin would start from fewer.
- Input-port registers still need about 4,300 hold delay cells. Moving the
  port registers' clock arrival was tried and failed (hold-cell record).
- In the bad-input test of the shared queue entry, a completion taken from the
  queue while its live bit stays set (fault F10) is not caught by any bench
  run (shared-entry case record).
- Mutant #103 (return.sv:277) is argued equivalent by reading the code, not
  proved.
- The pipeline protocol model follows the shared queue entry at two entries
  and three tags. The configuration with three entries and four tags does not
  finish within the model run's time limit and is not run, so a stale second
  tag meeting its tag again is not checked. Every one of the 44 broken copies
  of the two models fails on its expected property, but 12 of the models' 53
  checks are not shown to fail, each for a reason given in the protocol model
  notes.
- The DRC deck ran on the sign-off command's default draw of 129 of 644
  windows.
