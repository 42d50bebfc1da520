include = ["signoff/pdet_1100.limits.toml", "signoff/common.toml"]

# the grade's design file gives the bench the grade's clock periods
design = "build/pdet_1100/design.json"

# modes
# PDET_GRADE picks the grade's periods and port budgets in the constraints.
[[mode]]
name = "func"
sdc = ["constraints/pdet_func.sdc"]
vars = { PDET_GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/pdet_shift.sdc"]
vars = { PDET_GRADE = "1100" }

[files]
synth = "build/pdet_1100/synth/pdet.v"
def = "build/pdet_1100/flow/final.def"
gds = "build/pdet_1100/flow/final.gds"
