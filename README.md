# perovskite-tcs

`tcs` is the texture-clause fetch sequencer of a shader core. It takes texture
clauses from the clause sequencer, gathers each thread's coordinates from the
register file, sends sample requests to the texture unit on a credit link,
collects the tagged out-of-order results and writes them back into the register
file, then wakes the waiting ALU clause. A 544-bit memory-fabric bus crosses the
block from north to south on its own clock through exactly two flop stages.

The block is built in ASAP7 at 800 MHz as one flat level with 16 SRAM macros.
A0 is the first tapeout; B0 is a metal-only respin of A0.

![Floorplan of A0 in release 1.1: the 16 SRAMs outlined and named, the standard cells shaded by density, the pins as ticks on their die edges](runs/floorplan_bf97a2e.png)

The routed picture of the same layout is `runs/routed_bf97a2e.png`.

## Status

Release 1.1 (release notes in `doc/release_notes.rst`). One `make signoff` from
a clean checkout of commit bf97a2e built A0 and B0 to GDS, with the project's
scripts passing and each failing on its bad input (`runs/signoff_1_1.rst`). It
gave `SIGNOFF OPEN` on A0 (`tcs`): 27 checks pass, and the one open item is the
new power goal, 93.5 mW at TT against at most 91.4 mW, which stays in
`signoff/pending` after three attempts (release 1.1 closure record,
`runs/release_1_1_closure.rst`). B0 (`tcs_b0`) gives `SIGNOFF OPEN` with 27
checks passing and two items open: the same power goal, and the frozen item on
M1, where the sign-off command counts each V1 via that the metal changes add on
a cell's M1 pin as a change on M1. That row is a tool row in `signoff/pending`:
49 nets, all for V1 vias, 47 of them for vias on the spare cells' own pins
(`make m1_b0`), and the project's own XOR of B0's GDS against A0's on every
layer through M1 (`make xor_b0`) stands in for it and is empty. The hold-cell
budget is met (4,044 of at most 4,500, `make hold_cells`). So neither revision
of release 1.1 is signed off by the command.

Release 1.0 (commit 470d902) stays buildable and is the last release with
`SIGNOFF PASS` on A0; its figures are in `runs/signoff_release.rst`.

RTL freeze was declared at commit 4daffd8 with the outline fixed at
224.64 x 279.72 um. Two RTL changes came after it, each for a recorded
reason: the shared descriptor-queue entry of gradient pairs (commits 9a864c8,
db822f6, from the throughput record) and the revision bits on tie cells
(commit b7887f1, from review row R3-6). Release 1.1 changes no RTL.

## Targets and measured results

"Release run" is the clean-checkout `make signoff SIGNOFF_FLAGS=--record` at
commit bf97a2e (`runs/signoff_1_1.rst`, figures in `runs/signoff.csv`).
"Flow timing" and "routed checks" are the layout's own reports of that build.
Figures through the SRAMs, the power and the IR drop rest on the SRAMs'
typical-only views, so they are estimates. The block is one flat level, so
the sign-off timing is its flat timing. The 1.0 column is the release run at
commit 470d902.

