{
 "top": "ovc",
 "files": [
  "rtl/ovc_clock_gate.v",
  "rtl/ovc_reset_sync.v",
  "rtl/ovc_sram_2p512x32.v",
  "rtl/ovc_sram_1p256x64.v",
  "rtl/ovc_sram_1p256x32.v",
  "rtl/ovc_fig_queue.v",
  "rtl/ovc_subfield_table.v",
  "rtl/ovc_coef_store.v",
  "rtl/ovc_lane_csa_tree.v",
  "rtl/ovc_vertex_lane.v",
  "rtl/ovc_vertex_assembly.v",
  "rtl/ovc_divider.v",
  "rtl/ovc_refracture.v",
  "rtl/ovc_shot_buffer.v",
  "rtl/ovc_axi_port.v",
  "rtl/ovc_registers.v",
  "rtl/ovc_mem_access.v",
  "rtl/ovc_mbist.v",
  "rtl/ovc.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.8125,
   "target_ns": 7.8125
  },
  {
   "port": "clk_axi",
   "period_ns": 15.625,
   "target_ns": 15.625
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_axi_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ovc_tb",
  "files": [
   "tb/ovc_tb_pkg.sv",
   "tb/ovc_tb_axi.sv",
   "tb/ovc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=sustained",
   "+test=virus",
   "+test=burst",
   "+test=backpressure",
   "+test=refracture",
   "+test=refracture +case=refracture_tol1",
   "+test=refracture +case=refracture_tol1023",
   "+test=axi",
   "+test=mbist",
   "+test=reset_core",
   "+test=reset_axi",
   "+test=errors"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/ovc_model.c",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/ovc_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_figure_interval_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}