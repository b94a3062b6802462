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

![Floorplan of A0 in release 1.4: the 16 SRAMs outlined and named, the standard cells shaded by density, the pins as ticks on their die edges](runs/floorplan_bb29922.png)

The routed picture of the same layout is `runs/routed_bb29922.png`. Both
pictures come from `make final_picture`.

## Status

Release 1.4 (release notes in `doc/release_notes.rst`) adds a 900 MHz grade
of `sclk` (1.111 ns) on the layout that also signs off at 800 MHz. The RTL
is that of release 1.3. One `make signoff` from a clean checkout of commit
bb29922 gave `SIGNOFF PASS` on A0 at both grades (`tcs`, `tcs_900`) and
`SIGNOFF OPEN` on B0 at both grades (`tcs_b0`, `tcs_b0_900`), open only on
the frozen item on M1, where the sign-off command counts each V1 via that
the metal changes add on a cell's M1 pin, or drop from one, as a change on
M1. That row is a tool row in `signoff/pending` (51 nets, all for V1 vias,
`make m1_b0`), and the project's own XOR of B0's GDS against A0's through M1
(`make xor_b0`) stands in for it and is empty. In that run the kernel
stopped the `tcs` run out of memory, and it was run again alone in the same
build; the timed scan test failed on its own location check, which was
mended and run again on the same build (`runs/speed_grade_1_4.rst`, section
What failed or was not run).

New in 1.4: the speed-grade table in the constraints, a BUFx4f in every spare
cluster for B0's long wires, B0a's reserve derived on its own paths and held
by `make final`, the clock report per tree, the views of both grades and B0
in scan shift. Still open: the IR drop at 900 MHz keeps only 0.07 points of
margin on VSS, the `sclk` skew's proposed fixes were not tried, and B0a's
reserve rests on one build with the present B0a stages.

Release 1.3 (commit c1e471b, `runs/verification_1_3.rst`), 1.2 (commit
49aaa40, `runs/signoff_1_2.rst`) and 1.0 (commit 470d902,
`runs/signoff_release.rst`) gave `SIGNOFF PASS` on A0 at 800 MHz, and 1.1
(commit bf97a2e, `runs/signoff_1_1.rst`) `SIGNOFF OPEN` on its power goal.
All stay buildable.

RTL freeze was declared at commit 4daffd8 with the outline fixed at
224.64 x 279.72 um. Three RTL changes came after it, each for a recorded
reason: the shared descriptor-queue entry of gradient pairs (commits 9a864c8,
db822f6, from the throughput record), the revision bits on tie cells (commit
b7887f1, from review row R3-6), and the SRAM clock gates (commit 4d12005,
from review row R5-1d). Releases 1.3 and 1.4 change no RTL.

## Targets and measured results

"Release run" is the clean-checkout `make signoff SIGNOFF_FLAGS=--record` at
commit bb29922 (`runs/speed_grade_1_4.rst`, figures in `runs/signoff.csv`),
with `tcs` run again alone in the same build. "Flow timing" and "routed
checks" are the layout's own reports of that build. Figures through the
SRAMs, the power and the IR drop rest on the SRAMs' typical-only views, so
they are estimates. The block is one flat level, so the sign-off timing is
its flat timing. The 1.3 column is the release run at commit c1e471b.

