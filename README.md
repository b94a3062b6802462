# perovskite-tcs

`tcs` is the texture-clause fetch sequencer of a shader core. It takes texture
clauses from the clause sequencer, gathers each thread's coordinates from the
register file, sends sample requests to the texture unit on a credit link,
collects the tagged out-of-order results and writes them back into the register
file, then wakes the waiting ALU clause. A 544-bit memory-fabric bus crosses the
block from north to south on its own clock through exactly two flop stages.

The block is built in ASAP7 at 800 MHz as one flat level with 16 SRAM macros.
A0 is the first tapeout; B0 is a metal-only respin of A0.

![Floorplan of A0 in release 1.2: the 16 SRAMs outlined and named, the standard cells shaded by density, the pins as ticks on their die edges](runs/floorplan_49aaa40.png)

The routed picture of the same layout is `runs/routed_49aaa40.png`.

## Status

Release 1.3 (release notes in `doc/release_notes.rst`) closes verification
items that release 1.2 left open, with the RTL, constraints, flow and layouts
of release 1.2 unchanged. One `make signoff` from a clean checkout of commit
c1e471b rebuilt A0 and B0 to GDS files byte for byte equal to release 1.2's
and gave `SIGNOFF PASS` on A0 (`tcs`, 28 checks) and `SIGNOFF OPEN` on B0
(`tcs_b0`), open only on the frozen item on M1, where the sign-off command
counts each V1 via that the metal changes add on a cell's M1 pin, or drop
from one, as a change on M1. That row is a tool row in `signoff/pending`
(54 nets, all for V1 vias, `make m1_b0`), and the project's own XOR of B0's
GDS against A0's through M1 (`make xor_b0`) stands in for it and is empty.
The make stopped at its very last step on a full disk and that step was run
again and passed (`runs/verification_1_3.rst`, section Release run).

New in 1.3: bad input F10 is caught by the pairs run, mutant survivor 103 is
proved equal, the pipeline model runs at three queue entries and four tags,
the four-state check fails on the descriptor-queue and waiting-beat bad
inputs, every chain of A0 and B0 shifts with routed delays at SS and FF, and
the sign-off power and IR checks run in shift. Still open: the four-state
check's ring-lookup bad input (no traffic reaches that path), mutant
survivors 98 and 108 (undecided proofs) and seed 3's 22 (proved only under an
assumption), and B0 in shift.

Release 1.2 (commit 49aaa40, `runs/signoff_1_2.rst`) gave the same verdicts
and stays buildable. Release 1.1 (commit bf97a2e, `runs/signoff_1_1.rst`) gave `SIGNOFF OPEN` on
both revisions, open on the power goal, and stays buildable. Release 1.0
(commit 470d902, `runs/signoff_release.rst`) gave `SIGNOFF PASS` on A0 and
stays buildable too.

RTL freeze was declared at commit 4daffd8 with the outline fixed at
224.64 x 279.72 um. Three RTL changes came after it, each for a recorded
reason: the shared descriptor-queue entry of gradient pairs (commits 9a864c8,
db822f6, from the throughput record), the revision bits on tie cells (commit
b7887f1, from review row R3-6), and the SRAM clock gates (commit 4d12005,
from review row R5-1d).

## Targets and measured results

"Release run" is the clean-checkout `make signoff SIGNOFF_FLAGS=--record` at
commit c1e471b (`runs/verification_1_3.rst`, figures in `runs/signoff.csv`);
its layouts equal those of the 1.2 release run at commit 49aaa40
(`runs/signoff_1_2.rst`), whose layout figures therefore stand.
"Flow timing" and "routed checks" are the layout's own reports of that build.
Figures through the SRAMs, the power and the IR drop rest on the SRAMs'
typical-only views, so they are estimates. The block is one flat level, so
the sign-off timing is its flat timing. The 1.1 column is the release run at
commit bf97a2e.

