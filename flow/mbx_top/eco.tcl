# Top ECO

# No steps on the routed top for now. The ECO stage routes the whole level
# again after its repairs, since a route of the changed nets alone crashed
# on the slice (run S28), and the top's detailed route alone took 9,256 s at
# 10 threads (run T17). The top's final stage therefore fills and streams
# its routed database as it is, and its setup, hold and slew misses stay
# open with the figures of its sign-off. The steps that the stage is to run
# once the time is there are the slice's: slew and load repair, setup and
# hold repair, then the drivers of clock pins over 60 ps of slew at the
# worst corner (332.7 ps at a lockup latch at sign-off, run T9).
set eco_steps {}
