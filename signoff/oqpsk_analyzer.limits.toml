kind = "block"
kit = "sky130hd"
cells = 78000

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["lane*_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.port]]
name = ["lane*_data", "lane*_ctrl", "lane*_valid"]
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["trigger"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 50.0]
output_ns = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 6.0

[[goal]]
figure = "bench_cycles_per_sample"
max = 2.0

[[goal]]
figure = "die_area_um2"
min = 5590000
max = 5600000
