# Arouca-INT slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# each SRAM macro counts 1.5 mW in the drop
[power]
macro_mw.fakeregfile_64x64 = 1.5

# core and scan shift
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: the core that 46% utilization at placement, scan flops and
# macros counted, gives the slice's measured cell area, with the die's margins
[[goal]]
figure = "die_area_um2"
max = 18700.0
