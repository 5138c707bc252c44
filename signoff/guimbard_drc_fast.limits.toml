# guimbard_drc fast speed grade limits from the specification
kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 2.0 }

# core clock, fast grade: 1.2 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# ring clock, asynchronous to the core clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# pixel input from the adjacent binarizer
[[timing.port]]
name = ["s_pix_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# record output and its ready, from the result DMA across the die
[[timing.port]]
name = ["m_rec_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# rule ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# clock drivers
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

# drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput: one line every 1,024 cycles
[[goal]]
figure = "bench_line_cycles"
max = 1024

# outline fixed at release 3.0's RTL freeze: die 356.400 x 223.560 um, from 48% utilization
# with twelve fakeram7_256x256 banks (release 2.x, eight banks: 294.192 x 184.680 um)
[[goal]]
figure = "die_area_um2"
max = 79677
