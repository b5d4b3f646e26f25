[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_slang rob_sync.v rob_lane_rx.v rob_lane_rx_mutant.v lane_pair.sv --top lane_pair
prep -top lane_pair
setundef -undriven -init -zero

[files]
rob_sync.v
rob_lane_rx.v
rob_lane_rx_mutant.v
lane_pair.sv
