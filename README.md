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

Release 1.2 (release notes in `doc/release_notes.rst`). It gates each SRAM
macro's clock with its own chip enable in the RTL of the SRAM wrappers, an RTL
change after freeze made for the power goal, and lays A0 out afresh. One
`make signoff` from a clean checkout of commit 49aaa40 built A0 and B0 to GDS,
with the project's scripts passing and each failing on its bad input
(`runs/signoff_1_2.rst`). It gave `SIGNOFF PASS` on A0 (`tcs`): 28 checks pass,
and the power at TT in the workload run is 89.03 mW, under the goal of
91.4 mW (93.5 mW in release 1.1). B0 (`tcs_b0`) gives `SIGNOFF OPEN` with
28 checks passing and one item open, the frozen item on M1, where the
sign-off command counts each V1 via that the metal changes add on a cell's M1
pin, or drop from one, as a change on M1. That row is a tool row in
`signoff/pending`: 54 nets, all for V1 vias (`make m1_b0`), and the project's
own XOR of B0's GDS against A0's on every layer through M1 (`make xor_b0`)
stands in for it and is empty. A0 carries 3,864 hold cells (at most 4,500,
`make hold_cells`), none of them on SRAM inputs.

Release 1.1 (commit bf97a2e, `runs/signoff_1_1.rst`) gave `SIGNOFF OPEN` on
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
commit 49aaa40 (`runs/signoff_1_2.rst`, figures in `runs/signoff.csv`).
"Flow timing" and "routed checks" are the layout's own reports of that build.
Figures through the SRAMs, the power and the IR drop rest on the SRAMs'
typical-only views, so they are estimates. The block is one flat level, so
the sign-off timing is its flat timing. The 1.1 column is the release run at
commit bf97a2e.

| Target | Specification | 1.1 (A0) | A0 | B0 | Commit | Run |
|---|---|---|---|---|---|---|
| Plain fetch throughput | at most 16 cycles | 16.00 | 16.00 | 16.00 | 49aaa40 | release run, goals |
| Gradient fetch throughput | at most 32 cycles | 32.00 | 32.00 | 32.00 | 49aaa40 | release run, goals |
| Wake latency | at most 8 cycles | 5 | 5 | 5 | 49aaa40 | release run, goals |
| Setup at SS, both modes | slack at least 0 | +70.9 ps | +125.2 ps | +53.9 ps | 49aaa40 | release run, slack |
| Hold at every corner | slack at least 0 | +4.9 ps (FF) | +7.5 ps (FF) | +7.5 ps (FF) | 49aaa40 | release run, slack |
| Issue-loop slack kept for B0a | 130 ps | 175.1 ps | 141.9 ps | 138.7 ps after B0a | 49aaa40 | flow timing at SS |
| Clock-pin slew at TT | at most 60 ps | 43.0 ps | 38.4 ps | 38.4 ps | 49aaa40 | release run, clocks |
| Port-register skew | within 5% of the period or 30 ps | 22.5 ps | 28.8 ps | 28.8 ps | 49aaa40 | release run, clocks |
| Hold cells | at most 4,500 | 4,044 | 3,864 | 3,864 | 49aaa40 | `make hold_cells` |
| Power at TT, workload run | at most 91.4 mW | 93.5 mW (open) | 89.03 mW | 89.03 mW | 49aaa40 | release run, power and goals |
| Die area (frozen outline) | at most 62,837 um2 | 62,836 um2 | 62,836 um2 | 62,836 um2 | 49aaa40 | release run, goals |
| Utilization | 48% | 48.01% routed | 47.88% routed | same cells | 49aaa40 | release run, size |
| Signal layers | M2 to M7 | 0 router violations | 0 router violations | 0 router violations | 49aaa40 | release run, routing |
| DRC and LVS | no error beyond a stock block's | pass, pass | pass, pass | pass, pass | 49aaa40 | release run, drc and lvs |
| DRC, four more draws of windows | -- | 0 markers judged in each | 0 markers judged in each | 0 markers judged in each | 49aaa40 | `--only drc --seed 1` to `4` |
| Static IR drop | within 2% per rail | 1.51% VDD, 1.49% VSS | 1.70% VDD, 1.76% VSS | 1.70% VDD, 1.76% VSS | 49aaa40 | release run, ir |
| Spare cells | at least 2.5% of instances | 2.93% (1,654) | 2.94% (1,642) | 27 of 1,642 used (18 in B0a, 8 in B0b, 1 for the revision) | 49aaa40 | routed checks, spare list |
| Spare reach | every type within 20 um | 17.8 um | 17.8 um | up to 27.5 um (reported only) | 49aaa40 | routed checks, `runs/b0_spares.txt` |
| Metal-only change | no cell added, moved or resized; layers through M1 unchanged | -- | -- | 0 cells added, removed, resized or moved; XOR empty; frozen M1 item open, 54 nets (tool row) | 49aaa40 | release run, frozen and goals; `make xor_b0`, `make m1_b0` |
| Scan chains | every chain shifts, at most 512 flops | 64 chains, all shift | 64 chains, all shift | 64 chains, all shift | 49aaa40 | scan shift simulation |
| Standard cells | about 50,000 | 40,981 synthesized, 56,544 routed | 40,875 synthesized, 55,896 routed | 55,896 | 49aaa40 | release run, size; routed checks |
| Coverage | 90% of lines and branches | 100%, 99.1% | 100%, 99.1% | 100%, 98.8% | 49aaa40 | release run, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 80% | 90%, 80% | 90%, 80% | 49aaa40 | release run, mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (power goal) | `SIGNOFF PASS` | `SIGNOFF OPEN` (frozen M1, tool row) | 49aaa40 | release run |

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
| `make scan_timed` | the scan shift of A0's and B0's final netlists with delays at SS and FF, from the parasitics of a sign-off run (`scan_timed_a0`, `scan_timed_b0` for one revision) |
| `make signoff` | A0 and B0 to GDS with the project's checks and their bad inputs, then both sign-off runs and the timed scan shift with its bad inputs |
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
