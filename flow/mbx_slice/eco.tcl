# Slice ECO

# Steps on the routed slice, each a command run before the changed nets are
# routed again. None for now: the clock-driver upsizing below upsized 44
# drivers on the routed slice of run S18r, but the detailed route of the 236
# changed nets ended in a segmentation fault after 93 minutes at 8 threads
# (run S18f), so the final stage takes the routed slice as it is and the
# clock-pin slew misses stay open.
#
# Upsize the buffers that drive clock pins over 60 ps of slew at the worst
# corner, sign-off's clock-pin limit at TT: the banks' clock-pin repeaters
# (BUFx2, 148 to 198 ps at SS on the global routes) and the lockup latches'
# drivers (215 ps after the tree, run S18):
#   {upsize_clock_drivers 60.0 {2 4 6f 12 16f 24} 4}
set eco_steps {}
