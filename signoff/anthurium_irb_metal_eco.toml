include = ["signoff/anthurium_irb_metal_eco.limits.toml", "signoff/anthurium_irb.common.toml",
           "signoff/anthurium_irb.modes.toml",
           "signoff/anthurium_irb.power.toml"]
design = "designs/anthurium_irb_metal_eco.json"

[vars]
fix = "build/metal_eco"            # -D fix=FOLDER judges a trial fix
start = "build/eco"                # the kit-update database that the fix starts from
kit = "build/kit"                  # the updated kit views of make kit-update

# The synthesized design is the patched RTL through the flow's own synthesis.
[files]
synth = "$fix/synth/anthurium_irb.v"
def = "$fix/6_final.def"
gds = "$fix/6_final.gds"

# KIT-UPDATE DATABASE
# The fix changes wiring and vias only: every cell, fill included, stays as it
# was, and so do ports, pins, the outline and the power layers.
[frozen]
start = "$start/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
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
