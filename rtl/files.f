rtl/ovc_clock_gate.v
rtl/ovc_reset_sync.v
rtl/ovc_sram_2p512x32.v
rtl/ovc_sram_1p256x64.v
rtl/ovc_sram_1p256x32.v
rtl/ovc_fig_queue.v
rtl/ovc_subfield_table.v
rtl/ovc_coef_store.v
rtl/ovc_lane_csa_tree.v
rtl/ovc_vertex_lane.v
rtl/ovc_vertex_assembly.v
rtl/ovc_divider.v
rtl/ovc_refracture.v
rtl/ovc_shot_buffer.v
rtl/ovc_axi_port.v
rtl/ovc_registers.v
rtl/ovc_mem_access.v
rtl/ovc_mbist.v
rtl/ovc.v
