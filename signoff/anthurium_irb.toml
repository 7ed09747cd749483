include = ["signoff/anthurium_irb.limits.toml", "signoff/anthurium_irb.common.toml",
           "signoff/anthurium_irb.modes.toml",
           "signoff/anthurium_irb.power.toml"]

design = "design.json"

[vars]
layout = "6_final"                 # -D layout=3_place judges an earlier stage
flow = "build/flow"                # -D flow=FOLDER judges a trial build

[files]
synth = "$flow/synth/anthurium_irb.v"
def = "$flow/$layout.def"
gds = "$flow/6_final.gds"
