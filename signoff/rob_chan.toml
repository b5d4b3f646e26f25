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

# The partition's budgets, derived from the top's in the plan (Port budgets)
[[timing.port]]
name = "cfg_offset*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.25]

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

# The partition's own bench, which sees the ports that the top's bench cannot
[[extra_bench]]
top = "rob_chan_tb"
files = ["tb/rob_ref.sv", "tests/rob_chan_tb.sv"]
plusargs = ["+test=lines", "+test=lines +seed=2", "+test=restart", "+test=scan_reset", "+test=reset_sweep"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["cfg_offset"]
to = ["u_lane0_rx.u_offset_sync.sync_q1", "u_lane1_rx.u_offset_sync.sync_q1"]
reason = "the beat offset of each lane, static while the lane carries bursts, into the lane's own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0_rx.open_q", "u_lane0_rx.wptr_q", "u_lane1_rx.open_q", "u_lane1_rx.wptr_q"]
reason = "each lane's Johnson-coded write pointer and its reset-done flag into core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_lane*_rst_sync.sync_q*"]
reason = "the core reset, asserted at once in each lane and released on the lane's own clock"

[[crossing]]
scheme = "qualified"
from = ["u_lane0_buf.g_row[*].word_q", "u_lane1_buf.g_row[*].word_q"]
to = ["u_out.beat_data_q"]
reason = "buffer words, read only once the synchronized write pointer shows their burst complete"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
