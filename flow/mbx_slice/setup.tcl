# Slice flow settings

# Design
set design_name mbx_slice
set design_top_file rtl/mbx_slice.sv
set macro_masters {fakeram_256x128}
set constraint_files {func constraints/mbx_slice/func.sdc shift constraints/mbx_slice/shift.sdc}

# No hardened blocks inside
set block_masters {}
set block_lefs {}
set block_liberty {}

# Synthesis
set clock_period_ps 943
set synth_vts {LVT RVT}
set abc_driver_cell BUFx2_ASAP7_75t_R
set abc_load_ff 3.9
set pass_buffer_cell {BUFx2_ASAP7_75t_R A Y}

# Floorplan
set scan_flop SDFHx1_ASAP7_75t_L
set core_utilization 0.52
set macro_halo 2.0
# Banks upright in one row along the north edge, flush with the east edge,
# in their own orientation, so that their pins face west, each into a
# channel of its own or, for the first bank, the logic
set bank_orientation R0
set bank_channel 10.8
# The banks step by a multiple of this layer's pitch and the site width,
# and west by sites until none of its tracks runs inside their pins. The
# rule dates from banks whose pins lay off the M4 tracks and were reached
# from M5 (runs S16r, S17). With the pins on the M4 tracks each is reached
# by a plain M4 wire, and whether the rule is still needed has not been
# routed.
set bank_access_layer M5
set pin_sides {
  pop_* west
  dq_* west
  in_* south
  clk south
  rst_n south
  scan_* south
  cfg_* south
  irq* south
  cr_* south
  ov_rsp_* south
  ov_req_* south
}
# The lane pins on the west edge take M6 alone. On M4 and M6 a slice
# mirrored about the x axis cannot have both layers on the top's tracks,
# since the two layers' track offsets disagree by 8 nm modulo 16 nm, and the
# top's detailed router found no access to slice 1's M4 pins (DRT-0073,
# run T13). M6 has about six tracks for each of the edge's 266 pins.
set pin_layers {west {M6} south {M5}}

# Power grid
set supply_pin_layer M6

# Placement
# The repairs may swap a cell to SLVT on a failing path (the sign-off share
# is at most 35%); synthesis maps to LVT and RVT only. Swaps on the slice's
# worst paths took it from -210.6 to -141.4 ps before stitching (run S19a).
set place_vts {LVT RVT SLVT}
set place_density 0.62

# Place without timing weights, which took global placement from 1 to 8
# minutes at 52,000 cells, and leave the timing to the repair that follows
set place_timing_driven 0

# Bound the setup repair, since the first netlists fail at about 9,000
# endpoints and an unbounded repair ran for 6 to 11 minutes
set repair_tns_percent 100
set repair_max_iterations 1000
set repair_passes 2

# Clock tree, from LVT buffers like the scan flops
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_repeat_distance 30

# Clock gates with more sinks than this, or with sinks further apart than
# the span (um), are split among their registers, each copy of this size.
# The gates drive their groups without a tree of their own, as leaves of the
# register tree: LVT gates of size 5 kept every clock pin under 60 ps of
# slew at SS, and the registers within -27.9 to +34.6 ps of their mean
# (run S23v), where ICGx3 gates in groups cut by columns and rows reached
# 210.9 ps and +127.5 ps (run S23t).
set clock_gate_sinks 20
set clock_gate_span 40.0
set clock_gate_size ICGx5_ASAP7_75t_L

# Leave a bank on the leaf level when it is within 20 ps of the register
# mean, since each trial move costs two full timing updates
set clock_macro_tolerance_ps 20

# Repair after the tree. The setup repair is bounded, since the first
# netlists failed at about 9,000 endpoints and an unbounded repair after the
# tree ran 10 minutes without ending its first pass. The hold margin covers
# the 4 to 6 ps that flat timing at the top reads worse than the slice alone.
set tree_repair_setup 1
set tree_repair_tns_percent 50
set tree_repair_max_iterations 300
set hold_margin_ps 5
set hold_buffer_percent 20

