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

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.47]

# Every R beat carries a whole line, so each is the last of its burst
[[allow]]
what = "constant_output"
names = ["axi0_rlast", "axi1_rlast"]
reason = "a line is one 512-bit beat, so rlast is 1 on every beat (interface specification, R channels)"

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
# Feed points on the M9 straps under the bumps (50 um pitch on each rail, 16 um pads), three along each
# strap under its pad; written by scripts/bump_sources.py from the top's floorplan DEF.
[power]
sources.VDD = [
  ["M9", 50.0, 44.00], ["M9", 50.0, 50.00], ["M9", 50.0, 56.00], ["M9", 50.0, 94.00], ["M9", 50.0, 100.00], ["M9", 50.0, 106.00],
  ["M9", 50.0, 144.00], ["M9", 50.0, 150.00], ["M9", 50.0, 156.00], ["M9", 50.0, 194.00], ["M9", 50.0, 200.00], ["M9", 50.0, 206.00],
  ["M9", 100.0, 44.00], ["M9", 100.0, 50.00], ["M9", 100.0, 56.00], ["M9", 100.0, 94.00], ["M9", 100.0, 100.00], ["M9", 100.0, 106.00],
  ["M9", 100.0, 144.00], ["M9", 100.0, 150.00], ["M9", 100.0, 156.00], ["M9", 100.0, 194.00], ["M9", 100.0, 200.00], ["M9", 100.0, 206.00],
  ["M9", 150.0, 44.00], ["M9", 150.0, 50.00], ["M9", 150.0, 56.00], ["M9", 150.0, 94.00], ["M9", 150.0, 100.00], ["M9", 150.0, 106.00],
  ["M9", 150.0, 144.00], ["M9", 150.0, 150.00], ["M9", 150.0, 156.00], ["M9", 150.0, 194.00], ["M9", 150.0, 200.00], ["M9", 150.0, 206.00],
  ["M9", 200.0, 44.00], ["M9", 200.0, 50.00], ["M9", 200.0, 56.00], ["M9", 200.0, 94.00], ["M9", 200.0, 100.00], ["M9", 200.0, 106.00],
  ["M9", 200.0, 144.00], ["M9", 200.0, 150.00], ["M9", 200.0, 156.00], ["M9", 200.0, 194.00], ["M9", 200.0, 200.00], ["M9", 200.0, 206.00],
  ["M9", 250.0, 44.00], ["M9", 250.0, 50.00], ["M9", 250.0, 56.00], ["M9", 250.0, 94.00], ["M9", 250.0, 100.00], ["M9", 250.0, 106.00],
  ["M9", 250.0, 144.00], ["M9", 250.0, 150.00], ["M9", 250.0, 156.00], ["M9", 250.0, 194.00], ["M9", 250.0, 200.00], ["M9", 250.0, 206.00],
  ["M9", 300.0, 44.00], ["M9", 300.0, 50.00], ["M9", 300.0, 56.00], ["M9", 300.0, 94.00], ["M9", 300.0, 100.00], ["M9", 300.0, 106.00],
  ["M9", 300.0, 144.00], ["M9", 300.0, 150.00], ["M9", 300.0, 156.00], ["M9", 300.0, 194.00], ["M9", 300.0, 200.00], ["M9", 300.0, 206.00],
  ["M9", 350.0, 44.00], ["M9", 350.0, 50.00], ["M9", 350.0, 56.00], ["M9", 350.0, 94.00], ["M9", 350.0, 100.00], ["M9", 350.0, 106.00],
  ["M9", 350.0, 144.00], ["M9", 350.0, 150.00], ["M9", 350.0, 156.00], ["M9", 350.0, 194.00], ["M9", 350.0, 200.00], ["M9", 350.0, 206.00],
  ["M9", 400.0, 44.00], ["M9", 400.0, 50.00], ["M9", 400.0, 56.00], ["M9", 400.0, 94.00], ["M9", 400.0, 100.00], ["M9", 400.0, 106.00],
  ["M9", 400.0, 144.00], ["M9", 400.0, 150.00], ["M9", 400.0, 156.00], ["M9", 400.0, 194.00], ["M9", 400.0, 200.00], ["M9", 400.0, 206.00],
  ["M9", 450.0, 44.00], ["M9", 450.0, 50.00], ["M9", 450.0, 56.00], ["M9", 450.0, 94.00], ["M9", 450.0, 100.00], ["M9", 450.0, 106.00],
  ["M9", 450.0, 144.00], ["M9", 450.0, 150.00], ["M9", 450.0, 156.00], ["M9", 450.0, 194.00], ["M9", 450.0, 200.00], ["M9", 450.0, 206.00],
  ["M9", 500.0, 44.00], ["M9", 500.0, 50.00], ["M9", 500.0, 56.00], ["M9", 500.0, 94.00], ["M9", 500.0, 100.00], ["M9", 500.0, 106.00],
  ["M9", 500.0, 144.00], ["M9", 500.0, 150.00], ["M9", 500.0, 156.00], ["M9", 500.0, 194.00], ["M9", 500.0, 200.00], ["M9", 500.0, 206.00],
  ["M9", 550.0, 44.00], ["M9", 550.0, 50.00], ["M9", 550.0, 56.00], ["M9", 550.0, 94.00], ["M9", 550.0, 100.00], ["M9", 550.0, 106.00],
  ["M9", 550.0, 144.00], ["M9", 550.0, 150.00], ["M9", 550.0, 156.00], ["M9", 550.0, 194.00], ["M9", 550.0, 200.00], ["M9", 550.0, 206.00],
  ["M9", 600.0, 44.00], ["M9", 600.0, 50.00], ["M9", 600.0, 56.00], ["M9", 600.0, 94.00], ["M9", 600.0, 100.00], ["M9", 600.0, 106.00],
  ["M9", 600.0, 144.00], ["M9", 600.0, 150.00], ["M9", 600.0, 156.00], ["M9", 600.0, 194.00], ["M9", 600.0, 200.00], ["M9", 600.0, 206.00],
  ["M9", 650.0, 44.00], ["M9", 650.0, 50.00], ["M9", 650.0, 56.00], ["M9", 650.0, 94.00], ["M9", 650.0, 100.00], ["M9", 650.0, 106.00],
  ["M9", 650.0, 144.00], ["M9", 650.0, 150.00], ["M9", 650.0, 156.00], ["M9", 650.0, 194.00], ["M9", 650.0, 200.00], ["M9", 650.0, 206.00],
  ["M9", 700.0, 44.00], ["M9", 700.0, 50.00], ["M9", 700.0, 56.00], ["M9", 700.0, 94.00], ["M9", 700.0, 100.00], ["M9", 700.0, 106.00],
  ["M9", 700.0, 144.00], ["M9", 700.0, 150.00], ["M9", 700.0, 156.00], ["M9", 700.0, 194.00], ["M9", 700.0, 200.00], ["M9", 700.0, 206.00],
  ["M9", 750.0, 44.00], ["M9", 750.0, 50.00], ["M9", 750.0, 56.00], ["M9", 750.0, 94.00], ["M9", 750.0, 100.00], ["M9", 750.0, 106.00],
  ["M9", 750.0, 144.00], ["M9", 750.0, 150.00], ["M9", 750.0, 156.00], ["M9", 750.0, 194.00], ["M9", 750.0, 200.00], ["M9", 750.0, 206.00],
  ["M9", 800.0, 44.00], ["M9", 800.0, 50.00], ["M9", 800.0, 56.00], ["M9", 800.0, 94.00], ["M9", 800.0, 100.00], ["M9", 800.0, 106.00],
  ["M9", 800.0, 144.00], ["M9", 800.0, 150.00], ["M9", 800.0, 156.00], ["M9", 800.0, 194.00], ["M9", 800.0, 200.00], ["M9", 800.0, 206.00],
  ["M9", 850.0, 44.00], ["M9", 850.0, 50.00], ["M9", 850.0, 56.00], ["M9", 850.0, 94.00], ["M9", 850.0, 100.00], ["M9", 850.0, 106.00],
  ["M9", 850.0, 144.00], ["M9", 850.0, 150.00], ["M9", 850.0, 156.00], ["M9", 850.0, 194.00], ["M9", 850.0, 200.00], ["M9", 850.0, 206.00],
  ["M9", 900.0, 44.00], ["M9", 900.0, 50.00], ["M9", 900.0, 56.00], ["M9", 900.0, 94.00], ["M9", 900.0, 100.00], ["M9", 900.0, 106.00],
  ["M9", 900.0, 144.00], ["M9", 900.0, 150.00], ["M9", 900.0, 156.00], ["M9", 900.0, 194.00], ["M9", 900.0, 200.00], ["M9", 900.0, 206.00],
  ["M9", 950.0, 44.00], ["M9", 950.0, 50.00], ["M9", 950.0, 56.00], ["M9", 950.0, 94.00], ["M9", 950.0, 100.00], ["M9", 950.0, 106.00],
  ["M9", 950.0, 144.00], ["M9", 950.0, 150.00], ["M9", 950.0, 156.00], ["M9", 950.0, 194.00], ["M9", 950.0, 200.00], ["M9", 950.0, 206.00],
  ["M9", 1000.0, 44.00], ["M9", 1000.0, 50.00], ["M9", 1000.0, 56.00], ["M9", 1000.0, 94.00], ["M9", 1000.0, 100.00], ["M9", 1000.0, 106.00],
  ["M9", 1000.0, 144.00], ["M9", 1000.0, 150.00], ["M9", 1000.0, 156.00], ["M9", 1000.0, 194.00], ["M9", 1000.0, 200.00], ["M9", 1000.0, 206.00],
  ["M9", 1050.0, 44.00], ["M9", 1050.0, 50.00], ["M9", 1050.0, 56.00], ["M9", 1050.0, 94.00], ["M9", 1050.0, 100.00], ["M9", 1050.0, 106.00],
  ["M9", 1050.0, 144.00], ["M9", 1050.0, 150.00], ["M9", 1050.0, 156.00], ["M9", 1050.0, 194.00], ["M9", 1050.0, 200.00], ["M9", 1050.0, 206.00],
  ["M9", 1100.0, 44.00], ["M9", 1100.0, 50.00], ["M9", 1100.0, 56.00], ["M9", 1100.0, 94.00], ["M9", 1100.0, 100.00], ["M9", 1100.0, 106.00],
  ["M9", 1100.0, 144.00], ["M9", 1100.0, 150.00], ["M9", 1100.0, 156.00], ["M9", 1100.0, 194.00], ["M9", 1100.0, 200.00], ["M9", 1100.0, 206.00],
]
sources.VSS = [
  ["M9", 25.0, 19.00], ["M9", 25.0, 25.00], ["M9", 25.0, 31.00], ["M9", 25.0, 69.00], ["M9", 25.0, 75.00], ["M9", 25.0, 81.00],
  ["M9", 25.0, 119.00], ["M9", 25.0, 125.00], ["M9", 25.0, 131.00], ["M9", 25.0, 169.00], ["M9", 25.0, 175.00], ["M9", 25.0, 181.00],
  ["M9", 75.0, 19.00], ["M9", 75.0, 25.00], ["M9", 75.0, 31.00], ["M9", 75.0, 69.00], ["M9", 75.0, 75.00], ["M9", 75.0, 81.00],
  ["M9", 75.0, 119.00], ["M9", 75.0, 125.00], ["M9", 75.0, 131.00], ["M9", 75.0, 169.00], ["M9", 75.0, 175.00], ["M9", 75.0, 181.00],
  ["M9", 125.0, 19.00], ["M9", 125.0, 25.00], ["M9", 125.0, 31.00], ["M9", 125.0, 69.00], ["M9", 125.0, 75.00], ["M9", 125.0, 81.00],
  ["M9", 125.0, 119.00], ["M9", 125.0, 125.00], ["M9", 125.0, 131.00], ["M9", 125.0, 169.00], ["M9", 125.0, 175.00], ["M9", 125.0, 181.00],
  ["M9", 175.0, 19.00], ["M9", 175.0, 25.00], ["M9", 175.0, 31.00], ["M9", 175.0, 69.00], ["M9", 175.0, 75.00], ["M9", 175.0, 81.00],
  ["M9", 175.0, 119.00], ["M9", 175.0, 125.00], ["M9", 175.0, 131.00], ["M9", 175.0, 169.00], ["M9", 175.0, 175.00], ["M9", 175.0, 181.00],
  ["M9", 225.0, 19.00], ["M9", 225.0, 25.00], ["M9", 225.0, 31.00], ["M9", 225.0, 69.00], ["M9", 225.0, 75.00], ["M9", 225.0, 81.00],
  ["M9", 225.0, 119.00], ["M9", 225.0, 125.00], ["M9", 225.0, 131.00], ["M9", 225.0, 169.00], ["M9", 225.0, 175.00], ["M9", 225.0, 181.00],
  ["M9", 275.0, 19.00], ["M9", 275.0, 25.00], ["M9", 275.0, 31.00], ["M9", 275.0, 69.00], ["M9", 275.0, 75.00], ["M9", 275.0, 81.00],
  ["M9", 275.0, 119.00], ["M9", 275.0, 125.00], ["M9", 275.0, 131.00], ["M9", 275.0, 169.00], ["M9", 275.0, 175.00], ["M9", 275.0, 181.00],
  ["M9", 325.0, 19.00], ["M9", 325.0, 25.00], ["M9", 325.0, 31.00], ["M9", 325.0, 69.00], ["M9", 325.0, 75.00], ["M9", 325.0, 81.00],
  ["M9", 325.0, 119.00], ["M9", 325.0, 125.00], ["M9", 325.0, 131.00], ["M9", 325.0, 169.00], ["M9", 325.0, 175.00], ["M9", 325.0, 181.00],
  ["M9", 375.0, 19.00], ["M9", 375.0, 25.00], ["M9", 375.0, 31.00], ["M9", 375.0, 69.00], ["M9", 375.0, 75.00], ["M9", 375.0, 81.00],
  ["M9", 375.0, 119.00], ["M9", 375.0, 125.00], ["M9", 375.0, 131.00], ["M9", 375.0, 169.00], ["M9", 375.0, 175.00], ["M9", 375.0, 181.00],
  ["M9", 425.0, 19.00], ["M9", 425.0, 25.00], ["M9", 425.0, 31.00], ["M9", 425.0, 69.00], ["M9", 425.0, 75.00], ["M9", 425.0, 81.00],
  ["M9", 425.0, 119.00], ["M9", 425.0, 125.00], ["M9", 425.0, 131.00], ["M9", 425.0, 169.00], ["M9", 425.0, 175.00], ["M9", 425.0, 181.00],
  ["M9", 475.0, 19.00], ["M9", 475.0, 25.00], ["M9", 475.0, 31.00], ["M9", 475.0, 69.00], ["M9", 475.0, 75.00], ["M9", 475.0, 81.00],
  ["M9", 475.0, 119.00], ["M9", 475.0, 125.00], ["M9", 475.0, 131.00], ["M9", 475.0, 169.00], ["M9", 475.0, 175.00], ["M9", 475.0, 181.00],
  ["M9", 525.0, 19.00], ["M9", 525.0, 25.00], ["M9", 525.0, 31.00], ["M9", 525.0, 69.00], ["M9", 525.0, 75.00], ["M9", 525.0, 81.00],
  ["M9", 525.0, 119.00], ["M9", 525.0, 125.00], ["M9", 525.0, 131.00], ["M9", 525.0, 169.00], ["M9", 525.0, 175.00], ["M9", 525.0, 181.00],
  ["M9", 575.0, 19.00], ["M9", 575.0, 25.00], ["M9", 575.0, 31.00], ["M9", 575.0, 69.00], ["M9", 575.0, 75.00], ["M9", 575.0, 81.00],
  ["M9", 575.0, 119.00], ["M9", 575.0, 125.00], ["M9", 575.0, 131.00], ["M9", 575.0, 169.00], ["M9", 575.0, 175.00], ["M9", 575.0, 181.00],
  ["M9", 625.0, 19.00], ["M9", 625.0, 25.00], ["M9", 625.0, 31.00], ["M9", 625.0, 69.00], ["M9", 625.0, 75.00], ["M9", 625.0, 81.00],
  ["M9", 625.0, 119.00], ["M9", 625.0, 125.00], ["M9", 625.0, 131.00], ["M9", 625.0, 169.00], ["M9", 625.0, 175.00], ["M9", 625.0, 181.00],
  ["M9", 675.0, 19.00], ["M9", 675.0, 25.00], ["M9", 675.0, 31.00], ["M9", 675.0, 69.00], ["M9", 675.0, 75.00], ["M9", 675.0, 81.00],
  ["M9", 675.0, 119.00], ["M9", 675.0, 125.00], ["M9", 675.0, 131.00], ["M9", 675.0, 169.00], ["M9", 675.0, 175.00], ["M9", 675.0, 181.00],
  ["M9", 725.0, 19.00], ["M9", 725.0, 25.00], ["M9", 725.0, 31.00], ["M9", 725.0, 69.00], ["M9", 725.0, 75.00], ["M9", 725.0, 81.00],
  ["M9", 725.0, 119.00], ["M9", 725.0, 125.00], ["M9", 725.0, 131.00], ["M9", 725.0, 169.00], ["M9", 725.0, 175.00], ["M9", 725.0, 181.00],
  ["M9", 775.0, 19.00], ["M9", 775.0, 25.00], ["M9", 775.0, 31.00], ["M9", 775.0, 69.00], ["M9", 775.0, 75.00], ["M9", 775.0, 81.00],
  ["M9", 775.0, 119.00], ["M9", 775.0, 125.00], ["M9", 775.0, 131.00], ["M9", 775.0, 169.00], ["M9", 775.0, 175.00], ["M9", 775.0, 181.00],
  ["M9", 825.0, 19.00], ["M9", 825.0, 25.00], ["M9", 825.0, 31.00], ["M9", 825.0, 69.00], ["M9", 825.0, 75.00], ["M9", 825.0, 81.00],
  ["M9", 825.0, 119.00], ["M9", 825.0, 125.00], ["M9", 825.0, 131.00], ["M9", 825.0, 169.00], ["M9", 825.0, 175.00], ["M9", 825.0, 181.00],
  ["M9", 875.0, 19.00], ["M9", 875.0, 25.00], ["M9", 875.0, 31.00], ["M9", 875.0, 69.00], ["M9", 875.0, 75.00], ["M9", 875.0, 81.00],
  ["M9", 875.0, 119.00], ["M9", 875.0, 125.00], ["M9", 875.0, 131.00], ["M9", 875.0, 169.00], ["M9", 875.0, 175.00], ["M9", 875.0, 181.00],
  ["M9", 925.0, 19.00], ["M9", 925.0, 25.00], ["M9", 925.0, 31.00], ["M9", 925.0, 69.00], ["M9", 925.0, 75.00], ["M9", 925.0, 81.00],
  ["M9", 925.0, 119.00], ["M9", 925.0, 125.00], ["M9", 925.0, 131.00], ["M9", 925.0, 169.00], ["M9", 925.0, 175.00], ["M9", 925.0, 181.00],
  ["M9", 975.0, 19.00], ["M9", 975.0, 25.00], ["M9", 975.0, 31.00], ["M9", 975.0, 69.00], ["M9", 975.0, 75.00], ["M9", 975.0, 81.00],
  ["M9", 975.0, 119.00], ["M9", 975.0, 125.00], ["M9", 975.0, 131.00], ["M9", 975.0, 169.00], ["M9", 975.0, 175.00], ["M9", 975.0, 181.00],
  ["M9", 1025.0, 19.00], ["M9", 1025.0, 25.00], ["M9", 1025.0, 31.00], ["M9", 1025.0, 69.00], ["M9", 1025.0, 75.00], ["M9", 1025.0, 81.00],
  ["M9", 1025.0, 119.00], ["M9", 1025.0, 125.00], ["M9", 1025.0, 131.00], ["M9", 1025.0, 169.00], ["M9", 1025.0, 175.00], ["M9", 1025.0, 181.00],
  ["M9", 1075.0, 19.00], ["M9", 1075.0, 25.00], ["M9", 1075.0, 31.00], ["M9", 1075.0, 69.00], ["M9", 1075.0, 75.00], ["M9", 1075.0, 81.00],
  ["M9", 1075.0, 119.00], ["M9", 1075.0, 125.00], ["M9", 1075.0, 131.00], ["M9", 1075.0, 169.00], ["M9", 1075.0, 175.00], ["M9", 1075.0, 181.00],
  ["M9", 1125.0, 19.00], ["M9", 1125.0, 25.00], ["M9", 1125.0, 31.00], ["M9", 1125.0, 69.00], ["M9", 1125.0, 75.00], ["M9", 1125.0, 81.00],
  ["M9", 1125.0, 119.00], ["M9", 1125.0, 125.00], ["M9", 1125.0, 131.00], ["M9", 1125.0, 169.00], ["M9", 1125.0, 175.00], ["M9", 1125.0, 181.00],
]
