# Top ECO

# Steps on the routed top, each run on extracted parasitics before the
# changed nets are routed again: slew and load repair, setup and hold
# repair, then the drivers of clock pins over 60 ps of slew at the worst
# corner, sign-off's clock-pin limit at TT (332.7 ps at a lockup latch at
# sign-off, run T9).
set eco_steps [list \
  repair_design \
  [list repair_timing -setup -repair_tns $tree_repair_tns_percent -max_iterations $tree_repair_max_iterations] \
  [list repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent] \
  {upsize_clock_drivers 60.0 {2 4 6f 12 16f 24} 4}]
