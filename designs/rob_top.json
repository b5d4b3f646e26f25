{
 "top": "rob_top",
 "files": [
  "rtl/rob_sync.v",
  "rtl/rob_rst_sync.v",
  "rtl/rob_icg.v",
  "rtl/rob_clk_mux.v",
  "rtl/rob_secded_enc.v",
  "rtl/rob_lane_buf.v",
  "rtl/rob_lane_rx.v",
  "rtl/rob_lane_rd.v",
  "rtl/rob_tag_queue.v",
  "rtl/rob_chan_ctrl.v",
  "rtl/rob_chk_buf.v",
  "rtl/rob_chan_out.v",
  "rtl/rob_chan.v",
  "rtl/rob_sram_128x64.v",
  "rtl/rob_secded_dec.v",
  "rtl/rob_tag_pipe.v",
  "rtl/rob_wr_band.v",
  "rtl/rob_stage.v",
  "rtl/rob_slot_queue.v",
  "rtl/rob_release.v",
  "rtl/rob_half.v",
  "rtl/rob_apb.v",
  "rtl/rob_regs.v",
  "rtl/rob_rst_stage.v",
  "rtl/rob_top.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.937,
   "target_ns": 0.937
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rob_tb",
  "files": [
   "tb/rob_ref.sv",
   "tb/rob_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=directed",
   "+test=random +seed=1",
   "+test=random +seed=2 +ids=4",
   "+test=backpressure",
   "+test=phase",
   "+test=errors",
   "+test=reset_core",
   "+test=reset_beat",
   "+test=reset_apb",
   "+test=errors +seed=3",
   "+test=rate_reorder +window=32 +seed=1"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/rob_ref.sv",
 "macros": [
  "fakeregfile_128x64",
  "rob_chan"
 ],
 "platform": "asap7",
 "flow": {
  "config": "tools/layout.mk",
  "sdc": [
   "flow/sdc/rob_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_axi0_lines_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}