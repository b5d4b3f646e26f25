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

# The SRAM model ships without a layout, so it stands as a black box
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lef = "build/sram/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"

[[macro]]
name = "rob_chan"
lef = "build/rob_chan/rob_chan.lef"
gds = "build/rob_chan/final.gds"
lib = { slow = "build/rob_chan/rob_chan_slow.lib", typical = "build/rob_chan/rob_chan_typical.lib", fast = "build/rob_chan/rob_chan_fast.lib" }

# Every R beat carries a whole line, so each is the last of its burst
[[allow]]
what = "constant_output"
names = ["axi0_rlast", "axi1_rlast"]
reason = "a line is one 512-bit beat, so rlast is 1 on every beat (interface specification, R channels)"

# The design's bench list holds twelve runs, the most it takes. The reordered-return rate run stands there,
# since the sign-off reads figures only from that list, and the reset runs and the second backpressure seed
# stand here.
[[extra_bench]]
top = "rob_tb"
files = ["tb/rob_ref.sv", "tb/rob_tb.sv"]
plusargs = ["+test=reset_first", "+test=reset_mailbox", "+test=reset_start", "+test=reset_start +both",
            "+test=backpressure +seed=2"]

[[goal]]
figure = "bench_axi0_reorder_lines_per_kcycle"
min = 888                     # 8 lines per 9 cycles with returns reordered over 32 reads

[[goal]]
figure = "bench_axi1_reorder_lines_per_kcycle"
min = 888                     # the same on axi1

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.mb_req", "u_regs.mb_ack"]
reason = "the mailbox's request and acknowledge levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.mb_addr", "u_apb.mb_wdata", "u_apb.mb_write"]
reason = "address, data and direction are held from before the request rises until the acknowledge is back"

[[crossing]]
scheme = "qualified"
from = ["u_regs.mb_rdata"]
to = ["u_apb.apb_prdata"]
reason = "read data is held from before the acknowledge rises until the request falls"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_rst_sync.sync_q1", "u_apb_rst_sync.sync_q2"]
reason = "the APB reset, asserted at once and released on apb_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
reason = "the core reset asserts its synchronizers and the distribution stages at once; each stage releases one core_clk edge after the one before, and drives its consumers' synchronous resets and the partitions' core_rst_n, which the partitions synchronize into each lane"

[[crossing]]
scheme = "other"
from = ["g_rst_chan[*].u_rst_chan_sync.sync_q1"]
to = ["u_chan_*.core_rst_n"]
reason = "each partition's reset stage, which the partition's own reset synchronizers take into its lanes' clocks"

[[crossing]]
scheme = "other"
from = ["g_phase[*].offset"]
to = ["u_chan_*.cfg_offset"]
reason = "each lane's beat offset, static while the lane carries bursts, which enters the lane through the partition's own synchronizer"

