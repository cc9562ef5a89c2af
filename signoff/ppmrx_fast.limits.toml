kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# speed grade of the base: core_clk at 7.40 ns (135 MHz); apb_clk and scan shift as in the base
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.40
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# time-tagger port: 65% of the 7.40 ns period outside the block, as in the base
[[timing.port]]
name = "tt_*"
modes = ["func"]
input_ns = [0.3, 4.81]
output_ns = [0.0, 4.81]
driver = "sg13g2_buf_1"
load_ff = 30

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.3, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.3, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.3, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 30

# one trellis step per cycle in the outer SISO: each pass grows by 512 outer cycles
[[goal]]
figure = "bench_frame_cycles"
max = 17600

[[goal]]
figure = "macro_area_um2"
min = 883000

# outline from the 51% rule on the frozen netlist, 1.3:1
[[goal]]
figure = "die_area_um2"
min = 2240000
max = 2300000
