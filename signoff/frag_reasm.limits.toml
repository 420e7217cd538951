# frag_reasm: limits from the specification

kind = "block"
kit  = "sky130hd"
cells = 180000                 # ceiling: twice the planned 90,000 cells

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

# Core clock, functional and scan shift
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# Ports, every mode, against the mean clock arrival at the port registers.
# The catch-all holds the west and east streams; the next stepping tightens
# them by entries of its own after this one.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20.0

[[timing.port]]
name      = ["rst_n", "scan_*"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# Sustained workload: one beat per cycle each way
[[goal]]
figure = "bench_throughput_pct"
min    = 99.0

# Cut-through latency, first beat in to first beat out
[[goal]]
figure = "bench_max_cut_through_cycles"
max    = 7

[[goal]]
figure = "cut_through_spread"
value  = "bench_max_cut_through_cycles - bench_min_cut_through_cycles"
max    = 0

# Outline at RTL freeze: 1.205 mm2 of cells and 3.414 mm2 of macros at 55%
# utilization give a core of 2592 x 3240 um in a die of 2612 x 3260 um
[[goal]]
figure = "die_area_um2"
min    = 8500000
max    = 8530000
