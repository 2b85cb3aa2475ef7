kind = "block"
kit = "ihp-sg13g2"
cells = 141000                 # final revision: the base revision's 130,128 cells and about 8% more for the seed pixel

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1 only

[timing]
max_delay_ns = 8.0             # pclk and clk crossings and asynchronous resets

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.316              # 120.24 MHz, three times the 40.08 MHz bunch-crossing clock
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 50.0               # APB, 20 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz shift
uncertainty_ns = [0.05, 0.25]

# FUNCTIONAL PORTS
[[timing.port]]
name = "top_*"
modes = ["func"]
input_ns = [0.0, 3.3]          # chip links, whose receivers abut the block
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bottom_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.7]          # link formatter
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN SHIFT PORTS
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT AND LATENCY FROM THE SUSTAINED WORKLOAD
[[goal]]
figure = "bench_cycles_per_trigger"   # FIGURE cycles_per_trigger
max = 264

[[goal]]
figure = "bench_record_latency_cycles"   # FIGURE record_latency_cycles
max = 8

# OUTLINE OF THE BASE REVISION
# 2,802.72 x 3,114.72 um die, fixed at the base revision's RTL freeze
[[goal]]
figure = "die_area_um2"
min = 8729600
max = 8729800
