include = ["signoff/anthurium_irb_fast.limits.toml", "signoff/anthurium_irb.common.toml",
           "signoff/anthurium_irb_fast.power.toml"]

design = "designs/anthurium_irb_fast.json"

# POWER
# Release 1.4 brings the grade's workload power, stated macro power
# included, to that of the released part at 1,066.7 MHz (175.2 mW).
[[goal]]
figure = "power_mw"
max = 175.0

[vars]
layout = "6_final"                 # -D final=. -D layout=3_place judges an earlier stage
flow = "build/fast"                # -D flow=FOLDER judges a trial build
final = "eco"                      # the hold ECO's copy of the routed database
kit = "build/kit"                  # the updated kit views of make kit-update

[files]
synth = "$flow/synth/anthurium_irb.v"
def = "$flow/$final/$layout.def"
gds = "$flow/$final/6_final.gds"

# MODES
# The grade's mode files set the 800 ps core period and source the released ones.
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fast/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/fast/scan_capture.sdc"]

# CORNERS
# The grade is built on the updated kit, so every corner extracts with the
# updated rules that make kit-update writes.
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
