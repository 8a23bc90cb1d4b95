{
 "top": "bsync",
 "files": [
  "rtl/bsync.sv",
  "rtl/burst_ctrl.sv",
  "rtl/cdc_fifo.sv",
  "rtl/cfg_regs.sv",
  "rtl/cfo_est.sv",
  "rtl/clock_gate.sv",
  "rtl/corr.sv",
  "rtl/ctx.sv",
  "rtl/derot.sv",
  "rtl/detect.sv",
  "rtl/egress_buffer.sv",
  "rtl/mac_if.sv",
  "rtl/mfilt.sv",
  "rtl/nco.sv",
  "rtl/packet_parser.sv",
  "rtl/report.sv",
  "rtl/reset_cross_sync.sv",
  "rtl/reset_edge.sv",
  "rtl/reset_sync.sv",
  "rtl/sample_in.sv",
  "rtl/seeds.sv",
  "rtl/skid_buffer.sv",
  "rtl/sram_2p_256x32.sv",
  "rtl/sram_sp_256x32.sv",
  "rtl/sram_sp_64x64.sv",
  "rtl/sync_2ff.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 6.25,
   "target_ns": 6.25
  },
  {
   "port": "clk_fab",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fab_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bsync_tb",
  "files": [
   "tb/bsync_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=gaps",
   "+test=short_l16",
   "+test=short_l256",
   "+test=fill",
   "+test=lchange",
   "+test=noise",
   "+test=backpressure",
   "+test=reset_core",
   "+test=reset_fab",
   "+test=reset_both",
   "+test=regs"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/bsync_model.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_east_samples_per_kcycle",
  "claimed": 1000
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}