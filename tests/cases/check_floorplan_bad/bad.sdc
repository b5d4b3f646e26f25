create_clock -name core_clk -period 937 [get_ports core_clk]
create_clock -name rclk_0 -period 937 [get_ports {rclk[0]}]