| Target | Specification | 1.0 (A0) | A0 | B0 | Commit | Run |
|---|---|---|---|---|---|---|
| Plain fetch throughput | at most 16 cycles | 16.00 | 16.00 | 16.00 | bf97a2e | release run, goals |
| Gradient fetch throughput | at most 32 cycles | 32.00 | 32.00 | 32.00 | bf97a2e | release run, goals |
| Wake latency | at most 8 cycles | 5 | 5 | 5 | bf97a2e | release run, goals |
| Setup at SS, both modes | slack at least 0 | +76.6 ps | +70.9 ps | +43.9 ps | bf97a2e | release run, slack |
| Hold at every corner | slack at least 0 | +2.1 ps (FF) | +4.9 ps (FF) | +4.2 ps (FF) | bf97a2e | release run, slack |
| Issue-loop slack kept for B0a | 130 ps | 175.1 ps | 175.1 ps | 174.5 ps after B0a | bf97a2e | flow timing at SS |
| Clock-pin slew at TT | at most 60 ps | 42.0 ps | 43.0 ps | 43.0 ps | bf97a2e | release run, clocks |
| Port-register skew | within 5% of the period or 30 ps | 19.7 ps | 22.5 ps | 22.5 ps | bf97a2e | release run, clocks |
| Hold cells | at most 4,500 (release 1.1) | 6,612 | 4,044 | 4,044 | bf97a2e | `make hold_cells` |
| Power at TT, workload run | at most 91.4 mW (release 1.1) | 93.4 mW | 93.5 mW (open) | 93.5 mW (open) | bf97a2e | release run, power and goals |
| Die area (frozen outline) | at most 62,837 um2 | 62,836 um2 | 62,836 um2 | 62,836 um2 | bf97a2e | release run, goals |
| Utilization | 48% | 48.36% routed | 48.01% routed | same cells | bf97a2e | routed checks |
| Signal layers | M2 to M7 | 0 router violations | 0 router violations | 0 router violations | bf97a2e | release run, routing |
| DRC and LVS | no error beyond a stock block's | pass, pass | pass, pass | pass, pass | bf97a2e | release run, drc and lvs |
| DRC, four more draws of windows | -- | not run | 0 markers judged in each | 0 in each | 415545c | `--only drc --seed 1` to `4` |
| Static IR drop | within 2% per rail | 1.46% VDD, 1.49% VSS | 1.51% VDD, 1.49% VSS | 1.51%, 1.49% | bf97a2e | release run, ir |
| Spare cells | at least 2.5% of instances | 2.80% (1,654) | 2.93% (1,654) | 18+9+1 used | bf97a2e | routed checks, spare list |
| Spare reach | every type within 20 um | 17.8 um | 17.8 um | up to 28.1 um (reported only) | bf97a2e | routed checks, `runs/b0_spares.txt` |
| Metal-only change | no cell added, moved or resized; layers through M1 unchanged | -- | -- | 0 cells added, removed, resized or moved; XOR empty; frozen M1 item open, 49 nets (tool row) | bf97a2e | release run, frozen and goals; `make xor_b0`, `make m1_b0` |
| Scan chains | every chain shifts, at most 512 flops | 64 chains, all shift | 64 chains, all shift | 64 chains, all shift | bf97a2e | scan shift simulation |
| Standard cells | about 50,000 | 40,981 synthesized, 59,058 routed | 40,981 synthesized, 56,544 routed | 56,544 | bf97a2e | release run, size; routed checks |
| Coverage | 90% of lines and branches | 100%, 99.1% | 100%, 99.1% | 100%, 98.8% | bf97a2e | release run, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 80% | 90%, 80% | 90%, 80% | bf97a2e | release run, mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN (power goal) | SIGNOFF OPEN (power goal; frozen M1, tool row) | bf97a2e | release run |

## Building

The project needs the sign-off command `signoff` and the tools listed in
`tools/README.rst` (synthesis, place and route, simulation, equivalence), plus
Verilator, and OpenROAD for pictures and the hand-off SDC.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command) |
| `make place` | synthesis and layout through the placed database |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |
| `make final` | routing, the final database and the routed checks |
| `make views` | the hand-off views of A0, and of B0 once its database is built: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and corner, GDS, pin order |
| `make views_b0` | B0's views alone |
| `make scan_final` | the scan shift simulation of the final netlist |
| `make signoff` | A0 and B0 to GDS with the project's checks and their bad inputs, then both sign-off runs |
| `make b0` | B0's metal stages on A0's routed database |
| `make xor_b0` | the XOR of B0's GDS against A0's through M1 |
| `make m1_b0` | B0's changed M1 shapes and V1 vias against A0's, each sorted by the pin it lands on |
| `make hold_cells` | the hold cells of the routed A0 by endpoint class, held to 4,500 |
| `make final_picture` | two pictures of the final layout: the floorplan (cells, named SRAMs, pins) and the routed wires |

Test command: `make ci`.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/`: run records and the table of runs
- `tools/`: which tool runs each step, with versions
