# krill_ofe: the specification's limits (flat block, IHP SG13G2)

kind  = "block"
kit   = "ihp-sg13g2"
cells = 65000                     # twice the 32,500-instance estimate

[limits]
ir_drop_pct = 1.6                 # 2% at 1.25 x peak; sign-off power is the peak itself

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# core clock
[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 8.695            # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0             # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.26]

# test clock
[[timing.clock]]
name           = "tck"
modes          = ["func", "mbist", "shift"]
period_ns      = 100.0            # 10 MHz
uncertainty_ns = [0.05, 0.26]

# tile stream from the frame DMA
[[timing.port]]
name      = "s_tile_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

# flow stream
[[timing.port]]
name      = "m_flow_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

# register port
[[timing.port]]
name      = "reg_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

# test data register behind the chip TAP
[[timing.port]]
name      = "tap_*"
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 50.0]
output_ns = [0.0, 50.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# every other port, clocks included
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# throughput, two lanes
[[goal]]
figure = "bench_tile_cycles"
max    = 19000

# outline: 3:2 at 53% starting utilization with two lanes, about 4.04 mm2
[[goal]]
figure = "die_area_um2"
min    = 4000000
max    = 4080000
