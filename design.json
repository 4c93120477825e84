{
 "top": "vcat_deskew",
 "files": [
  "rtl/vcat_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/bank_sram.sv",
  "rtl/state_sram.sv",
  "rtl/ovh_extract.sv",
  "rtl/write_stage.sv",
  "rtl/group_state.sv",
  "rtl/controller.sv",
  "rtl/scheduler.sv",
  "rtl/bank_port.sv",
  "rtl/read_stage.sv",
  "rtl/lcas_report.sv",
  "rtl/apb_regs.sv",
  "rtl/vcat_deskew.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 11.69,
   "target_ns": 11.69
  },
  {
   "port": "apb_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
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
  "top": "vcat_deskew_tb",
  "files": [
   "tb/vcat_tb_pkg.sv",
   "tb/vcat_deskew_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=vc11",
   "+test=vc12",
   "+test=resets",
   "+test=stops"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/ref_model.py",
 "macros": [
  "RM_IHPSG13_1P_2048x64_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_payload_bytes_per_frame",
  "claimed": 8568
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}