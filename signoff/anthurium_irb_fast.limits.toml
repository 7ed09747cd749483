kind = "block"
kit = "asap7"
cells = 104000                     # ceiling: twice the estimate of 52,000 instances

[limits]
ir_drop_pct = 2.5                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

# The stated macro power scales with the clock, from 1,066.7 to 1,250 MHz.
[power]
macro_mw = { fakeram_256x128 = 4.11, fakeregfile_128x64 = 2.35 }

[timing]
max_delay_ns = 0.8                 # longest bound on the NoC crossing and the asynchronous resets

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "scan_capture"]
period_ns = 0.8                    # 1,250 MHz speed grade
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
# The tile buffer and the NoC keep their own delays at the faster grade.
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
figure = "die_area_um2"            # the grade's outline, fixed in release 1.3: 381.456 x 239.760 um, 50% starting utilization
min = 89300
max = 91500
