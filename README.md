# perovskite-tcs

`tcs` is the texture-clause fetch sequencer of a shader core. It takes texture
clauses from the clause sequencer, gathers each thread's coordinates from the
register file, sends sample requests to the texture unit on a credit link,
collects the tagged out-of-order results and writes them back into the register
file, then wakes the waiting ALU clause. A 544-bit memory-fabric bus crosses the
block from north to south on its own clock through exactly two flop stages.

The block is built in ASAP7 as one flat level with 16 SRAM macros, in two
speed grades of `sclk` on one layout: 800 MHz and 900 MHz. A0 is the first
tapeout; B0 is a metal-only respin of A0.

![Floorplan of A0 in release 1.5: the 16 SRAMs outlined and named, the standard cells shaded by density, the pins as ticks on their die edges](runs/floorplan_cbc38c0.png)

The routed picture of the same layout is `runs/routed_cbc38c0.png`. Both
pictures come from `make final_picture`.

## Status

Release 1.5 (release notes in `doc/release_notes.rst`, record in
`runs/release_1_5.rst`) is a new layout of A0, with B0's metal stages made
again on it. Intake now takes the last word beat of a clause in the last
free wavefront slot within two cycles (it waited for another clause's wake
before), the die is exactly 1.25 times as tall as wide (223.776 x 279.72 um;
it was 1.2452), and Integrating tcs gives the clock arrivals of this layout.
The release run from a clean checkout gave `SIGNOFF PASS` on A0 at both
grades (`tcs`, `tcs_900`) and `SIGNOFF OPEN` on B0 at both grades
(`tcs_b0`, `tcs_b0_900`), open only on the frozen item on M1, where the
sign-off command counts each V1 via that the metal changes add on a cell's
M1 pin, or drop from one, as a change on M1. That row is a tool row in
`signoff/pending` (48 nets, all for V1 vias, `make m1_b0`), and the project's
own XOR of B0's GDS against A0's through M1 (`make xor_b0`) stands in for it
and is empty. The first pass of that run failed sign-off's design check on
13 bench runs (at most 12); the `last_word` run left the bench list (commit
84b611a) and the sign-off part was run again in the same build.

Releases 1.4 (commit bb29922, `runs/speed_grade_1_4.rst`), 1.3 (commit
c1e471b, `runs/verification_1_3.rst`), 1.2 (commit 49aaa40,
`runs/signoff_1_2.rst`), 1.1 (commit bf97a2e, `runs/signoff_1_1.rst`) and 1.0
(commit 470d902, `runs/signoff_release.rst`) stay buildable at their commits,
each with the B0 stages of its own layout. No ECO script or metal patch of an
earlier release is left unused by this layout.

RTL freeze was declared at commit 4daffd8. Four RTL changes came after it,
each for a recorded reason: the shared descriptor-queue entry of gradient
pairs (commits 9a864c8, db822f6, from the throughput record), the revision
bits on tie cells (commit b7887f1, from review row R3-6), the SRAM clock
gates (commit 4d12005, from review row R5-1d) and intake's ready for the last
word beat (commit 45e1e66, from review row R9-1). The outline was fixed at
freeze and changed once, in release 1.5, to make the die rather than the core
1.25 times as tall as wide (review row R9-2).

## Targets and measured results

"Release run" is the clean-checkout `make signoff SIGNOFF_FLAGS=--record` of
release 1.5 (`runs/release_1_5.rst`, figures in `runs/signoff.csv`): the
layout, B0 and the project's checks at commit cbc38c0, and the four sign-off
runs, the shift power runs and the timed scan shift again in the same build at
commit 84b611a, which takes the `last_word` run out of sign-off's bench list
(the first pass failed the design check on 13 bench runs, at most 12). The
layout is the same at both commits. "Flow timing" and "routed checks" are the
layout's own reports of that build. Figures through the SRAMs, the power and
the IR drop rest on the SRAMs' typical-only views, so they are estimates. The
block is one flat level, so the sign-off timing is its flat timing. The 1.4
column is the release run at commit bb29922.

