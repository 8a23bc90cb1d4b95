{
 "top": "bsync",
 "files": [
  "build/eco/src/rtl/bsync.sv",
  "build/eco/src/rtl/burst_ctrl.sv",
  "build/eco/src/rtl/cdc_fifo.sv",
  "build/eco/src/rtl/cfg_regs.sv",
  "build/eco/src/rtl/cfo_est.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/corr.sv",
  "build/eco/src/rtl/ctx.sv",
  "build/eco/src/rtl/derot.sv",
  "build/eco/src/rtl/detect.sv",
  "build/eco/src/rtl/egress_buffer.sv",
  "build/eco/src/rtl/mac_if.sv",
  "build/eco/src/rtl/mfilt.sv",
  "build/eco/src/rtl/nco.sv",
  "build/eco/src/rtl/packet_parser.sv",
  "build/eco/src/rtl/report.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/sample_in.sv",
  "build/eco/src/rtl/seeds.sv",
  "build/eco/src/rtl/skid_buffer.sv",
  "build/eco/src/rtl/sram_2p_256x32.sv",
  "build/eco/src/rtl/sram_sp_256x32.sv",
  "build/eco/src/rtl/sram_sp_64x64.sv",
  "build/eco/src/rtl/sync_2ff.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.04,
   "target_ns": 7.04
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
   "build/eco/src/tb/bsync_tb.sv"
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