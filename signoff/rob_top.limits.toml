# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 135000                # ceiling: twice the corrected 67,500 of its own

[timing]
max_delay_ns = 0.7            # each Gray pointer bit

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937

[[timing.clock]]
name = "rclk*"
modes = ["func"]
period_ns = 0.937

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.06, 0.36]
against = "pin"               # relative to the lane's own rclk at the port

[[timing.port]]
name = "sched_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.47]       # outputs budgeted as the read-data port

[[timing.port]]
name = "axi*_rready"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "axi*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[limits]
ir_drop_pct = 2.5             # this level's share of 3% per rail
typical_view_derate_percent = 40   # the kit's own flops are 1.40 to 1.51 times slower at SS than at TT

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "bench_axi0_lines_per_kcycle"
min = 888                     # 8 lines per 9 cycles

[[goal]]
figure = "bench_axi1_lines_per_kcycle"
min = 888

[[goal]]
figure = "die_area_um2"
max = 243545                  # 1,152.0 x 211.41 um outline at RTL freeze
