include = ["signoff/pdet.limits.toml", "signoff/common.toml", "signoff/pdet-$variant.toml"]
name = "pdet-$variant"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pdet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdet_shift.sdc"]

# base revision, eco for the edge-pair ECO revision (-D variant=eco), or metal
# for the metal-only revision of the same change (-D variant=metal)
[vars]
variant = "base"
