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
# Limits of the outline's bounding box
set die_area_limit 275000
set die_aspect_limits {1.8 2.2}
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
# The repairs may swap a cell to SLVT on a failing path (the sign-off share
# is at most 35%); synthesis maps to LVT and RVT only. Swaps on the slice's
# worst paths took it from -210.6 to -141.4 ps before stitching (run S19a).
set place_vts {LVT RVT SLVT}
# The constraints switch the clk input of the AXI tree's test-mode mux off
# by instance; placement repair cloned the mux once, and the clone passed
# both clocks to a lockup latch (run T9)
set dont_touch_cells {u_axi_clock_mux.u_cell}
set place_density 0.60

# Place with timing weights. Without them the placer puts the registers that
# talk to a far slice next to their other logic, and the whole distance falls
# into one cycle (-618 ps after design repair, against -218 ps with them).
set place_timing_driven 1
set repair_tns_percent 100
set repair_max_iterations 1000
set repair_passes 2

# Let the first legalization move cells far, because repair buffers can land
# in the router's notch, out of reach of the default search (DPL-0036)
set legalize_displacement {500 200}

# Split long wires with repeaters. The slices' timing views give their
# inputs no slew limit, so without a length limit a net to a far slice keeps
# a single driver and its slew at the slice pin goes unchecked.
set repair_max_wire_length 100

# Clock trees, from LVT buffers like the scan flops
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40

# Lines of buffers from the clock port to the slices' clock pins, found on
# a grid of this step around the macros, one buffer every spacing (um)
set clock_feed_grid 2.0
set clock_feed_spacing 60.0

# Balancing after the tree: every branch that comes more than the tolerance
# ahead of the target gets delay buffers, sized from the first guess and then
# from what the buffers of the round before moved
set clock_balance_cell BUFx2_ASAP7_75t_R
set clock_balance_delay 20.0
set clock_balance_percentile 0.995
set clock_balance_tolerance 10.0
set clock_balance_rounds 6

# Delay cells on the AXI root, added until the mean arrivals of the two
# trees are within the tolerance
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_axi_buffers 40

# Repair after the tree. Hold is first repaired in bulk, slow corner first,
# with the delay that one cell is taken to add at each corner.
set tree_repair_setup 1
set tree_repair_tns_percent 100
set tree_repair_max_iterations 300
set hold_margin_ps 5
set hold_buffer_percent 20
set hold_bulk_cell BUFx2_ASAP7_75t_R
set hold_bulk_steps {slow 20 fast 10}
set hold_bulk_rounds 2
set hold_bulk_limit 5000

# Routing. Slew, capacitance and setup repair on the global routes are left
# out. Even in a session of its own, read from the routed database, where
# the slice's took 85 seconds (run S24), the top's slew repair listed 67,184
# nets and printed nothing further in 20 minutes (run T14); setup repair on
# the top's routes had not ended after 25 minutes (run T9). The ECO stage
# repairs on the detailed routes.
set route_repair_design 0
# Hold is left to the ECO stage too. In a session read from the routed
# database, the hold repair after the bulk cells stopped with EST-0104
# (inconsistent parasitics state, run T14).
set route_repair_hold 0
set route_repair_setup 0
set min_routing_layer M2
set max_routing_layer M7
# Clock nets route from M4, as in the slice, together with the timing-driven
# global route below. From M2 the top's clock nets ran on M2 and M3 and the
# registers spread from -116.6 to +303.3 ps on the global routes against
# -107.9 to +182.2 ps after the tree (run T14). From M4 alone they still
# spread to +274.4 ps and setup fell by 536 ps (run T15); with both, the
# spread was that of the tree (-104.7 to +173.4 ps, run T16).
set min_clock_routing_layer M4

# Route globally up to M8, which gets no room. With M7 as its top layer
# the global router blocks M7 wherever a block obstructs M6, that is over
# every slice, and 103,489 overflows were left over the slices (run T13).
# Detailed routing stays on M2 to M7.
set global_route_top_layer M8

# Global routing resources kept back for the detailed router, most on M2,
# where the cell pins crowd. M6 and M7 hold no cell pin, and the overflow
# left lay on M6 beside the slices' pins, so they keep back less.
set global_route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1}

# Rounds of the global router against overflow, which leaves what remains
# to the detailed router. After 10 rounds 16 overflows were left at the
# northeast corner of slice 1, on nets whose repeaters stand in an 8 um
# band on either side of the slice, and 30 rounds spread them to none
# (run T13). The rounds are no cure for a crowded design: on a tree with
# twice the hold cells they left 870 overflows against 76 after 10.
set global_route_rounds 30
# Nets with the worst slack, in percent, that the global router favours
# against congestion and puts on its less resistive layers. Without it the
# repeaters of nets across a slice took up to 979.6 ps behind their wires
# on the global routes and setup read -1214.3 ps; with it -420.8 ps, and the
# registers spread as after the tree (runs T15, T16).
set global_route_critical_percent 10
# The clock tree's non-default rules come off before global routing: against
# overflow the router dropped them net by net (GRT-0273), routing the whole
# design again each time, and ran over five hours on one core (run T8)
set route_clock_ndr 0
# The detailed router's end iteration, in the route stage and in the ECO.
# Empty gives the router's own count. With 14,358 global-route overflows the
# top's first pass left 173,989 violations (run T9); on the new outline the
# global route leaves none (run T13j).
set detailed_route_rounds ""
# Attempts of the ECO's detailed route of its changed nets, each after
# dropping the wires of the nets whose pins it found no access to
set eco_route_retries 4
# Route the whole level again after the ECO steps (0), or only the nets
# that they changed (1). The route of the changed nets alone stopped with
# DRT-1231 in its third pass on each of four attempts at the top (run T19),
# while the whole reroute routed the slice clean (run S29).
set eco_keep_routes 0

# Layout to merge into the GDS: the routed slice. The kit's memory macros
# have none.
set block_gds [list $::env(BUILD_DIR)/mbx_slice/6_final.gds]
set gds_allow_empty {fakeram_.*}

# Filler cells of every placed flavor, largest first: the filler placer
# fills an LVT gap only with LVT cells (DPL-0050, run S18f)
set filler_cells {}
foreach filler_vt {L R SL} {
  lappend filler_cells DECAPx10_ASAP7_75t_$filler_vt DECAPx6_ASAP7_75t_$filler_vt DECAPx4_ASAP7_75t_$filler_vt DECAPx2_ASAP7_75t_$filler_vt \
    DECAPx1_ASAP7_75t_$filler_vt FILLER_ASAP7_75t_$filler_vt FILLERxp5_ASAP7_75t_$filler_vt
}

# Layout pictures, drawn at this width and scaled to 800 px. Drawn narrower,
# the GUI leaves out cells too small to show.
set image_width 5000
