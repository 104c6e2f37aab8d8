# Top flow settings

# Design
set design_name mbx_top
set design_top_file rtl/mbx_top.sv
set macro_masters {fakeram_256x128}
set constraint_files {func constraints/mbx_top/func.sdc shift constraints/mbx_top/shift.sdc}

# Hardened slice, a black box in synthesis, then read by its abstract and timing models
set block_masters {mbx_slice}
set slice_views $::env(BUILD_DIR)/mbx_slice/views
set block_lefs [list $slice_views/mbx_slice.lef]
set block_liberty [dict create slow $slice_views/mbx_slice_SS.lib fast $slice_views/mbx_slice_FF.lib \
  typical $slice_views/mbx_slice_TT.lib]

# Synthesis
set clock_period_ps 943
set synth_vts {LVT RVT}
set abc_driver_cell BUFx2_ASAP7_75t_R
set abc_load_ff 3.9
set pass_buffer_cell {BUFx2_ASAP7_75t_R A Y}

# Floorplan
set scan_flop SDFHx1_ASAP7_75t_L
set macro_halo 2.0
set pin_sides {
  ig_* south
  pop_* {west east}
  dq_* {west east}
  cr_* north
  irq* north
  s_axi_* notch
  clk notch
  axi_clk notch
  rst_n notch
  axi_rst_n notch
  test_mode notch
  scan_* notch
}
set pin_layers {south {M5} north {M5} notch {M5} west {M4 M6} east {M4 M6}}
set supply_pin_layer M9

# Placement
set place_vts {LVT RVT}
set place_density 0.60

# Place without timing weights, as in the slice, and leave the timing to the
# repair that follows
set place_timing_driven 0
set repair_tns_percent 100
set repair_max_iterations 1000

# Let the first legalization move cells far, because repair buffers can land
# in the router's notch, out of reach of the default search (DPL-0036)
set legalize_displacement {500 200}

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Placement picture
set image_width 2600
