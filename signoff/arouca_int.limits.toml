# Arouca-INT top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# core, AXI (divided), time of day, scan shift
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_axi", "axi_aclk"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_tod"]
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# packet in and credits, west
[[timing.port]]
name = ["pkt_in*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# packet out and ready, east
[[timing.port]]
name = ["pkt_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# metadata links
[[timing.port]]
name = ["md*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# AXI4-Lite, against the forwarded clock
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.753]
output_ns = [0.0, 0.753]

# time of day
[[timing.port]]
name = ["tod_*"]
modes = ["func"]
input_ns = [0.0, 2.24]
output_ns = [0.0, 2.24]

# neighbor drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload: lowest line rate carried, and worst head latency
[[goal]]
figure = "bench_line_gbps"
min = 400.0

[[goal]]
figure = "bench_max_head_latency_cycles"
max = 9.0

# outline at RTL freeze: eight slices at 46% utilization in one column, 12 um channels
# and strips
[[goal]]
figure = "die_area_um2"
max = 191500.0