# POWER
# Feed points on the M9 straps under the bumps (50 um pitch on each rail, 16 um pads, two straps under each),
# three along each strap under its pad; written by scripts/bump_sources.py from the top's floorplan DEF.
[power]
sources.VDD = [
  ["M9", 46.0, 44.00], ["M9", 46.0, 50.00], ["M9", 46.0, 56.00], ["M9", 46.0, 94.00], ["M9", 46.0, 100.00], ["M9", 46.0, 106.00],
  ["M9", 46.0, 144.00], ["M9", 46.0, 150.00], ["M9", 46.0, 156.00], ["M9", 46.0, 194.00], ["M9", 46.0, 200.00], ["M9", 46.0, 206.00],
  ["M9", 54.0, 44.00], ["M9", 54.0, 50.00], ["M9", 54.0, 56.00], ["M9", 54.0, 94.00], ["M9", 54.0, 100.00], ["M9", 54.0, 106.00],
  ["M9", 54.0, 144.00], ["M9", 54.0, 150.00], ["M9", 54.0, 156.00], ["M9", 54.0, 194.00], ["M9", 54.0, 200.00], ["M9", 54.0, 206.00],
  ["M9", 96.0, 44.00], ["M9", 96.0, 50.00], ["M9", 96.0, 56.00], ["M9", 96.0, 94.00], ["M9", 96.0, 100.00], ["M9", 96.0, 106.00],
  ["M9", 96.0, 144.00], ["M9", 96.0, 150.00], ["M9", 96.0, 156.00], ["M9", 96.0, 194.00], ["M9", 96.0, 200.00], ["M9", 96.0, 206.00],
  ["M9", 104.0, 44.00], ["M9", 104.0, 50.00], ["M9", 104.0, 56.00], ["M9", 104.0, 94.00], ["M9", 104.0, 100.00], ["M9", 104.0, 106.00],
  ["M9", 104.0, 144.00], ["M9", 104.0, 150.00], ["M9", 104.0, 156.00], ["M9", 104.0, 194.00], ["M9", 104.0, 200.00], ["M9", 104.0, 206.00],
  ["M9", 146.0, 44.00], ["M9", 146.0, 50.00], ["M9", 146.0, 56.00], ["M9", 146.0, 94.00], ["M9", 146.0, 100.00], ["M9", 146.0, 106.00],
  ["M9", 146.0, 144.00], ["M9", 146.0, 150.00], ["M9", 146.0, 156.00], ["M9", 146.0, 194.00], ["M9", 146.0, 200.00], ["M9", 146.0, 206.00],
  ["M9", 154.0, 44.00], ["M9", 154.0, 50.00], ["M9", 154.0, 56.00], ["M9", 154.0, 94.00], ["M9", 154.0, 100.00], ["M9", 154.0, 106.00],
  ["M9", 154.0, 144.00], ["M9", 154.0, 150.00], ["M9", 154.0, 156.00], ["M9", 154.0, 194.00], ["M9", 154.0, 200.00], ["M9", 154.0, 206.00],
  ["M9", 196.0, 44.00], ["M9", 196.0, 50.00], ["M9", 196.0, 56.00], ["M9", 196.0, 94.00], ["M9", 196.0, 100.00], ["M9", 196.0, 106.00],
  ["M9", 196.0, 144.00], ["M9", 196.0, 150.00], ["M9", 196.0, 156.00], ["M9", 196.0, 194.00], ["M9", 196.0, 200.00], ["M9", 196.0, 206.00],
  ["M9", 204.0, 44.00], ["M9", 204.0, 50.00], ["M9", 204.0, 56.00], ["M9", 204.0, 94.00], ["M9", 204.0, 100.00], ["M9", 204.0, 106.00],
  ["M9", 204.0, 144.00], ["M9", 204.0, 150.00], ["M9", 204.0, 156.00], ["M9", 204.0, 194.00], ["M9", 204.0, 200.00], ["M9", 204.0, 206.00],
  ["M9", 246.0, 44.00], ["M9", 246.0, 50.00], ["M9", 246.0, 56.00], ["M9", 246.0, 94.00], ["M9", 246.0, 100.00], ["M9", 246.0, 106.00],
  ["M9", 246.0, 144.00], ["M9", 246.0, 150.00], ["M9", 246.0, 156.00], ["M9", 246.0, 194.00], ["M9", 246.0, 200.00], ["M9", 246.0, 206.00],
  ["M9", 254.0, 44.00], ["M9", 254.0, 50.00], ["M9", 254.0, 56.00], ["M9", 254.0, 94.00], ["M9", 254.0, 100.00], ["M9", 254.0, 106.00],
  ["M9", 254.0, 144.00], ["M9", 254.0, 150.00], ["M9", 254.0, 156.00], ["M9", 254.0, 194.00], ["M9", 254.0, 200.00], ["M9", 254.0, 206.00],
  ["M9", 296.0, 44.00], ["M9", 296.0, 50.00], ["M9", 296.0, 56.00], ["M9", 296.0, 94.00], ["M9", 296.0, 100.00], ["M9", 296.0, 106.00],
  ["M9", 296.0, 144.00], ["M9", 296.0, 150.00], ["M9", 296.0, 156.00], ["M9", 296.0, 194.00], ["M9", 296.0, 200.00], ["M9", 296.0, 206.00],
  ["M9", 304.0, 44.00], ["M9", 304.0, 50.00], ["M9", 304.0, 56.00], ["M9", 304.0, 94.00], ["M9", 304.0, 100.00], ["M9", 304.0, 106.00],
  ["M9", 304.0, 144.00], ["M9", 304.0, 150.00], ["M9", 304.0, 156.00], ["M9", 304.0, 194.00], ["M9", 304.0, 200.00], ["M9", 304.0, 206.00],
  ["M9", 346.0, 44.00], ["M9", 346.0, 50.00], ["M9", 346.0, 56.00], ["M9", 346.0, 94.00], ["M9", 346.0, 100.00], ["M9", 346.0, 106.00],
  ["M9", 346.0, 144.00], ["M9", 346.0, 150.00], ["M9", 346.0, 156.00], ["M9", 346.0, 194.00], ["M9", 346.0, 200.00], ["M9", 346.0, 206.00],
  ["M9", 354.0, 44.00], ["M9", 354.0, 50.00], ["M9", 354.0, 56.00], ["M9", 354.0, 94.00], ["M9", 354.0, 100.00], ["M9", 354.0, 106.00],
  ["M9", 354.0, 144.00], ["M9", 354.0, 150.00], ["M9", 354.0, 156.00], ["M9", 354.0, 194.00], ["M9", 354.0, 200.00], ["M9", 354.0, 206.00],
  ["M9", 396.0, 44.00], ["M9", 396.0, 50.00], ["M9", 396.0, 56.00], ["M9", 396.0, 94.00], ["M9", 396.0, 100.00], ["M9", 396.0, 106.00],
  ["M9", 396.0, 144.00], ["M9", 396.0, 150.00], ["M9", 396.0, 156.00], ["M9", 396.0, 194.00], ["M9", 396.0, 200.00], ["M9", 396.0, 206.00],
  ["M9", 404.0, 44.00], ["M9", 404.0, 50.00], ["M9", 404.0, 56.00], ["M9", 404.0, 94.00], ["M9", 404.0, 100.00], ["M9", 404.0, 106.00],
  ["M9", 404.0, 144.00], ["M9", 404.0, 150.00], ["M9", 404.0, 156.00], ["M9", 404.0, 194.00], ["M9", 404.0, 200.00], ["M9", 404.0, 206.00],
  ["M9", 446.0, 44.00], ["M9", 446.0, 50.00], ["M9", 446.0, 56.00], ["M9", 446.0, 94.00], ["M9", 446.0, 100.00], ["M9", 446.0, 106.00],
  ["M9", 446.0, 144.00], ["M9", 446.0, 150.00], ["M9", 446.0, 156.00], ["M9", 446.0, 194.00], ["M9", 446.0, 200.00], ["M9", 446.0, 206.00],
  ["M9", 454.0, 44.00], ["M9", 454.0, 50.00], ["M9", 454.0, 56.00], ["M9", 454.0, 94.00], ["M9", 454.0, 100.00], ["M9", 454.0, 106.00],
  ["M9", 454.0, 144.00], ["M9", 454.0, 150.00], ["M9", 454.0, 156.00], ["M9", 454.0, 194.00], ["M9", 454.0, 200.00], ["M9", 454.0, 206.00],
  ["M9", 496.0, 44.00], ["M9", 496.0, 50.00], ["M9", 496.0, 56.00], ["M9", 496.0, 94.00], ["M9", 496.0, 100.00], ["M9", 496.0, 106.00],
  ["M9", 496.0, 144.00], ["M9", 496.0, 150.00], ["M9", 496.0, 156.00], ["M9", 496.0, 194.00], ["M9", 496.0, 200.00], ["M9", 496.0, 206.00],
  ["M9", 504.0, 44.00], ["M9", 504.0, 50.00], ["M9", 504.0, 56.00], ["M9", 504.0, 94.00], ["M9", 504.0, 100.00], ["M9", 504.0, 106.00],
  ["M9", 504.0, 144.00], ["M9", 504.0, 150.00], ["M9", 504.0, 156.00], ["M9", 504.0, 194.00], ["M9", 504.0, 200.00], ["M9", 504.0, 206.00],
  ["M9", 546.0, 44.00], ["M9", 546.0, 50.00], ["M9", 546.0, 56.00], ["M9", 546.0, 94.00], ["M9", 546.0, 100.00], ["M9", 546.0, 106.00],
  ["M9", 546.0, 144.00], ["M9", 546.0, 150.00], ["M9", 546.0, 156.00], ["M9", 546.0, 194.00], ["M9", 546.0, 200.00], ["M9", 546.0, 206.00],
  ["M9", 554.0, 44.00], ["M9", 554.0, 50.00], ["M9", 554.0, 56.00], ["M9", 554.0, 94.00], ["M9", 554.0, 100.00], ["M9", 554.0, 106.00],
  ["M9", 554.0, 144.00], ["M9", 554.0, 150.00], ["M9", 554.0, 156.00], ["M9", 554.0, 194.00], ["M9", 554.0, 200.00], ["M9", 554.0, 206.00],
  ["M9", 596.0, 44.00], ["M9", 596.0, 50.00], ["M9", 596.0, 56.00], ["M9", 596.0, 94.00], ["M9", 596.0, 100.00], ["M9", 596.0, 106.00],
  ["M9", 596.0, 144.00], ["M9", 596.0, 150.00], ["M9", 596.0, 156.00], ["M9", 596.0, 194.00], ["M9", 596.0, 200.00], ["M9", 596.0, 206.00],
  ["M9", 604.0, 44.00], ["M9", 604.0, 50.00], ["M9", 604.0, 56.00], ["M9", 604.0, 94.00], ["M9", 604.0, 100.00], ["M9", 604.0, 106.00],
  ["M9", 604.0, 144.00], ["M9", 604.0, 150.00], ["M9", 604.0, 156.00], ["M9", 604.0, 194.00], ["M9", 604.0, 200.00], ["M9", 604.0, 206.00],
  ["M9", 646.0, 44.00], ["M9", 646.0, 50.00], ["M9", 646.0, 56.00], ["M9", 646.0, 94.00], ["M9", 646.0, 100.00], ["M9", 646.0, 106.00],
  ["M9", 646.0, 144.00], ["M9", 646.0, 150.00], ["M9", 646.0, 156.00], ["M9", 646.0, 194.00], ["M9", 646.0, 200.00], ["M9", 646.0, 206.00],
  ["M9", 654.0, 44.00], ["M9", 654.0, 50.00], ["M9", 654.0, 56.00], ["M9", 654.0, 94.00], ["M9", 654.0, 100.00], ["M9", 654.0, 106.00],
  ["M9", 654.0, 144.00], ["M9", 654.0, 150.00], ["M9", 654.0, 156.00], ["M9", 654.0, 194.00], ["M9", 654.0, 200.00], ["M9", 654.0, 206.00],
  ["M9", 696.0, 44.00], ["M9", 696.0, 50.00], ["M9", 696.0, 56.00], ["M9", 696.0, 94.00], ["M9", 696.0, 100.00], ["M9", 696.0, 106.00],
  ["M9", 696.0, 144.00], ["M9", 696.0, 150.00], ["M9", 696.0, 156.00], ["M9", 696.0, 194.00], ["M9", 696.0, 200.00], ["M9", 696.0, 206.00],
  ["M9", 704.0, 44.00], ["M9", 704.0, 50.00], ["M9", 704.0, 56.00], ["M9", 704.0, 94.00], ["M9", 704.0, 100.00], ["M9", 704.0, 106.00],
  ["M9", 704.0, 144.00], ["M9", 704.0, 150.00], ["M9", 704.0, 156.00], ["M9", 704.0, 194.00], ["M9", 704.0, 200.00], ["M9", 704.0, 206.00],
  ["M9", 746.0, 44.00], ["M9", 746.0, 50.00], ["M9", 746.0, 56.00], ["M9", 746.0, 94.00], ["M9", 746.0, 100.00], ["M9", 746.0, 106.00],
  ["M9", 746.0, 144.00], ["M9", 746.0, 150.00], ["M9", 746.0, 156.00], ["M9", 746.0, 194.00], ["M9", 746.0, 200.00], ["M9", 746.0, 206.00],
  ["M9", 754.0, 44.00], ["M9", 754.0, 50.00], ["M9", 754.0, 56.00], ["M9", 754.0, 94.00], ["M9", 754.0, 100.00], ["M9", 754.0, 106.00],
  ["M9", 754.0, 144.00], ["M9", 754.0, 150.00], ["M9", 754.0, 156.00], ["M9", 754.0, 194.00], ["M9", 754.0, 200.00], ["M9", 754.0, 206.00],
  ["M9", 796.0, 44.00], ["M9", 796.0, 50.00], ["M9", 796.0, 56.00], ["M9", 796.0, 94.00], ["M9", 796.0, 100.00], ["M9", 796.0, 106.00],
  ["M9", 796.0, 144.00], ["M9", 796.0, 150.00], ["M9", 796.0, 156.00], ["M9", 796.0, 194.00], ["M9", 796.0, 200.00], ["M9", 796.0, 206.00],
  ["M9", 804.0, 44.00], ["M9", 804.0, 50.00], ["M9", 804.0, 56.00], ["M9", 804.0, 94.00], ["M9", 804.0, 100.00], ["M9", 804.0, 106.00],
  ["M9", 804.0, 144.00], ["M9", 804.0, 150.00], ["M9", 804.0, 156.00], ["M9", 804.0, 194.00], ["M9", 804.0, 200.00], ["M9", 804.0, 206.00],
  ["M9", 846.0, 44.00], ["M9", 846.0, 50.00], ["M9", 846.0, 56.00], ["M9", 846.0, 94.00], ["M9", 846.0, 100.00], ["M9", 846.0, 106.00],
  ["M9", 846.0, 144.00], ["M9", 846.0, 150.00], ["M9", 846.0, 156.00], ["M9", 846.0, 194.00], ["M9", 846.0, 200.00], ["M9", 846.0, 206.00],
  ["M9", 854.0, 44.00], ["M9", 854.0, 50.00], ["M9", 854.0, 56.00], ["M9", 854.0, 94.00], ["M9", 854.0, 100.00], ["M9", 854.0, 106.00],
  ["M9", 854.0, 144.00], ["M9", 854.0, 150.00], ["M9", 854.0, 156.00], ["M9", 854.0, 194.00], ["M9", 854.0, 200.00], ["M9", 854.0, 206.00],
  ["M9", 896.0, 44.00], ["M9", 896.0, 50.00], ["M9", 896.0, 56.00], ["M9", 896.0, 94.00], ["M9", 896.0, 100.00], ["M9", 896.0, 106.00],
  ["M9", 896.0, 144.00], ["M9", 896.0, 150.00], ["M9", 896.0, 156.00], ["M9", 896.0, 194.00], ["M9", 896.0, 200.00], ["M9", 896.0, 206.00],
  ["M9", 904.0, 44.00], ["M9", 904.0, 50.00], ["M9", 904.0, 56.00], ["M9", 904.0, 94.00], ["M9", 904.0, 100.00], ["M9", 904.0, 106.00],
  ["M9", 904.0, 144.00], ["M9", 904.0, 150.00], ["M9", 904.0, 156.00], ["M9", 904.0, 194.00], ["M9", 904.0, 200.00], ["M9", 904.0, 206.00],
  ["M9", 946.0, 44.00], ["M9", 946.0, 50.00], ["M9", 946.0, 56.00], ["M9", 946.0, 94.00], ["M9", 946.0, 100.00], ["M9", 946.0, 106.00],
  ["M9", 946.0, 144.00], ["M9", 946.0, 150.00], ["M9", 946.0, 156.00], ["M9", 946.0, 194.00], ["M9", 946.0, 200.00], ["M9", 946.0, 206.00],
  ["M9", 954.0, 44.00], ["M9", 954.0, 50.00], ["M9", 954.0, 56.00], ["M9", 954.0, 94.00], ["M9", 954.0, 100.00], ["M9", 954.0, 106.00],
  ["M9", 954.0, 144.00], ["M9", 954.0, 150.00], ["M9", 954.0, 156.00], ["M9", 954.0, 194.00], ["M9", 954.0, 200.00], ["M9", 954.0, 206.00],
  ["M9", 996.0, 44.00], ["M9", 996.0, 50.00], ["M9", 996.0, 56.00], ["M9", 996.0, 94.00], ["M9", 996.0, 100.00], ["M9", 996.0, 106.00],
  ["M9", 996.0, 144.00], ["M9", 996.0, 150.00], ["M9", 996.0, 156.00], ["M9", 996.0, 194.00], ["M9", 996.0, 200.00], ["M9", 996.0, 206.00],
  ["M9", 1004.0, 44.00], ["M9", 1004.0, 50.00], ["M9", 1004.0, 56.00], ["M9", 1004.0, 94.00], ["M9", 1004.0, 100.00], ["M9", 1004.0, 106.00],
  ["M9", 1004.0, 144.00], ["M9", 1004.0, 150.00], ["M9", 1004.0, 156.00], ["M9", 1004.0, 194.00], ["M9", 1004.0, 200.00], ["M9", 1004.0, 206.00],
  ["M9", 1046.0, 44.00], ["M9", 1046.0, 50.00], ["M9", 1046.0, 56.00], ["M9", 1046.0, 94.00], ["M9", 1046.0, 100.00], ["M9", 1046.0, 106.00],
  ["M9", 1046.0, 144.00], ["M9", 1046.0, 150.00], ["M9", 1046.0, 156.00], ["M9", 1046.0, 194.00], ["M9", 1046.0, 200.00], ["M9", 1046.0, 206.00],
  ["M9", 1054.0, 44.00], ["M9", 1054.0, 50.00], ["M9", 1054.0, 56.00], ["M9", 1054.0, 94.00], ["M9", 1054.0, 100.00], ["M9", 1054.0, 106.00],
  ["M9", 1054.0, 144.00], ["M9", 1054.0, 150.00], ["M9", 1054.0, 156.00], ["M9", 1054.0, 194.00], ["M9", 1054.0, 200.00], ["M9", 1054.0, 206.00],
  ["M9", 1096.0, 44.00], ["M9", 1096.0, 50.00], ["M9", 1096.0, 56.00], ["M9", 1096.0, 94.00], ["M9", 1096.0, 100.00], ["M9", 1096.0, 106.00],
  ["M9", 1096.0, 144.00], ["M9", 1096.0, 150.00], ["M9", 1096.0, 156.00], ["M9", 1096.0, 194.00], ["M9", 1096.0, 200.00], ["M9", 1096.0, 206.00],
  ["M9", 1104.0, 44.00], ["M9", 1104.0, 50.00], ["M9", 1104.0, 56.00], ["M9", 1104.0, 94.00], ["M9", 1104.0, 100.00], ["M9", 1104.0, 106.00],
  ["M9", 1104.0, 144.00], ["M9", 1104.0, 150.00], ["M9", 1104.0, 156.00], ["M9", 1104.0, 194.00], ["M9", 1104.0, 200.00], ["M9", 1104.0, 206.00],
]
sources.VSS = [
  ["M9", 21.0, 19.00], ["M9", 21.0, 25.00], ["M9", 21.0, 31.00], ["M9", 21.0, 69.00], ["M9", 21.0, 75.00], ["M9", 21.0, 81.00],
  ["M9", 21.0, 119.00], ["M9", 21.0, 125.00], ["M9", 21.0, 131.00], ["M9", 21.0, 169.00], ["M9", 21.0, 175.00], ["M9", 21.0, 181.00],
  ["M9", 29.0, 19.00], ["M9", 29.0, 25.00], ["M9", 29.0, 31.00], ["M9", 29.0, 69.00], ["M9", 29.0, 75.00], ["M9", 29.0, 81.00],
  ["M9", 29.0, 119.00], ["M9", 29.0, 125.00], ["M9", 29.0, 131.00], ["M9", 29.0, 169.00], ["M9", 29.0, 175.00], ["M9", 29.0, 181.00],
  ["M9", 71.0, 19.00], ["M9", 71.0, 25.00], ["M9", 71.0, 31.00], ["M9", 71.0, 69.00], ["M9", 71.0, 75.00], ["M9", 71.0, 81.00],
  ["M9", 71.0, 119.00], ["M9", 71.0, 125.00], ["M9", 71.0, 131.00], ["M9", 71.0, 169.00], ["M9", 71.0, 175.00], ["M9", 71.0, 181.00],
  ["M9", 79.0, 19.00], ["M9", 79.0, 25.00], ["M9", 79.0, 31.00], ["M9", 79.0, 69.00], ["M9", 79.0, 75.00], ["M9", 79.0, 81.00],
  ["M9", 79.0, 119.00], ["M9", 79.0, 125.00], ["M9", 79.0, 131.00], ["M9", 79.0, 169.00], ["M9", 79.0, 175.00], ["M9", 79.0, 181.00],
  ["M9", 121.0, 19.00], ["M9", 121.0, 25.00], ["M9", 121.0, 31.00], ["M9", 121.0, 69.00], ["M9", 121.0, 75.00], ["M9", 121.0, 81.00],
  ["M9", 121.0, 119.00], ["M9", 121.0, 125.00], ["M9", 121.0, 131.00], ["M9", 121.0, 169.00], ["M9", 121.0, 175.00], ["M9", 121.0, 181.00],
  ["M9", 129.0, 19.00], ["M9", 129.0, 25.00], ["M9", 129.0, 31.00], ["M9", 129.0, 69.00], ["M9", 129.0, 75.00], ["M9", 129.0, 81.00],
  ["M9", 129.0, 119.00], ["M9", 129.0, 125.00], ["M9", 129.0, 131.00], ["M9", 129.0, 169.00], ["M9", 129.0, 175.00], ["M9", 129.0, 181.00],
  ["M9", 171.0, 19.00], ["M9", 171.0, 25.00], ["M9", 171.0, 31.00], ["M9", 171.0, 69.00], ["M9", 171.0, 75.00], ["M9", 171.0, 81.00],
  ["M9", 171.0, 119.00], ["M9", 171.0, 125.00], ["M9", 171.0, 131.00], ["M9", 171.0, 169.00], ["M9", 171.0, 175.00], ["M9", 171.0, 181.00],
  ["M9", 179.0, 19.00], ["M9", 179.0, 25.00], ["M9", 179.0, 31.00], ["M9", 179.0, 69.00], ["M9", 179.0, 75.00], ["M9", 179.0, 81.00],
  ["M9", 179.0, 119.00], ["M9", 179.0, 125.00], ["M9", 179.0, 131.00], ["M9", 179.0, 169.00], ["M9", 179.0, 175.00], ["M9", 179.0, 181.00],
  ["M9", 221.0, 19.00], ["M9", 221.0, 25.00], ["M9", 221.0, 31.00], ["M9", 221.0, 69.00], ["M9", 221.0, 75.00], ["M9", 221.0, 81.00],
  ["M9", 221.0, 119.00], ["M9", 221.0, 125.00], ["M9", 221.0, 131.00], ["M9", 221.0, 169.00], ["M9", 221.0, 175.00], ["M9", 221.0, 181.00],
  ["M9", 229.0, 19.00], ["M9", 229.0, 25.00], ["M9", 229.0, 31.00], ["M9", 229.0, 69.00], ["M9", 229.0, 75.00], ["M9", 229.0, 81.00],
  ["M9", 229.0, 119.00], ["M9", 229.0, 125.00], ["M9", 229.0, 131.00], ["M9", 229.0, 169.00], ["M9", 229.0, 175.00], ["M9", 229.0, 181.00],
  ["M9", 271.0, 19.00], ["M9", 271.0, 25.00], ["M9", 271.0, 31.00], ["M9", 271.0, 69.00], ["M9", 271.0, 75.00], ["M9", 271.0, 81.00],
  ["M9", 271.0, 119.00], ["M9", 271.0, 125.00], ["M9", 271.0, 131.00], ["M9", 271.0, 169.00], ["M9", 271.0, 175.00], ["M9", 271.0, 181.00],
  ["M9", 279.0, 19.00], ["M9", 279.0, 25.00], ["M9", 279.0, 31.00], ["M9", 279.0, 69.00], ["M9", 279.0, 75.00], ["M9", 279.0, 81.00],
  ["M9", 279.0, 119.00], ["M9", 279.0, 125.00], ["M9", 279.0, 131.00], ["M9", 279.0, 169.00], ["M9", 279.0, 175.00], ["M9", 279.0, 181.00],
  ["M9", 321.0, 19.00], ["M9", 321.0, 25.00], ["M9", 321.0, 31.00], ["M9", 321.0, 69.00], ["M9", 321.0, 75.00], ["M9", 321.0, 81.00],
  ["M9", 321.0, 119.00], ["M9", 321.0, 125.00], ["M9", 321.0, 131.00], ["M9", 321.0, 169.00], ["M9", 321.0, 175.00], ["M9", 321.0, 181.00],
  ["M9", 329.0, 19.00], ["M9", 329.0, 25.00], ["M9", 329.0, 31.00], ["M9", 329.0, 69.00], ["M9", 329.0, 75.00], ["M9", 329.0, 81.00],
  ["M9", 329.0, 119.00], ["M9", 329.0, 125.00], ["M9", 329.0, 131.00], ["M9", 329.0, 169.00], ["M9", 329.0, 175.00], ["M9", 329.0, 181.00],
  ["M9", 371.0, 19.00], ["M9", 371.0, 25.00], ["M9", 371.0, 31.00], ["M9", 371.0, 69.00], ["M9", 371.0, 75.00], ["M9", 371.0, 81.00],
  ["M9", 371.0, 119.00], ["M9", 371.0, 125.00], ["M9", 371.0, 131.00], ["M9", 371.0, 169.00], ["M9", 371.0, 175.00], ["M9", 371.0, 181.00],
  ["M9", 379.0, 19.00], ["M9", 379.0, 25.00], ["M9", 379.0, 31.00], ["M9", 379.0, 69.00], ["M9", 379.0, 75.00], ["M9", 379.0, 81.00],
  ["M9", 379.0, 119.00], ["M9", 379.0, 125.00], ["M9", 379.0, 131.00], ["M9", 379.0, 169.00], ["M9", 379.0, 175.00], ["M9", 379.0, 181.00],
  ["M9", 421.0, 19.00], ["M9", 421.0, 25.00], ["M9", 421.0, 31.00], ["M9", 421.0, 69.00], ["M9", 421.0, 75.00], ["M9", 421.0, 81.00],
  ["M9", 421.0, 119.00], ["M9", 421.0, 125.00], ["M9", 421.0, 131.00], ["M9", 421.0, 169.00], ["M9", 421.0, 175.00], ["M9", 421.0, 181.00],
  ["M9", 429.0, 19.00], ["M9", 429.0, 25.00], ["M9", 429.0, 31.00], ["M9", 429.0, 69.00], ["M9", 429.0, 75.00], ["M9", 429.0, 81.00],
  ["M9", 429.0, 119.00], ["M9", 429.0, 125.00], ["M9", 429.0, 131.00], ["M9", 429.0, 169.00], ["M9", 429.0, 175.00], ["M9", 429.0, 181.00],
  ["M9", 471.0, 19.00], ["M9", 471.0, 25.00], ["M9", 471.0, 31.00], ["M9", 471.0, 69.00], ["M9", 471.0, 75.00], ["M9", 471.0, 81.00],
  ["M9", 471.0, 119.00], ["M9", 471.0, 125.00], ["M9", 471.0, 131.00], ["M9", 471.0, 169.00], ["M9", 471.0, 175.00], ["M9", 471.0, 181.00],
  ["M9", 479.0, 19.00], ["M9", 479.0, 25.00], ["M9", 479.0, 31.00], ["M9", 479.0, 69.00], ["M9", 479.0, 75.00], ["M9", 479.0, 81.00],
  ["M9", 479.0, 119.00], ["M9", 479.0, 125.00], ["M9", 479.0, 131.00], ["M9", 479.0, 169.00], ["M9", 479.0, 175.00], ["M9", 479.0, 181.00],
  ["M9", 521.0, 19.00], ["M9", 521.0, 25.00], ["M9", 521.0, 31.00], ["M9", 521.0, 69.00], ["M9", 521.0, 75.00], ["M9", 521.0, 81.00],
  ["M9", 521.0, 119.00], ["M9", 521.0, 125.00], ["M9", 521.0, 131.00], ["M9", 521.0, 169.00], ["M9", 521.0, 175.00], ["M9", 521.0, 181.00],
  ["M9", 529.0, 19.00], ["M9", 529.0, 25.00], ["M9", 529.0, 31.00], ["M9", 529.0, 69.00], ["M9", 529.0, 75.00], ["M9", 529.0, 81.00],
  ["M9", 529.0, 119.00], ["M9", 529.0, 125.00], ["M9", 529.0, 131.00], ["M9", 529.0, 169.00], ["M9", 529.0, 175.00], ["M9", 529.0, 181.00],
  ["M9", 571.0, 19.00], ["M9", 571.0, 25.00], ["M9", 571.0, 31.00], ["M9", 571.0, 69.00], ["M9", 571.0, 75.00], ["M9", 571.0, 81.00],
  ["M9", 571.0, 119.00], ["M9", 571.0, 125.00], ["M9", 571.0, 131.00], ["M9", 571.0, 169.00], ["M9", 571.0, 175.00], ["M9", 571.0, 181.00],
  ["M9", 579.0, 19.00], ["M9", 579.0, 25.00], ["M9", 579.0, 31.00], ["M9", 579.0, 69.00], ["M9", 579.0, 75.00], ["M9", 579.0, 81.00],
  ["M9", 579.0, 119.00], ["M9", 579.0, 125.00], ["M9", 579.0, 131.00], ["M9", 579.0, 169.00], ["M9", 579.0, 175.00], ["M9", 579.0, 181.00],
  ["M9", 621.0, 19.00], ["M9", 621.0, 25.00], ["M9", 621.0, 31.00], ["M9", 621.0, 69.00], ["M9", 621.0, 75.00], ["M9", 621.0, 81.00],
  ["M9", 621.0, 119.00], ["M9", 621.0, 125.00], ["M9", 621.0, 131.00], ["M9", 621.0, 169.00], ["M9", 621.0, 175.00], ["M9", 621.0, 181.00],
  ["M9", 629.0, 19.00], ["M9", 629.0, 25.00], ["M9", 629.0, 31.00], ["M9", 629.0, 69.00], ["M9", 629.0, 75.00], ["M9", 629.0, 81.00],
  ["M9", 629.0, 119.00], ["M9", 629.0, 125.00], ["M9", 629.0, 131.00], ["M9", 629.0, 169.00], ["M9", 629.0, 175.00], ["M9", 629.0, 181.00],
  ["M9", 671.0, 19.00], ["M9", 671.0, 25.00], ["M9", 671.0, 31.00], ["M9", 671.0, 69.00], ["M9", 671.0, 75.00], ["M9", 671.0, 81.00],
  ["M9", 671.0, 119.00], ["M9", 671.0, 125.00], ["M9", 671.0, 131.00], ["M9", 671.0, 169.00], ["M9", 671.0, 175.00], ["M9", 671.0, 181.00],
  ["M9", 679.0, 19.00], ["M9", 679.0, 25.00], ["M9", 679.0, 31.00], ["M9", 679.0, 69.00], ["M9", 679.0, 75.00], ["M9", 679.0, 81.00],
  ["M9", 679.0, 119.00], ["M9", 679.0, 125.00], ["M9", 679.0, 131.00], ["M9", 679.0, 169.00], ["M9", 679.0, 175.00], ["M9", 679.0, 181.00],
  ["M9", 721.0, 19.00], ["M9", 721.0, 25.00], ["M9", 721.0, 31.00], ["M9", 721.0, 69.00], ["M9", 721.0, 75.00], ["M9", 721.0, 81.00],
  ["M9", 721.0, 119.00], ["M9", 721.0, 125.00], ["M9", 721.0, 131.00], ["M9", 721.0, 169.00], ["M9", 721.0, 175.00], ["M9", 721.0, 181.00],
  ["M9", 729.0, 19.00], ["M9", 729.0, 25.00], ["M9", 729.0, 31.00], ["M9", 729.0, 69.00], ["M9", 729.0, 75.00], ["M9", 729.0, 81.00],
  ["M9", 729.0, 119.00], ["M9", 729.0, 125.00], ["M9", 729.0, 131.00], ["M9", 729.0, 169.00], ["M9", 729.0, 175.00], ["M9", 729.0, 181.00],
  ["M9", 771.0, 19.00], ["M9", 771.0, 25.00], ["M9", 771.0, 31.00], ["M9", 771.0, 69.00], ["M9", 771.0, 75.00], ["M9", 771.0, 81.00],
  ["M9", 771.0, 119.00], ["M9", 771.0, 125.00], ["M9", 771.0, 131.00], ["M9", 771.0, 169.00], ["M9", 771.0, 175.00], ["M9", 771.0, 181.00],
  ["M9", 779.0, 19.00], ["M9", 779.0, 25.00], ["M9", 779.0, 31.00], ["M9", 779.0, 69.00], ["M9", 779.0, 75.00], ["M9", 779.0, 81.00],
  ["M9", 779.0, 119.00], ["M9", 779.0, 125.00], ["M9", 779.0, 131.00], ["M9", 779.0, 169.00], ["M9", 779.0, 175.00], ["M9", 779.0, 181.00],
  ["M9", 821.0, 19.00], ["M9", 821.0, 25.00], ["M9", 821.0, 31.00], ["M9", 821.0, 69.00], ["M9", 821.0, 75.00], ["M9", 821.0, 81.00],
  ["M9", 821.0, 119.00], ["M9", 821.0, 125.00], ["M9", 821.0, 131.00], ["M9", 821.0, 169.00], ["M9", 821.0, 175.00], ["M9", 821.0, 181.00],
  ["M9", 829.0, 19.00], ["M9", 829.0, 25.00], ["M9", 829.0, 31.00], ["M9", 829.0, 69.00], ["M9", 829.0, 75.00], ["M9", 829.0, 81.00],
  ["M9", 829.0, 119.00], ["M9", 829.0, 125.00], ["M9", 829.0, 131.00], ["M9", 829.0, 169.00], ["M9", 829.0, 175.00], ["M9", 829.0, 181.00],
  ["M9", 871.0, 19.00], ["M9", 871.0, 25.00], ["M9", 871.0, 31.00], ["M9", 871.0, 69.00], ["M9", 871.0, 75.00], ["M9", 871.0, 81.00],
  ["M9", 871.0, 119.00], ["M9", 871.0, 125.00], ["M9", 871.0, 131.00], ["M9", 871.0, 169.00], ["M9", 871.0, 175.00], ["M9", 871.0, 181.00],
  ["M9", 879.0, 19.00], ["M9", 879.0, 25.00], ["M9", 879.0, 31.00], ["M9", 879.0, 69.00], ["M9", 879.0, 75.00], ["M9", 879.0, 81.00],
  ["M9", 879.0, 119.00], ["M9", 879.0, 125.00], ["M9", 879.0, 131.00], ["M9", 879.0, 169.00], ["M9", 879.0, 175.00], ["M9", 879.0, 181.00],
  ["M9", 921.0, 19.00], ["M9", 921.0, 25.00], ["M9", 921.0, 31.00], ["M9", 921.0, 69.00], ["M9", 921.0, 75.00], ["M9", 921.0, 81.00],
  ["M9", 921.0, 119.00], ["M9", 921.0, 125.00], ["M9", 921.0, 131.00], ["M9", 921.0, 169.00], ["M9", 921.0, 175.00], ["M9", 921.0, 181.00],
  ["M9", 929.0, 19.00], ["M9", 929.0, 25.00], ["M9", 929.0, 31.00], ["M9", 929.0, 69.00], ["M9", 929.0, 75.00], ["M9", 929.0, 81.00],
  ["M9", 929.0, 119.00], ["M9", 929.0, 125.00], ["M9", 929.0, 131.00], ["M9", 929.0, 169.00], ["M9", 929.0, 175.00], ["M9", 929.0, 181.00],
  ["M9", 971.0, 19.00], ["M9", 971.0, 25.00], ["M9", 971.0, 31.00], ["M9", 971.0, 69.00], ["M9", 971.0, 75.00], ["M9", 971.0, 81.00],
  ["M9", 971.0, 119.00], ["M9", 971.0, 125.00], ["M9", 971.0, 131.00], ["M9", 971.0, 169.00], ["M9", 971.0, 175.00], ["M9", 971.0, 181.00],
  ["M9", 979.0, 19.00], ["M9", 979.0, 25.00], ["M9", 979.0, 31.00], ["M9", 979.0, 69.00], ["M9", 979.0, 75.00], ["M9", 979.0, 81.00],
  ["M9", 979.0, 119.00], ["M9", 979.0, 125.00], ["M9", 979.0, 131.00], ["M9", 979.0, 169.00], ["M9", 979.0, 175.00], ["M9", 979.0, 181.00],
  ["M9", 1021.0, 19.00], ["M9", 1021.0, 25.00], ["M9", 1021.0, 31.00], ["M9", 1021.0, 69.00], ["M9", 1021.0, 75.00], ["M9", 1021.0, 81.00],
  ["M9", 1021.0, 119.00], ["M9", 1021.0, 125.00], ["M9", 1021.0, 131.00], ["M9", 1021.0, 169.00], ["M9", 1021.0, 175.00], ["M9", 1021.0, 181.00],
  ["M9", 1029.0, 19.00], ["M9", 1029.0, 25.00], ["M9", 1029.0, 31.00], ["M9", 1029.0, 69.00], ["M9", 1029.0, 75.00], ["M9", 1029.0, 81.00],
  ["M9", 1029.0, 119.00], ["M9", 1029.0, 125.00], ["M9", 1029.0, 131.00], ["M9", 1029.0, 169.00], ["M9", 1029.0, 175.00], ["M9", 1029.0, 181.00],
  ["M9", 1071.0, 19.00], ["M9", 1071.0, 25.00], ["M9", 1071.0, 31.00], ["M9", 1071.0, 69.00], ["M9", 1071.0, 75.00], ["M9", 1071.0, 81.00],
  ["M9", 1071.0, 119.00], ["M9", 1071.0, 125.00], ["M9", 1071.0, 131.00], ["M9", 1071.0, 169.00], ["M9", 1071.0, 175.00], ["M9", 1071.0, 181.00],
  ["M9", 1079.0, 19.00], ["M9", 1079.0, 25.00], ["M9", 1079.0, 31.00], ["M9", 1079.0, 69.00], ["M9", 1079.0, 75.00], ["M9", 1079.0, 81.00],
  ["M9", 1079.0, 119.00], ["M9", 1079.0, 125.00], ["M9", 1079.0, 131.00], ["M9", 1079.0, 169.00], ["M9", 1079.0, 175.00], ["M9", 1079.0, 181.00],
  ["M9", 1121.0, 19.00], ["M9", 1121.0, 25.00], ["M9", 1121.0, 31.00], ["M9", 1121.0, 69.00], ["M9", 1121.0, 75.00], ["M9", 1121.0, 81.00],
  ["M9", 1121.0, 119.00], ["M9", 1121.0, 125.00], ["M9", 1121.0, 131.00], ["M9", 1121.0, 169.00], ["M9", 1121.0, 175.00], ["M9", 1121.0, 181.00],
  ["M9", 1129.0, 19.00], ["M9", 1129.0, 25.00], ["M9", 1129.0, 31.00], ["M9", 1129.0, 69.00], ["M9", 1129.0, 75.00], ["M9", 1129.0, 81.00],
  ["M9", 1129.0, 119.00], ["M9", 1129.0, 125.00], ["M9", 1129.0, 131.00], ["M9", 1129.0, 169.00], ["M9", 1129.0, 175.00], ["M9", 1129.0, 181.00],
]