| Target | Specification | 1.1 (A0) | A0 | B0 | Commit | Run |
|---|---|---|---|---|---|---|
| Plain fetch throughput | at most 16 cycles | 16.00 | 16.00 | 16.00 | c1e471b | release run, goals |
| Gradient fetch throughput | at most 32 cycles | 32.00 | 32.00 | 32.00 | c1e471b | release run, goals |
| Wake latency | at most 8 cycles | 5 | 5 | 5 | c1e471b | release run, goals |
| Setup at SS, both modes | slack at least 0 | +70.9 ps | +125.2 ps | +53.9 ps | c1e471b | release run, slack |
| Hold at every corner | slack at least 0 | +4.9 ps (FF) | +7.5 ps (FF) | +7.5 ps (FF) | c1e471b | release run, slack |
| Issue-loop slack kept for B0a | 130 ps | 175.1 ps | 141.9 ps | 138.7 ps after B0a | 49aaa40 | flow timing at SS |
| Clock-pin slew at TT | at most 60 ps | 43.0 ps | 38.4 ps | 38.4 ps | c1e471b | release run, clocks |
| Port-register skew | within 5% of the period or 30 ps | 22.5 ps | 28.8 ps | 28.8 ps | c1e471b | release run, clocks |
| Hold cells | at most 4,500 | 4,044 | 3,864 | 3,864 | 49aaa40 | `make hold_cells` |
| Power at TT, workload run | at most 91.4 mW | 93.5 mW (open) | 89.03 mW | 89.03 mW | c1e471b | release run, power and goals |
| Die area (frozen outline) | at most 62,837 um2 | 62,836 um2 | 62,836 um2 | 62,836 um2 | c1e471b | release run, goals |
| Utilization | 48% | 48.01% routed | 47.88% routed | same cells | c1e471b | release run, size |
| Signal layers | M2 to M7 | 0 router violations | 0 router violations | 0 router violations | c1e471b | release run, routing |
| DRC and LVS | no error beyond a stock block's | pass, pass | pass, pass | pass, pass | c1e471b | release run, drc and lvs |
| DRC, four more draws of windows | -- | 0 markers judged in each | 0 markers judged in each | 0 markers judged in each | 49aaa40 | `--only drc --seed 1` to `4` |
| Static IR drop | within 2% per rail | 1.51% VDD, 1.49% VSS | 1.70% VDD, 1.76% VSS | 1.70% VDD, 1.76% VSS | c1e471b | release run, ir |
| Spare cells | at least 2.5% of instances | 2.93% (1,654) | 2.94% (1,642) | 27 of 1,642 used (18 in B0a, 8 in B0b, 1 for the revision) | 49aaa40 | routed checks, spare list |
| Spare reach | every type within 20 um | 17.8 um | 17.8 um | up to 27.5 um (reported only) | 49aaa40 | routed checks, `runs/b0_spares.txt` |
| Metal-only change | no cell added, moved or resized; layers through M1 unchanged | -- | -- | 0 cells added, removed, resized or moved; XOR empty; frozen M1 item open, 54 nets (tool row) | c1e471b | release run, frozen and goals; `make xor_b0`, `make m1_b0` |
| Scan chains | every chain shifts, at most 512 flops | 64 chains, all shift | 64 chains, all shift | 64 chains, all shift | 49aaa40 | scan shift simulation |
| Standard cells | about 50,000 | 40,981 synthesized, 56,544 routed | 40,875 synthesized, 55,896 routed | 55,896 | c1e471b | release run, size; routed checks |
| Coverage | 90% of lines and branches | 100%, 99.1% | 100%, 99.1% | 100%, 98.8% | c1e471b | release run, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 80% | 90%, 80% | 90%, 80% | c1e471b | release run, mutants |
| Mutants caught, seeds 3 and 5 | 85% of 30, 70% of 20 | not run | 93.3%, 85%; 100%, 100% | -- | a947dfa | `--only mutants --seed 3`, `--seed 5` |
| Bad input F10 | caught by a named case | caught by no run | pairs run fails (`completion_from_head`) | pairs run fails | c1e471b | release run, `make f10_test` |
| Mutant survivor 103 | proved or killed | argued by reading | proved equal, k-induction depth 8 | same RTL | a947dfa | `make mutant_proofs` |
| Pipeline model, 3 entries and 4 tags | runs within 5 minutes | not run | 22 s and 152 s, no error | -- | c1e471b | `make model` |
| Four-state idle-read rule | fails each group's bad input, or the reason | fetch bank only | fails 4 of 5; ring lookup unreached | A0 RTL only | c1e471b | release run, `xcheck_*_test` |
| Scan shift with routed delays | every chain shifts at SS and FF | not run | 64 chains, 0 timing-check failures | 64 chains, 0 timing-check failures | c1e471b | release run, `make scan_timed` |
| Power and IR drop in shift | IR within 2% per rail | not run | 36.51 mW; 0.48% VDD, 0.54% VSS | not run | c1e471b | release run, `make shift_power` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (power goal) | `SIGNOFF PASS` | `SIGNOFF OPEN` (frozen M1, tool row) | c1e471b | release run |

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
| `make final` | routing, the final database and the routed checks |
| `make views` | the hand-off views of A0, and of B0 once its database is built: LEF, Liberty at SS, TT and FF for each speed grade (800 and 900 MHz), netlist, SPEF, SDC by mode, corner and grade, GDS, pin order |
| `make views_b0` | B0's views alone |
| `make scan_final` | the scan shift simulation of the final netlist |
| `make scan_timed` | the scan shift of A0's and B0's final netlists with delays at SS and FF, from the parasitics of a sign-off run (`scan_timed_a0`, `scan_timed_b0` for one revision) |
| `make signoff` | A0 and B0 to GDS with the project's checks and their bad inputs, then both sign-off runs, the shift power run and the timed scan shift with its bad inputs |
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