# Hold is first repaired in bulk, slow corner first, with the delay that one
# cell is taken to add at each corner. A round lists at most 5,000 failing
# endpoints, because a session that asked for up to 100,000 ran out of
# memory (45 GB) in this step.
set hold_bulk_cell BUFx2_ASAP7_75t_R
set hold_bulk_steps {slow 20 fast 10}

# Long chains take a hold buffer of about 70 ps at SS and 35 ps at FF for
# their bulk, so that a bank input that needs 70 ps at FF takes 2 cells
# instead of 7. The chains of BUFx2 alone put 6,816 cells into the bank
# channels and along the south edge, where the global route overflowed
# (run S22g).
set hold_bulk_coarse {HB4xp67_ASAP7_75t_R {slow 55 fast 28}}
set hold_bulk_rounds 3
set hold_bulk_limit 5000

# Routing. Setup is not repaired on the global routes either, for the
# reason given above.
# Slew and capacitance repair on the global routes runs inside an
# incremental global route, which reroutes every net that a new repeater
# touches, in a session of its own that reads the routed database. In the
# session that had routed, it had not ended its first pass after 30 minutes;
# from the database it took 85 seconds, found 155 slew misses and added 267
# buffers (run S24). The bank write data nets are long only on the routes.
set route_repair_design 1
set route_repair_setup 0
set min_routing_layer M2
set max_routing_layer M6
# Clock nets route on M4 to M6, the layers that the tree stage's M5
# estimate stands for. From M2, S23a's trunk nets ran mostly on M2 and M3,
# and its registers spread to +381.8 ps on the global routes. With the tree
# through split gates the slice has about 1,600 clock nets, and held to M4
# they left the overflow as it was and halved the hold misses on the global
# routes (runs S23 and S23c); the 7,600 clock nets of the old balanced tree
# had kept the bank channels overflowing there (run S16). The bank pins,
# the clock pin too, are reached only by a plain M4 wire from the west, so
# the clock layers must never start above M4.
set min_clock_routing_layer M4

# The tree's non-default rules come off before global routing, as at the
# top: against overflow the router dropped them net by net (GRT-0273) and
# ran its 30 rounds again each time (run S21)
set route_clock_ndr 0

# Global routing resources kept back for the detailed router, most on M2,
# where the cell pins crowd. M6 holds no cell pin and is the only layer
# that runs east and west over the banks, where 373 of the 871 overflows
# lay with 0.2 kept back (run S22g), so it keeps back less.
set global_route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1}

# Rounds of the global router against overflow, which leaves what remains
# to the detailed router, and most rounds of the detailed router
set global_route_rounds 30
# Nets with the worst slack, in percent, that the global router favours
# against congestion and puts on its less resistive layers, on every global
# route of the stage. It came in with the banks on the M4 tracks, and its
# own gain at the slice has not been measured apart (run S27).
set global_route_critical_percent 10
# The detailed router's end iteration, in the route stage and in the ECO.
# Empty gives the router's own count, which runs until no violation is left
# or its passes stop gaining. On the old outline, with 871 global-route
# overflows and the balanced tree, the first pass took 59 minutes and left
# 34,034 violations, and two passes left 8,798 (run S18); the new outline
# leaves 160 overflows (run S23v).
set detailed_route_rounds ""
# Attempts of the ECO's detailed route of its changed nets, each after
# dropping the wires of the nets whose pins it found no access to
set eco_route_retries 4
# Route the whole level again after the ECO steps (0), or only the nets
# that they changed (1). The route of the changed nets alone stopped with
# DRT-1231 in its third pass on each of four attempts at the top (run T19),
# while the whole reroute routed the slice clean (run S29).
set eco_keep_routes 0

# Layout to merge into the GDS. The kit's memory macros have none.
set block_gds {}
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
set image_width 2400
