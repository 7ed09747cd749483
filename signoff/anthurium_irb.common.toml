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