| Target | Specification | 1.3 (A0, 800 MHz) | A0, 800 MHz | A0, 900 MHz | B0, 800 MHz | B0, 900 MHz | Run |
|---|---|---|---|---|---|---|---|
| Plain fetch throughput | at most 16 cycles | 16.00 | 16.00 | 16.00 | 16.00 | 16.00 | release run, goals |
| Gradient fetch throughput | at most 32 cycles | 32.00 | 32.00 | 32.00 | 32.00 | 32.00 | release run, goals |
| Wake latency | at most 8 cycles | 5 | 5 | 5 | 5 | 5 | release run, goals |
| Setup at SS, both modes | slack at least 0 | +125.2 ps | +137.4 ps | +61.3 ps | +137.4 ps | +59.9 ps | release run, slack |
| Hold at every corner | slack at least 0 | +7.5 ps (FF) | +5.6 ps (FF) | +5.6 ps (FF) | +4.7 ps (FF) | +4.7 ps (FF) | release run, slack |
| B0a's paths in A0 at SS | at least the reserve (100 ps) | -- | 121.6 ps at 1.111 ns | 121.6 ps | flags +45.7 ps at 1.111 ns | same | flow timing, `make b0a_reserve` |
| Issue loop at SS, A0 / after B0a | one cycle | 141.9 / 138.7 ps (1.25 ns) | 141.8 / 134.9 ps at 1.111 ns | same | same | same | flow timing |
| Clock-pin slew at TT | at most 60 ps | 38.4 ps | 37.9 ps | 37.9 ps | 37.9 ps | 37.9 ps | release run, clocks |
| Port-register skew | within 5% of the period or 30 ps (62.5 ps, 55.6 ps at 900 MHz) | 28.8 ps | 29.0 ps | 29.0 ps | 29.0 ps | 29.0 ps | release run, clocks |
| `sclk` skew at SS | measured, cause written | 63.2 ps | 49.9 ps | same | same | same | routed checks, clock report |
| Hold cells | at most 4,500 | 3,864 | 4,284 (0 flop to flop) | same | same cells | same | `make hold_cells` |
| Power at TT, workload run | at most 91.4 mW at 800 MHz | 89.03 mW | 89.87 mW | 99.71 mW (recorded) | 89.87 mW | 99.72 mW (recorded) | release run, power and goals |
| Die area (frozen outline) | at most 62,837 um2 | 62,836 um2 | 62,836 um2 | 62,836 um2 | 62,836 um2 | 62,836 um2 | release run, goals |
| Utilization | 48% | 47.88% | 48.01% | 48.01% | same cells | same cells | release run, size |
| SLVT share | at most 28% of cells | 1.4% | 3.44% | 3.44% | same cells | same cells | routed checks |
| Signal layers | M2 to M7 | 0 router violations | 0 router violations | 0 | 0 | 0 | release run, routing |
| DRC and LVS | no error beyond a stock block's | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass | release run, drc and lvs |
| Static IR drop | within 2% per rail | 1.70% VDD, 1.76% VSS | 1.64%, 1.72% | 1.84%, 1.93% | 1.64%, 1.72% | 1.84%, 1.93% | release run, ir |
| Spare cells | at least 2.5% of instances | 2.94% (1,642) | 3.21% (1,812) | same | 26 of 1,812 used (17 B0a, 8 B0b, 1 revision) | same | routed checks, spare list |
| Spare reach | every type within 20 um | 17.8 um | 18.1 um | same | flops 28.1 um after B0 (reported only), gates 18.1 um | same | routed checks, `runs/b0_spares.txt` |
| Metal-only change | at most 30 gates each, no cell added, moved or resized, layers through M1 unchanged | -- | -- | -- | 17, 8 and 1 gates; 0 cells added, removed, resized or moved; XOR empty; frozen M1 open, 51 nets (tool row) | same | release run, frozen and goals; `make xor_b0`, `make m1_b0` |
| Scan chains | every chain shifts, at most 512 flops | 64 chains | 64 chains | -- | 64 chains | -- | scan shift simulation |
| Scan shift with routed delays | every chain at SS and FF | 64 chains, 0 failed checks | 64 chains, 0 failed checks | -- | 64 chains, 0 failed checks | -- | release run, `make scan_timed` |
| Power and IR drop in shift | IR within 2% per rail | 36.51 mW; 0.48%, 0.54% | 36.63 mW; 0.48%, 0.54% | -- | 36.63 mW; 0.48%, 0.54% | -- | release run, `make shift_power`, `make shift_power_b0` |
| Standard cells | about 50,000 | 40,875 synthesized, 55,896 routed | 41,485 synthesized, 56,371 routed | same | 56,371 | same | release run, size |
| Coverage | 90% of lines and branches | 100%, 99.1% | 100%, 99.1% | 100%, 99.1% | 100%, 98.8% | 100%, 98.8% | release run, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 80% | 90%, 80% | 90%, 80% | 90%, 80% | 90%, 80% | release run, mutants |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF OPEN` (frozen M1, tool row) | `SIGNOFF OPEN` (frozen M1, tool row) | release run |

The throughput rates hold with both register-file ports ready, credits back
within 2 cycles and returns 6 to 40 cycles after their requests, with 8-word
clauses in every slot. A stream that mixes plain and gradient fetches takes
at most 16 cycles per plain fetch plus 32 per gradient fetch.

Every figure of the 800 MHz and 900 MHz columns comes from commit bb29922.
The verification items that release 1.3 closed (bad input F10, mutant
survivor 103, the pipeline model at three entries and four tags, the
four-state bad inputs) are unchanged, since the RTL is the same; their
figures are in `runs/verification_1_3.rst`.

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
