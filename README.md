# perovskite-tcs

`tcs` is the texture-clause fetch sequencer of a shader core. It takes texture
clauses from the clause sequencer, gathers each thread's coordinates from the
register file, sends sample requests to the texture unit on a credit link,
collects the tagged out-of-order results and writes them back into the register
file, then wakes the waiting ALU clause. A 544-bit memory-fabric bus crosses the
block from north to south on its own clock through exactly two flop stages.

The block is built in ASAP7 at 800 MHz as one flat level with 16 SRAM macros.
A0 is the first tapeout; B0 is a metal-only respin of A0.

![Placement of A0](runs/place_665dabc.png)

## Status

Not signed off. The block is placed on its designed floorplan; clock trees,
routing, GDS and the full sign-off run have not yet been run on it. Open items
stand in `signoff/pending`.

## Targets and measured results

Placement figures use placement parasitics and ideal clocks, and paths through
the SRAMs rest on their typical-only views, so they are estimates. "Landing
checks" is `make ci` run in a clean clone of the commit named (record in
`runs/placement.rst`).

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Plain fetch throughput | at most 16 cycles | 16.01 (missed) | 665dabc | landing checks, bench `+test=workload` |
| Gradient fetch throughput | at most 32 cycles | 32.28 (missed) | 665dabc | landing checks, bench `+test=gradient` |
| Wake latency | at most 8 cycles | 5 | 665dabc | landing checks, bench `+test=latency` |
| sclk setup at SS, 800 MHz | slack at least 0 at sign-off | +98.3 ps at placement | 665dabc | landing checks, placed timing |
| fclk setup at SS, 1.0 GHz | slack at least 0 at sign-off | +305.0 ps at placement | 665dabc | landing checks, placed timing |
| Hold at every corner | slack at least 0 | not yet repaired (-8.7 ps at FF before the tree) | 665dabc | landing checks, placed timing |
| Issue-loop setup slack kept for B0a | 130 ps | 145.0 ps at placement | 665dabc | landing checks, placed timing |
| Utilization | 48% after routing | 46.2% placed | 665dabc | landing checks, placed-design check |
| Aspect ratio | 1.25 | 1.2500 (220.752 x 275.940 um core) | 665dabc | landing checks, placed-design check |
| SLVT share | at most 28% | 3.9% placed | 665dabc | landing checks, placed timing |
| Spare cells | at least 2.5% of instances | 2.94% | 665dabc | landing checks, placed-design check |
| Spare reach | every type within 20 um | 17.8 um | 665dabc | landing checks, placed-design check |
| Scan chain length | at most 512 | 209 to 273 in 64 chains | 665dabc | landing checks, placed-design check |
| Standard cells | about 50,000 | 40,343 at 32 slots | d2cb52d | synthesis, `runs/cell_count.rst` |
| Mutants caught | 85% of 30, 70% of 20 | 76.7% (missed), 75% | 665dabc | landing checks, mutants |
| Signal layers | M2 to M7 | not routed yet | | |
| Static IR drop | within 2% per rail | not run | | |
| Sign-off | SIGNOFF PASS | not run | | |

## Building

The project needs the sign-off command `signoff` and the tools listed in
`tools/README.rst` (synthesis, place and route, simulation, equivalence), plus
Verilator and OpenROAD for pictures.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command) |
| `make place` | synthesis and layout through the placed database |
| `make model` | the protocol models (outside CI) |
| `make signoff` | the full sign-off run |

Test command: `make ci`.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/`: run records and the table of runs
- `tools/`: which tool runs each step, with versions
