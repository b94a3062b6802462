# Sign-off of tcs, A0 at the 900 MHz grade: the same layout as signoff/tcs.toml, timed and
# measured at sclk 1.111 ns

include = ["signoff/tcs_900.limits.toml", "signoff/tcs_common.toml"]
design = "build/design_900.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# modes
# One SDC serves both. SIGNOFF_MODE selects the periods, the port budgets and the case analysis,
# and TCS_GRADE the speed grade.

[[mode]]
name = "func"
sdc = ["constraints/tcs.sdc"]
vars = { TCS_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/tcs.sdc"]
vars = { TCS_GRADE = "900" }
