# Sign-off of tcs, B0 at the 800 MHz grade: A0's routed layout with the metal changes of the respin

include = ["signoff/tcs.limits.toml", "signoff/tcs_common.toml", "signoff/tcs_b0_frozen.toml"]
design = "build/b0/src/design.json"

[files]
synth = "build/b0/flow/1_synth.v"
def = "build/b0/flow/6_final.def"
gds = "build/b0/flow/6_final.gds"

# Power at TT on the workload run. The block is placed 48 times on the chip,
# so release 1.1 holds it 2 mW under the 93.4 mW of release 1.0. The goal is
# that of the 800 MHz grade.
[[goal]]
figure = "power_mw"
max = 91.4

# modes
# One SDC serves both. SIGNOFF_MODE selects the periods, the port budgets and the case analysis,
# and TCS_GRADE the speed grade.

[[mode]]
name = "func"
sdc = ["constraints/tcs.sdc"]
vars = { TCS_GRADE = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/tcs.sdc"]
vars = { TCS_GRADE = "800" }
