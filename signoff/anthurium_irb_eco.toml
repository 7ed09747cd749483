include = ["signoff/anthurium_irb_eco.limits.toml", "signoff/anthurium_irb.common.toml",
           "signoff/anthurium_irb.modes.toml",
           "signoff/anthurium_irb.power.toml"]

design = "design.json"

[vars]
eco = "build/eco"                  # -D eco=FOLDER judges a trial ECO
frozen = "build/flow"              # the frozen routed database and its synthesis
kit = "build/kit"                  # the updated kit views of make kit-update

[files]
synth = "$frozen/synth/anthurium_irb.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# FROZEN DATABASE
# The ECO replaces cells and reroutes signals on the frozen database. Ports,
# pins, the outline and the power layers above the signal stack stay as they were.
[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# CORNERS
# Every corner extracts with the updated rules that make kit-update writes.
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"
