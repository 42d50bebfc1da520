design = "design.json"

[files]
synth = "build/synth/pdet.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
