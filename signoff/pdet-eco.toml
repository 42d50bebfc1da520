design = "build/eco/design.json"

# layout of the ECO revision
# [files]
# synth = "build/eco/synth/pdet.v"

# [frozen]
