# Top ECO

# Steps on the routed top, each a command run before the changed nets are
# routed again. None for now: on the routed slice the detailed route after
# the same clock-driver upsizing ended in a segmentation fault after 93
# minutes (run S18f), so the final stage takes the routed top as it is and
# the clock-pin slew misses stay open.
#
# Upsize the buffers that drive clock pins over 60 ps of slew at the worst
# corner, sign-off's clock-pin limit at TT (200 ps at a lockup latch after
# the tree, run T8):
#   {upsize_clock_drivers 60.0 {2 4 6f 12 16f 24} 4}
set eco_steps {}
