# Top ECO

# Steps on the routed top, run on its extracted parasitics: slew and load
# repair, setup and hold repair, then the drivers of clock pins over 60 ps
# of slew at the worst corner (167.1 ps at TT at a lockup latch at
# sign-off, run T18). The route stage then routes only the nets that the
# steps changed, since the top's whole detailed route takes 9,256 s at 10
# threads (run T17).
set eco_steps [list \
  repair_design \
  [list repair_timing -setup -repair_tns $tree_repair_tns_percent -max_iterations $tree_repair_max_iterations] \
  [list repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent] \
  {upsize_clock_drivers 60.0 {2 4 6f 12 16f 24} 4}]
