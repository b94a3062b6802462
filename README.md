# perovskite-tcs

`tcs` is the texture-clause fetch sequencer of a shader core. It takes texture
clauses from the clause sequencer, gathers each thread's coordinates from the
register file, sends sample requests to the texture unit on a credit link,
collects the tagged out-of-order results and writes them back into the register
file, then wakes the waiting ALU clause. A 544-bit memory-fabric bus crosses the
block from north to south on its own clock through exactly two flop stages.

The block is built in ASAP7 at 800 MHz as one flat level with 16 SRAM macros.
A0 is the first tapeout; B0 is a metal-only respin of A0.

![Placement density of A0 on the frozen outline](runs/place_4daffd8.png)

## Status

Not signed off. RTL freeze is declared at commit 4daffd8, with the outline
fixed at 224.64 x 279.72 um (die area 62,836 um2; core 220.32 x 275.4 um),
sized for 48% utilization on the routed cell area at 1.25 tall to wide
(`runs/rtl_freeze.rst`). Every later RTL change needs a reason from a report,
a review or a failing test, written in its commit.

The fifth full `signoff run` (commit d59a28c), on the layout of the frozen
outline, gave `SIGNOFF OPEN`: 28 checks passed in both modes at SS, TT and
FF, and the
scan shift simulation and the project's other scripts passed on the same
layout. The two throughput goals stay open in
`signoff/pending` (16.01 and 32.28 cycles against 16 and 32): the gather
schedule already runs at the SRAM bound and four attempts did not move the
worst window (`runs/throughput.rst`). B0 has not been built.

## Targets and measured results

"Sign-off" is the fifth full `signoff run` (commit d59a28c), on the layout
built at commit 4daffd8, which the rebuilds at later commits reproduce byte
for byte (`runs/signoff_a0_third.rst`; figures in `runs/signoff.csv`, written
by the fourth run and matched by the fifth). "Routed checks" are the project's own
scripts on that layout (`make final scan_final`), and "landing checks" is
`make ci`. Figures through the SRAMs, the power and the IR drop rest on the
SRAMs' typical-only views and stated powers, so they are estimates. The block
is one flat level, so the sign-off timing is its flat timing.

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Plain fetch throughput | at most 16 cycles | 16.01 (missed, open) | d59a28c | sign-off, bench `+test=workload` |
| Gradient fetch throughput | at most 32 cycles | 32.28 (missed, open) | d59a28c | sign-off, bench `+test=gradient` |
| Wake latency | at most 8 cycles | 5 | d59a28c | sign-off, bench `+test=latency` |
| Setup at SS, sclk 800 MHz and fclk 1.0 GHz, both modes | slack at least 0 | +122.8 ps worst (func, SS) | d59a28c | sign-off, slack |
| Hold at every corner | slack at least 0 | +7.3 ps worst (func, FF) | d59a28c | sign-off, slack |
| Clock-pin slew at TT | at most 60 ps | 42.8 ps | d59a28c | sign-off, clocks |
| Port-register skew | within 5% of the period or 30 ps | 31.8 ps (sclk, SS; window 62.5 ps) | d59a28c | sign-off, clocks |
| Issue-loop setup slack kept for B0a | 130 ps | 145.0 ps placed; 233.7 ps routed (flow's own timing) | 4daffd8 | placed report; final layout report |
| Utilization | 48% | 48.2% routed | d59a28c | sign-off, placement figures |
| Aspect ratio | 1.25 | 1.2500 (220.32 x 275.4 um core) | 4daffd8 | routed checks |
| Die area (outline, fixed at RTL freeze) | -- | 62,836 um2 (224.64 x 279.72 um) | d59a28c | sign-off, placement figures |
| Signal layers | M2 to M7 | M2 to M7, 0 router violations | d59a28c | sign-off, routing |
| DRC and LVS | no error beyond a stock block's | pass, pass | d59a28c | sign-off, drc and lvs |
| Static IR drop | within 2% per rail | 1.63% VDD, 1.71% VSS | d59a28c | sign-off, ir |
| SLVT share | at most 28% | 1.74% routed | 4daffd8 | routed checks |
| Spare cells | at least 2.5% of instances | 2.69% routed (1,618) | 4daffd8 | routed checks |
| Spare reach | every type within 20 um | 17.8 um routed | 4daffd8 | routed checks |
| Scan chains | every chain shifts, at most 512 flops | 64 chains of 209 to 273, all shift | 4daffd8 | routed checks, scan shift simulation |
| Standard cells | about 50,000 | 40,327 synthesized, 60,100 routed, at 32 slots | d59a28c | sign-off, size and placement figures |
| Coverage | 90% of lines and branches | 100% and 99.1% | d59a28c | sign-off, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 80% (default draw); 90%, 90% (`--seed 3`, partial run at d4d0199) | d59a28c | sign-off, mutants (`runs/mutants.rst`) |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (the two throughput goals) | d59a28c | sign-off |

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
| `make signoff` | A0 to GDS with the project's checks, then the full sign-off run |

Test command: `make ci`.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/`: run records and the table of runs
- `tools/`: which tool runs each step, with versions
