# Tavira-TR compact derivative (tavira_tr_compact) sign-off limits, from the specification:
# the 80 MHz grade's limits on the outline of the two-line chip's slot

kind = "block"
kit = "sky130hd"
cells = 74000                      # ceiling: twice the 37,000-cell estimate

[limits]
ir_drop_pct = 1.5                  # static drop per rail from the met5 pins: this block's share of the
                                   # 3% chip budget, the other 1.5% is the chip grid's up to those pins

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # grid on met4 and met5, no signals on met5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 3.0

[timing]
max_delay_ns = 12.5                # input FIFO pointers and asynchronous resets: one core period

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.5                   # 80 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["afe_clk"]
modes = ["func"]
period_ns = 56.612                 # 17.664 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 1.7]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0                   # 20 MHz on both clock ports
uncertainty_ns = [0.05, 0.4]

# AFE sample link, west edge
[[timing.port]]
name = ["afe_*"]
modes = ["func"]
input_ns = [0.0, 26.0]
output_ns = [0.0, 26.0]

# FFT link, south edge
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Demapper link, north edge (farther neighbor)
[[timing.port]]
name = ["dm_*"]
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

# Other ports in functional mode (scan)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Throughput
[[goal]]
figure = "bench_symbol_cycles"     # 2,048 tones, first accepted to last delivered
max = 2100

[[goal]]
figure = "bench_resample_cycles"   # 4,096 samples at one per core cycle, plus 1%
max = 4140

# Outline: the two-line chip's slot of 2,100 x 2,100 um at most, a quarter smaller than the
# 80 MHz grade's 3,072.80 x 1,920.32 um; each side's bound is the project's floorplan check
[[goal]]
figure = "die_area_um2"
max = 4410000
