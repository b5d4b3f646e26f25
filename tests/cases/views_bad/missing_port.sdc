set_input_delay -clock rclk_1 -max 360 [get_ports {lane_rdata[128]}]
set_input_delay -clock rclk_1 -min 60 [get_ports {lane_rdata[128]}]
