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

Not signed off. The second full `signoff run` on the routed A0 layout gave
`SIGNOFF OPEN`: 27 checks pass, and the two throughput goals stay open in
`signoff/pending` (16.01 and 32.28 cycles against 16 and 32). RTL freeze has
not been declared, the scan shift simulation is not written, and B0 has not
been built.

## Targets and measured results

"Sign-off" is the second full `signoff run` on the layout built at commit
aa59ec1 (`runs/signoff_a0_second.rst`). "Landing checks" is `make ci` in a
clean clone of commit 6239c41. Figures through the SRAMs, the power and the IR
drop rest on the SRAMs' typical-only views and stated powers, so they are
estimates. The block is one flat level, so the sign-off timing is its flat
timing.

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Plain fetch throughput | at most 16 cycles | 16.01 (missed, open) | aa59ec1 | sign-off, bench `+test=workload` |
| Gradient fetch throughput | at most 32 cycles | 32.28 (missed, open) | aa59ec1 | sign-off, bench `+test=gradient` |
| Wake latency | at most 8 cycles | 5 | aa59ec1 | sign-off, bench `+test=latency` |
| Setup at SS, sclk 800 MHz and fclk 1.0 GHz, both modes | slack at least 0 | +86.3 ps worst (func, SS) | aa59ec1 | sign-off, slack |
| Hold at every corner | slack at least 0 | +1.5 ps worst (func, FF) | aa59ec1 | sign-off, slack |
| Clock-pin slew at TT | at most 60 ps | 47.0 ps | aa59ec1 | sign-off, clocks |
| Port-register skew | within 5% of the period or 30 ps | 21.7 ps | aa59ec1 | sign-off, clocks |
| Issue-loop setup slack kept for B0a | 130 ps | 158.4 ps placed; 233.7 ps routed (flow's own timing) | 6239c41; aa59ec1 | landing checks; final layout report |
| Utilization | 48% | 47.8% routed | aa59ec1 | sign-off, placement |
| Aspect ratio | 1.25 | 1.2500 (220.752 x 275.940 um core) | 6239c41 | landing checks, placed-design check |
| Signal layers | M2 to M7 | M2 to M7, 0 router violations | aa59ec1 | sign-off, routing |
| DRC and LVS | no error beyond a stock block's | pass, pass | aa59ec1 | sign-off, drc and lvs |
| Static IR drop | within 2% per rail | 1.65% | aa59ec1 | sign-off, ir |
| SLVT share | at most 28% | 3.9% placed | 6239c41 | landing checks, placed timing |
| Spare cells | at least 2.5% of instances | 3.24% placed | 6239c41 | landing checks, placed-design check |
| Spare reach | every type within 20 um | 17.8 um | 6239c41 | landing checks, placed-design check |
| Scan chain length | at most 512 | 209 to 273 in 64 chains | 6239c41 | landing checks, placed-design check |
| Standard cells | about 50,000 | 40,343 at 32 slots | d2cb52d | synthesis, `runs/cell_count.rst` |
| Coverage | 90% of lines and branches | 100% and 99.1% | aa59ec1 | sign-off, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 75% | aa59ec1 | sign-off, mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (goals) | aa59ec1 | sign-off |

## Building

The project needs the sign-off command `signoff` and the tools listed in
`tools/README.rst` (synthesis, place and route, simulation, equivalence), plus
Verilator and OpenROAD for pictures.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command) |
| `make place` | synthesis and layout through the placed database |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |
| `make signoff` | the full sign-off run |

Test command: `make ci`.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/`: run records and the table of runs
- `tools/`: which tool runs each step, with versions
