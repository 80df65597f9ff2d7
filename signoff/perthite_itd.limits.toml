# perthite_itd: the specification's limits

kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# 2 mW for each SRAM macro, an estimate
[power]
macro_mw.fakeram7_64x256 = 2.0

# core and fabric clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# lookup requests
[[timing.port]]
name = "lane*_req_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# lookup responses
[[timing.port]]
name = "lane*_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.410]

# fill requests
[[timing.port]]
name = "fill_req_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# fill responses
[[timing.port]]
name = "fill_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# AHB-Lite on the fabric clock
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# sustained workload
[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

[[goal]]
figure = "bench_records_per_cycle"
min = 0.25

[[goal]]
figure = "bench_hit_latency_max"
max = 7

# outline fixed at RTL freeze: die 333.936 x 187.38 um (core 329.616 x 183.06 um at 48% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 62573
