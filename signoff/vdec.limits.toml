# vdec: VC-1 macroblock reconstruction block, limits of the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size: about 94,000 standard cells, buffers and ties aside, as first synthesized
# at LANES 6 (the first estimate of 32,000 is corrected), held with twice that as the ceiling
cells = 188000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.417
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.22]

# clocks, scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# DSP command stream, west edge, core clock
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# sample stream to the loop filter, east edge, core clock
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

# AXI4 read master, north edge, fabric clock
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained throughput: mean core cycles a macroblock over 100 worst-case macroblocks
[[goal]]
figure = "bench_mb_cycles"
max = 448

# outline at RTL freeze: 3:2, long sides north and south, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5100000
