# perovskite-tcs

`tcs` is the texture-clause fetch sequencer of a shader core. It takes texture
clauses from the clause sequencer, gathers each thread's coordinates from the
register file, sends sample requests to the texture unit on a credit link,
collects the tagged out-of-order results and writes them back into the register
file, then wakes the waiting ALU clause. A 544-bit memory-fabric bus crosses the
block from north to south on its own clock through exactly two flop stages.

The block is built in ASAP7 at 800 MHz as one flat level with 16 SRAM macros.
A0 is the first tapeout; B0 is a metal-only respin of A0.

![Routed layout of A0, signal and clock wires over the cells and the 16 SRAMs](runs/final_470d902.png)

## Status

Release 1.0 (release notes in `doc/release_notes.rst`). One `make signoff`
from a clean checkout of commit 470d902 built A0 and B0 to GDS and gave
`SIGNOFF PASS` on A0 (`tcs`) and `SIGNOFF OPEN` on B0 (`tcs_b0`), with the
project's scripts passing and each failing on its bad input
(`runs/signoff_release.rst`). B0 passes every check except one frozen item:
the sign-off command counts each V1 via that the metal changes add on a cell's
M1 pin as a change on M1. That row stays in `signoff/pending` as a tool row,
and the project's own XOR of B0's GDS against A0's on every layer through M1
(`make xor_b0`) stands in for it and is empty. So A0 is signed off, and B0 is
not signed off by the command.

RTL freeze was declared at commit 4daffd8 with the outline fixed at
224.64 x 279.72 um. Two RTL changes came after it, each for a recorded
reason: the shared descriptor-queue entry of gradient pairs (commits 9a864c8,
db822f6, from the throughput record) and the revision bits on tie cells
(commit b7887f1, from review row R3-6).

## Targets and measured results

"Release run" is the clean-checkout `make signoff SIGNOFF_FLAGS=--record` at
commit 470d902 (`runs/signoff_release.rst`, figures in `runs/signoff.csv`).
"Flow timing" is the layout's own report of that build. Figures through the
SRAMs, the power and the IR drop rest on the SRAMs' typical-only views, so
they are estimates. The block is one flat level, so the sign-off timing is its
flat timing.

| Target | Specification | A0 | B0 | Commit | Run |
|---|---|---|---|---|---|
| Plain fetch throughput | at most 16 cycles | 16.00 | 16.00 | 470d902 | release run, goals |
| Gradient fetch throughput | at most 32 cycles | 32.00 | 32.00 | 470d902 | release run, goals |
| Wake latency | at most 8 cycles | 5 | 5 | 470d902 | release run, goals |
| Setup at SS, both modes | slack at least 0 | +76.6 ps | +76.6 ps | 470d902 | release run, slack |
| Hold at every corner | slack at least 0 | +2.1 ps (FF) | +1.3 ps (FF) | 470d902 | release run, slack |
| Issue-loop slack kept for B0a | 130 ps | 175.1 ps | 168.3 ps after B0a | 470d902 | release run, flow timing at SS |
| Clock-pin slew at TT | at most 60 ps | 42.0 ps | 42.0 ps | 470d902 | release run, clocks |
| Port-register skew | within 5% of the period or 30 ps | 19.7 ps (sclk, SS) | 19.7 ps | 470d902 | release run, clocks |
| Die area (frozen outline) | at most 62,837 um2 | 62,836 um2 | 62,836 um2 | 470d902 | release run, goals |
| Utilization | 48% | 48.36% routed | same cells | 470d902 | routed checks |
| Signal layers | M2 to M7 | 0 router violations | 0 router violations | 470d902 | release run, routing |
| DRC and LVS | no error beyond a stock block's | pass, pass | pass, pass | 470d902 | release run, drc and lvs |
| Static IR drop | within 2% per rail | 1.46% VDD, 1.49% VSS | 1.46%, 1.49% | 470d902 | release run, ir |
| Power at TT | -- | 93.4 mW | 93.4 mW | 470d902 | release run, power |
| Spare cells | at least 2.5% of instances | 2.80% (1,654) | 18+9+1 used | 470d902 | routed checks, spare list |
| Spare reach | every type within 20 um | 17.8 um | up to 28.1 um (reported only) | 470d902 | routed checks, `runs/b0_spares.txt` |
| Metal-only change | no cell added, moved or resized; layers through M1 unchanged | -- | 0 cells; XOR empty; frozen M1 item open (tool row) | 470d902 | release run, frozen and goals; `make xor_b0` |
| Scan chains | every chain shifts, at most 512 flops | 64 chains, all shift | 64 chains, all shift | 470d902 | scan shift simulation |
| Standard cells | about 50,000 | 40,981 synthesized, 59,058 routed | 59,058 | 470d902 | release run, size; routed checks |
| Coverage | 90% of lines and branches | 100%, 99.1% | 100%, 98.8% | 470d902 | release run, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 80% | 90%, 80% | 470d902 | release run, mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN (frozen M1, tool row) | 470d902 | release run |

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
| `make final_picture` | two pictures of the final layout: the floorplan (cells, named SRAMs, pins) and the routed wires |

Test command: `make ci`.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/`: run records and the table of runs
- `tools/`: which tool runs each step, with versions