| Target | Specification | 1.4 (A0, 800 MHz) | A0, 800 MHz | A0, 900 MHz | B0, 800 MHz | B0, 900 MHz | Run |
|---|---|---|---|---|---|---|---|
| Plain fetch throughput | at most 16 cycles | 16.00 | 16.00 | 16.00 | 16.00 | 16.00 | release run, goals |
| Gradient fetch throughput | at most 32 cycles | 32.00 | 32.00 | 32.00 | 32.00 | 32.00 | release run, goals |
| Wake latency | at most 8 cycles | 5 | 5 | 5 | 5 | 5 | release run, goals |
| Last word beat in the last free slot | taken within 2 cycles (Interface of tcs, Sequencer interface) | waited for a wake in 48 of 56 cases | 1 cycle at most, 24, 32 and 48 slots | same RTL | 1 cycle at most | same RTL | release run, `make last_word` |
| Setup at SS, both modes | slack at least 0 | +137.4 ps | +174.4 ps | +35.4 ps | +174.4 ps | +35.4 ps | release run, slack |
| Hold at every corner | slack at least 0 | +5.6 ps (FF) | +4.7 ps (FF) | +4.7 ps (FF) | +3.5 ps (FF) | +3.5 ps (FF) | release run, slack |
| B0a's paths in A0 at SS | at least the reserve (100 ps) | 121.6 ps | 168.0 ps at 1.111 ns | 168.0 ps | flags +113.3 ps into D, +103.1 ps out of QN at 1.111 ns | same | flow timing, `make b0a_reserve` |
| Issue loop at SS, A0 / after B0a | one cycle | 141.8 / 134.9 ps at 1.111 ns | 180.9 / 113.3 ps at 1.111 ns | same | same | same | flow timing |
| Clock-pin slew at TT | at most 60 ps | 37.9 ps | 40.8 ps | 40.8 ps | 40.8 ps | 40.8 ps | release run, clocks |
| Port-register skew | within 5% of the period or 30 ps (62.5 ps, 55.6 ps at 900 MHz) | 29.0 ps | 28.4 ps | 28.4 ps | 28.4 ps | 28.4 ps | release run, clocks |
| `sclk` skew at SS | measured, cause written | 49.9 ps | 49.2 ps | same | same | same | routed checks, clock report |
| Hold cells | at most 4,500 | 4,284 (0 flop to flop) | 3,458 (0 flop to flop) | same | same cells | same | `make hold_cells` |
| Power at TT, workload run | at most 91.4 mW at 800 MHz | 89.87 mW | 90.09 mW | 99.96 mW (recorded) | 90.09 mW | 99.96 mW (recorded) | release run, power and goals |
| Outline | 1.25 times as tall as wide | die 1.2452 (core 1.25) | die 223.776 x 279.72 um, 1.2500 | same | same | same | routed checks |
| Die area | at most 62,837 um2 | 62,836 um2 | 62,595 um2 | 62,595 um2 | 62,595 um2 | 62,595 um2 | release run, goals |
| Utilization | 48% | 48.01% | 48.22% | 48.22% | same cells | same cells | release run, size |
| SLVT share | at most 28% of cells | 3.44% | 2.4% | 2.4% | same cells | same cells | routed checks |
| Signal layers | M2 to M7 | 0 router violations | 0 router violations | 0 | 0 | 0 | release run, routing |
| DRC and LVS | no error beyond a stock block's | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass | release run, drc and lvs |
| Static IR drop | within 2% per rail | 1.64% VDD, 1.72% VSS | 1.62%, 1.68% | 1.82%, 1.89% | 1.62%, 1.68% | 1.82%, 1.89% | release run, ir |
| Spare cells | at least 2.5% of instances | 3.21% (1,812) | 3.39% (1,902) | same | 25 of 1,902 used (17 B0a, 7 B0b, 1 revision) | same | routed checks, spare list |
| Spare reach | every type within 20 um | 18.1 um | 18.0 um | same | flops 27.4 um after B0 (reported only), gates 18.1 um | same | routed checks, `runs/b0_spares.txt` |
| Metal-only change | at most 30 gates each, no cell added, moved or resized, layers through M1 unchanged | -- | -- | -- | 17, 7 and 1 gates; 0 cells added, removed, resized or moved; XOR empty; frozen M1 open, 48 nets (tool row) | same | release run, frozen and goals; `make xor_b0`, `make m1_b0` |
| Scan chains | every chain shifts, at most 512 flops | 64 chains | 64 chains | -- | 64 chains | -- | scan shift simulation |
| Scan shift with routed delays | every chain at SS and FF | 64 chains, 0 failed checks | 64 chains, 0 failed checks | -- | 64 chains, 0 failed checks | -- | release run, `make scan_timed` |
| Power and IR drop in shift | IR within 2% per rail | 36.63 mW; 0.48%, 0.54% | 36.72 mW; 0.48%, 0.54% | -- | 36.72 mW; 0.48%, 0.54% | -- | release run, `make shift_power`, `make shift_power_b0` |
| Standard cells | about 50,000 | 41,485 synthesized, 56,371 routed | 41,457 synthesized, 56,090 routed | same | 56,090 | same | release run, size |
| Coverage | 90% of lines and branches | 100%, 99.1% | 100%, 98.8% | 100%, 98.8% | 100%, 98.8% | 100%, 98.8% | release run, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 80% | 90%, 80% | 90%, 80% | 90%, 80% | 90%, 80% | release run, mutants |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF OPEN` (frozen M1, tool row) | `SIGNOFF OPEN` (frozen M1, tool row) | release run |

The throughput rates hold with both register-file ports ready, credits back
within 2 cycles and returns 6 to 40 cycles after their requests, with 8-word
clauses in every slot. A stream that mixes plain and gradient fetches takes
at most 16 cycles per plain fetch plus 32 per gradient fetch.

The limits file's comment still gives the die of release 1.4 (224.64 x
279.72 um); the file is locked, and its die-area limit is met. Sign-off's
bench does not run `last_word`, because its design check takes at most 12
bench runs; the landing checks and `make signoff` run it at 24, 32 and 48
slots in both revisions.

## Building

The project needs the sign-off command `signoff` and the tools listed in
`tools/README.rst` (synthesis, place and route, simulation, equivalence), plus
Verilator, and OpenROAD for pictures and the hand-off SDC.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command) |
| `make place` | synthesis and layout through the placed database |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |
| `make mutant_proofs` | the proofs of mutant survivors at their unit's ports (outside CI; `mutant_proofs_test` on bad inputs, `mutant_proofs_open` for the undecided ones) |
| `make shift_power` | the sign-off power and IR checks of A0 in scan shift |
| `make shift_power_b0` | the same checks of B0 in scan shift |
| `make final` | routing, the final database and the routed checks, B0a's reserve among them |
| `make grades` | the design descriptions of the 900 MHz grade for A0 and B0 |
| `make views` | the hand-off views of A0, and of B0 once its database is built: LEF, Liberty at SS, TT and FF for each speed grade (800 and 900 MHz), netlist, SPEF, SDC by mode, corner and grade, GDS, pin order |
| `make views_b0` | B0's views alone |
| `make scan_final` | the scan shift simulation of the final netlist |
| `make last_word` | the testbench's last_word run at 24, 32 and 48 wavefront slots in A0 and B0 (`last_word_test` on two bad intakes) |
| `make scan_timed` | the scan shift of A0's and B0's final netlists with delays at SS and FF, from the parasitics of a sign-off run (`scan_timed_a0`, `scan_timed_b0` for one revision) |
| `make signoff` | A0 and B0 to GDS with the project's checks and their bad inputs, then the sign-off runs of both revisions at both grades, the shift power runs of both revisions and the timed scan shift with its bad inputs |
| `make b0` | B0's metal stages on A0's routed database |
| `make xor_b0` | the XOR of B0's GDS against A0's through M1 |
| `make m1_b0` | B0's changed M1 shapes and V1 vias against A0's, each sorted by the pin it lands on |
| `make hold_cells` | the hold cells of the routed A0 by endpoint class, held to 4,500 |
| `make sram_activity` | each SRAM's enable share in the workload run and the clock-pin power that gating it saves |
| `make sram_paths` | the worst setup and hold paths into the SRAMs and out of their read data at SS and FF |
| `make final_picture` | two pictures of the final layout: the floorplan (cells, named SRAMs, pins) and the routed wires |

Test command: `make ci`.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/`: run records and the table of runs
- `tools/`: which tool runs each step, with versions
