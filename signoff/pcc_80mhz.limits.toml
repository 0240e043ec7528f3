# Paired-carrier interference canceller, 80 MHz grade: the specification's
# limits with clk_a at 80 MHz and aclk, clk_a divided by two, at 40 MHz;
# clk_b, scan_clk, the port budgets as shares of the period, the outline and
# every other limit as at 75 MHz
kind = "block"
kit = "sky130hd"

# planned about 98,000 cells at four lanes, as the specification corrects the
# first estimate of 35,000 after synthesis; the ceiling is twice that
cells = 196000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

[timing]
max_delay_ns = 10.0

# clocks by mode
[[timing.clock]]
name = "clk_a"
modes = ["func_a", "func_b"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_b"
modes = ["func_a", "func_b"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "aclk"
modes = ["func_a", "func_b"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# functional clocks where they still reach a register in shift
[[timing.clock]]
name = "clk_a"
modes = ["shift"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]
optional = true

[[timing.clock]]
name = "clk_b"
modes = ["shift"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.4]
optional = true

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.4]
optional = true

# boundary drive and load of the neighbouring blocks
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# composite from the down-converter
[[timing.port]]
name = "cmp_*"
modes = ["func_a", "func_b"]
input_pct = [0, 45]
against = "mean"

# reference from the delay memory reader
[[timing.port]]
name = "ref_*"
modes = ["func_a", "func_b"]
input_pct = [0, 50]
against = "mean"

# timing correction from the demodulator
[[timing.port]]
name = "tc_*"
modes = ["func_a", "func_b"]
input_pct = [0, 55]
against = "mean"

# narrow output to the demodulator
[[timing.port]]
name = "out_*"
modes = ["func_a", "func_b"]
output_pct = [0, 40]
against = "mean"

# AXI4-Lite on aclk
[[timing.port]]
name = "s_axi_*"
modes = ["func_a", "func_b"]
input_pct = [0, 40]
output_pct = [0, 40]
against = "mean"

# sustained rate and the timing-loop latency
[[goal]]
figure = "bench_cycles_per_sample"
max = 8

[[goal]]
figure = "bench_max_latency_cycles"
max = 32

# outline at RTL freeze: 45% starting utilization at 1.6 to 1 gives a die of
# 3103.16 x 1939.36 um
[[goal]]
figure = "die_area_um2"
max = 6018200
