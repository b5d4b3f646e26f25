include = "signoff/rob_chan.limits.toml"
design = "designs/rob_chan.json"
patience = 3

[files]
synth = "build/rob_chan/synth.v"
def = "build/rob_chan/final.def"
gds = "build/rob_chan/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rob_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rob_chan_shift.sdc"]

# The top's SRAMs, for the bench that tests the partition where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.06, 0.36]
against = "pin"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
