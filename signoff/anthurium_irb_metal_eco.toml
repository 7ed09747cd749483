include = ["signoff/anthurium_irb_metal_eco.limits.toml", "signoff/anthurium_irb.common.toml",
           "signoff/anthurium_irb.modes.toml",
           "signoff/anthurium_irb.power.toml"]
design = "designs/anthurium_irb_metal_eco.json"

[vars]
level = "build/metal_eco"          # -D level=FOLDER judges a trial build
kit = "build/kit"                  # the updated kit views of make kit-update

# The patched RTL runs the released flow in $level/flow, and the kit-update
# ECO writes the level's database in $level.
[files]
synth = "$level/flow/synth/anthurium_irb.v"
def = "$level/6_final.def"
gds = "$level/6_final.gds"

# FLOW DATABASE
# The ECO replaces cells and reroutes signals on the routed database of the
# patched RTL. Ports, pins, the outline and the power layers above the signal
# stack stay as they were.
[frozen]
start = "$level/flow/6_final.def"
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
