# Channel partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 46000                 # ceiling: twice the planned 23,000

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
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

[limits]
ir_drop_pct = 0.5             # this level's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 8681                    # 2:1 rectangle at 56%, 131.76 x 65.88 um at RTL freeze
