{
 "top": "rob_chan",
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
  "rtl/rob_chan.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.937,
   "target_ns": 0.937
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
  "sync": true
 },
 "bench": {
  "top": "rob_tb",
  "files": [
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
   "rtl/rob_top.v",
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
   "+test=backpressure +seed=2"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_chan_0"
 },
 "spec": "doc/interface.rst",
 "model": "tb/rob_ref.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "tools/layout.mk",
  "sdc": [
   "flow/sdc/rob_chan_func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}