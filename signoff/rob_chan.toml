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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
