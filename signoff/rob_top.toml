include = "signoff/rob_top.limits.toml"
design = "designs/rob_top.json"
patience = 4

[files]
synth = "build/rob_top/synth.v"
def = "build/rob_top/final.def"
gds = "build/rob_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rob_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rob_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "rob_chan"
lef = "build/rob_chan/rob_chan.lef"
gds = "build/rob_chan/final.gds"
lib = { slow = "build/rob_chan/rob_chan_slow.lib", typical = "build/rob_chan/rob_chan_typical.lib", fast = "build/rob_chan/rob_chan_fast.lib" }

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.47]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
