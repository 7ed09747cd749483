kind = "block"
kit = "asap7"
cells = 104000                     # ceiling: twice the estimate of 52,000 instances

[limits]
ir_drop_pct = 2.5                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x128 = 3.5, fakeregfile_128x64 = 2.0 }

[timing]
max_delay_ns = 0.9375              # longest bound on the NoC crossing and the asynchronous resets

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "scan_capture"]
period_ns = 0.9375                 # 1,066.7 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "noc_clk"
modes = ["func", "scan_capture"]
period_ns = 1.25                   # 800 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0                   # 100 MHz shift
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "act_*"
modes = ["func", "scan_capture"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "noc_t*"
modes = ["func", "scan_capture"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "*"                         # scan ports in every mode, all ports in shift
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_layer_cycles"      # FIGURE layer_cycles from the workload run
max = 68000

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 374.544 x 235.440 um, 50% starting utilization
min = 86000
max = 88200
