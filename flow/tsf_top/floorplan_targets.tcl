# FLOORPLAN TARGETS OF TSF_TOP
# Not read by any check yet: flow/check_floorplan.tcl judges strip_engine alone, and
# the top's floorplan is judged by signoff and by the own checks of flow/checks.mk.
dict set targets tsf_top {
    utilization_placed  {0.05 0.20}
    partitions          {u_strip0 u_strip1 u_strip2 u_strip3}
    partition_cell      strip_engine
    macros              {u_strip0 R0 u_strip1 R0 u_strip2 R0 u_strip3 R0
                         u_cand_fifo.u_fifo_mem_lo.u_macro R0 u_cand_fifo.u_fifo_mem_hi.u_macro R0}
    macro_halo          3.8
    channel_max         40.0
    channel_shares      {0.25 0.50 0.75}
    channel_tolerance   1.0
    spine_min           330.0
    pin_edges           {west {clk_core rst_core_n img_*} east {clk_host rst_host_n cand_*}
                         north {bist_* scan_* test_mode}}
    pin_layers          {west {Metal3 Metal5} east {Metal3 Metal5} north {Metal2 Metal4}}
    port_registers      {img_data* img_valid img_ready}
    port_register_reach 100.0
    supply_layers       {Metal1 Metal5 TopMetal1 TopMetal2}
    tap_layer           TopMetal2
    tap_shares          {0.25 0.50 0.75}
    top_signal_layer    Metal5
    max_chain           500
    chains              {64 clk_core 65 clk_core 66 clk_core 67 clk_core 68 clk_core 69 clk_core
                         70 clk_core 71 clk_host}
    scripts             {flow/tsf_top/floorplan.tcl flow/tsf_top/pdn.tcl flow/tsf_top/place.tcl}
}
