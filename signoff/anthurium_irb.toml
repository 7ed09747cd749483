include = "signoff/anthurium_irb.limits.toml"
design = "design.json"

[vars]
layout = "6_final"                 # -D layout=3_place judges an earlier stage

[files]
synth = "build/flow/synth/anthurium_irb.v"
def = "build/flow/$layout.def"
gds = "build/flow/6_final.gds"

# POWER
# The chip's bumps sit in a checkerboard over the M9 straps: VDD on every
# second VDD strap from x = 6.96 um at y = 25.2 um and every 50.4 um, VSS on
# every second VSS strap from x = 39.36 um, half a pitch up. Each rail's bumps
# are then 43.2 um apart in x and 50.4 um in y. M9 is thin, so each bump feeds
# its strap at three points over the 16 um of its pad, not at one.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 6.96, 18.00], ["M9", 6.96, 25.20], ["M9", 6.96, 32.40],
  ["M9", 6.96, 68.40], ["M9", 6.96, 75.60], ["M9", 6.96, 82.80],
  ["M9", 6.96, 118.80], ["M9", 6.96, 126.00], ["M9", 6.96, 133.20],
  ["M9", 6.96, 169.20], ["M9", 6.96, 176.40], ["M9", 6.96, 183.60],
  ["M9", 6.96, 219.60], ["M9", 6.96, 226.80], ["M9", 50.16, 18.00],
  ["M9", 50.16, 25.20], ["M9", 50.16, 32.40], ["M9", 50.16, 68.40],
  ["M9", 50.16, 75.60], ["M9", 50.16, 82.80], ["M9", 50.16, 118.80],
  ["M9", 50.16, 126.00], ["M9", 50.16, 133.20], ["M9", 50.16, 169.20],
  ["M9", 50.16, 176.40], ["M9", 50.16, 183.60], ["M9", 50.16, 219.60],
  ["M9", 50.16, 226.80], ["M9", 93.36, 18.00], ["M9", 93.36, 25.20],
  ["M9", 93.36, 32.40], ["M9", 93.36, 68.40], ["M9", 93.36, 75.60],
  ["M9", 93.36, 82.80], ["M9", 93.36, 118.80], ["M9", 93.36, 126.00],
  ["M9", 93.36, 133.20], ["M9", 93.36, 169.20], ["M9", 93.36, 176.40],
  ["M9", 93.36, 183.60], ["M9", 93.36, 219.60], ["M9", 93.36, 226.80],
  ["M9", 136.56, 18.00], ["M9", 136.56, 25.20], ["M9", 136.56, 32.40],
  ["M9", 136.56, 68.40], ["M9", 136.56, 75.60], ["M9", 136.56, 82.80],
  ["M9", 136.56, 118.80], ["M9", 136.56, 126.00], ["M9", 136.56, 133.20],
  ["M9", 136.56, 169.20], ["M9", 136.56, 176.40], ["M9", 136.56, 183.60],
  ["M9", 136.56, 219.60], ["M9", 136.56, 226.80], ["M9", 179.76, 18.00],
  ["M9", 179.76, 25.20], ["M9", 179.76, 32.40], ["M9", 179.76, 68.40],
  ["M9", 179.76, 75.60], ["M9", 179.76, 82.80], ["M9", 179.76, 118.80],
  ["M9", 179.76, 126.00], ["M9", 179.76, 133.20], ["M9", 179.76, 169.20],
  ["M9", 179.76, 176.40], ["M9", 179.76, 183.60], ["M9", 179.76, 219.60],
  ["M9", 179.76, 226.80], ["M9", 222.96, 18.00], ["M9", 222.96, 25.20],
  ["M9", 222.96, 32.40], ["M9", 222.96, 68.40], ["M9", 222.96, 75.60],
  ["M9", 222.96, 82.80], ["M9", 222.96, 118.80], ["M9", 222.96, 126.00],
  ["M9", 222.96, 133.20], ["M9", 222.96, 169.20], ["M9", 222.96, 176.40],
  ["M9", 222.96, 183.60], ["M9", 222.96, 219.60], ["M9", 222.96, 226.80],
  ["M9", 266.16, 18.00], ["M9", 266.16, 25.20], ["M9", 266.16, 32.40],
  ["M9", 266.16, 68.40], ["M9", 266.16, 75.60], ["M9", 266.16, 82.80],
  ["M9", 266.16, 118.80], ["M9", 266.16, 126.00], ["M9", 266.16, 133.20],
  ["M9", 266.16, 169.20], ["M9", 266.16, 176.40], ["M9", 266.16, 183.60],
  ["M9", 266.16, 219.60], ["M9", 266.16, 226.80], ["M9", 309.36, 18.00],
  ["M9", 309.36, 25.20], ["M9", 309.36, 32.40], ["M9", 309.36, 68.40],
  ["M9", 309.36, 75.60], ["M9", 309.36, 82.80], ["M9", 309.36, 118.80],
  ["M9", 309.36, 126.00], ["M9", 309.36, 133.20], ["M9", 309.36, 169.20],
  ["M9", 309.36, 176.40], ["M9", 309.36, 183.60], ["M9", 309.36, 219.60],
  ["M9", 309.36, 226.80], ["M9", 352.56, 18.00], ["M9", 352.56, 25.20],
  ["M9", 352.56, 32.40], ["M9", 352.56, 68.40], ["M9", 352.56, 75.60],
  ["M9", 352.56, 82.80], ["M9", 352.56, 118.80], ["M9", 352.56, 126.00],
  ["M9", 352.56, 133.20], ["M9", 352.56, 169.20], ["M9", 352.56, 176.40],
  ["M9", 352.56, 183.60], ["M9", 352.56, 219.60], ["M9", 352.56, 226.80],
]
sources.VSS = [
  ["M9", 39.36, 43.20], ["M9", 39.36, 50.40], ["M9", 39.36, 57.60],
  ["M9", 39.36, 93.60], ["M9", 39.36, 100.80], ["M9", 39.36, 108.00],
  ["M9", 39.36, 144.00], ["M9", 39.36, 151.20], ["M9", 39.36, 158.40],
  ["M9", 39.36, 194.40], ["M9", 39.36, 201.60], ["M9", 39.36, 208.80],
  ["M9", 82.56, 43.20], ["M9", 82.56, 50.40], ["M9", 82.56, 57.60],
  ["M9", 82.56, 93.60], ["M9", 82.56, 100.80], ["M9", 82.56, 108.00],
  ["M9", 82.56, 144.00], ["M9", 82.56, 151.20], ["M9", 82.56, 158.40],
  ["M9", 82.56, 194.40], ["M9", 82.56, 201.60], ["M9", 82.56, 208.80],
  ["M9", 125.76, 43.20], ["M9", 125.76, 50.40], ["M9", 125.76, 57.60],
  ["M9", 125.76, 93.60], ["M9", 125.76, 100.80], ["M9", 125.76, 108.00],
  ["M9", 125.76, 144.00], ["M9", 125.76, 151.20], ["M9", 125.76, 158.40],
  ["M9", 125.76, 194.40], ["M9", 125.76, 201.60], ["M9", 125.76, 208.80],
  ["M9", 168.96, 43.20], ["M9", 168.96, 50.40], ["M9", 168.96, 57.60],
  ["M9", 168.96, 93.60], ["M9", 168.96, 100.80], ["M9", 168.96, 108.00],
  ["M9", 168.96, 144.00], ["M9", 168.96, 151.20], ["M9", 168.96, 158.40],
  ["M9", 168.96, 194.40], ["M9", 168.96, 201.60], ["M9", 168.96, 208.80],
  ["M9", 212.16, 43.20], ["M9", 212.16, 50.40], ["M9", 212.16, 57.60],
  ["M9", 212.16, 93.60], ["M9", 212.16, 100.80], ["M9", 212.16, 108.00],
  ["M9", 212.16, 144.00], ["M9", 212.16, 151.20], ["M9", 212.16, 158.40],
  ["M9", 212.16, 194.40], ["M9", 212.16, 201.60], ["M9", 212.16, 208.80],
  ["M9", 255.36, 43.20], ["M9", 255.36, 50.40], ["M9", 255.36, 57.60],
  ["M9", 255.36, 93.60], ["M9", 255.36, 100.80], ["M9", 255.36, 108.00],
  ["M9", 255.36, 144.00], ["M9", 255.36, 151.20], ["M9", 255.36, 158.40],
  ["M9", 255.36, 194.40], ["M9", 255.36, 201.60], ["M9", 255.36, 208.80],
  ["M9", 298.56, 43.20], ["M9", 298.56, 50.40], ["M9", 298.56, 57.60],
  ["M9", 298.56, 93.60], ["M9", 298.56, 100.80], ["M9", 298.56, 108.00],
  ["M9", 298.56, 144.00], ["M9", 298.56, 151.20], ["M9", 298.56, 158.40],
  ["M9", 298.56, 194.40], ["M9", 298.56, 201.60], ["M9", 298.56, 208.80],
  ["M9", 341.76, 43.20], ["M9", 341.76, 50.40], ["M9", 341.76, 57.60],
  ["M9", 341.76, 93.60], ["M9", 341.76, 100.80], ["M9", 341.76, 108.00],
  ["M9", 341.76, 144.00], ["M9", 341.76, 151.20], ["M9", 341.76, 158.40],
  ["M9", 341.76, 194.40], ["M9", 341.76, 201.60], ["M9", 341.76, 208.80],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 32 chains after placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray", "u_fifo.flushing"]
reason = "Gray-coded FIFO pointers and the read side's flush flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].word"]
reason = "FIFO words written on noc_clk are read on core_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_rst.u_stage1", "u_core_rst.u_stage2"]
reason = "the core reset asserts asynchronously and is released on core_clk by its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["noc_rst_n"]
to = ["u_noc_rst.u_stage1", "u_noc_rst.u_stage2"]
reason = "the NoC reset asserts asynchronously and is released on noc_clk by its synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["core_rst_n", "noc_rst_n"]
to = ["u_core_rst_noc.u_sync.stage1", "u_noc_rst_core.u_sync.stage1"]
reason = "each reset reaches the other clock domain through a two-flop synchronizer on both edges"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "noc_rst_n"]
reason = "the synchronizer output asserts at once into synchronous resets and clock-gate enables; the reset lasts at least four cycles, so a register caught in its setup window settles before the synchronized release, and the stream handshakes are gated off meanwhile"
