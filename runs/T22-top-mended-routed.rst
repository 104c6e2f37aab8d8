T22: the top of the mended RTL routed in detail, finished and signed off
=======================================================================

T22 routes T21b's repaired global routes (``5_1_global_route.odb``: the mended RTL of commit
3d4b6c2, placed and given its tree on the final views of S34's slice) in detail, runs the
final stage's finish step on them and signs the result off. The route stage and the finish
step of commit 9ab3548 ran outside make, at 14 threads, from a copy of the repository in which
the top's ``detailed_route_rounds`` was 5 in place of the router's own count; that copy is not
the flow, which still leaves the count to the router. The top has no ECO steps
(``flow/mbx_top/eco.tcl``), so the finish step filled and streamed the routed top as it is, with
S34's slice layout merged.

Detailed route
--------------

With an end iteration of 5 the router ran six passes, 0 to 5, and ended after 7,812 s (2 hours
11 minutes 29 s in all, pin access included), with 31.4 GB at the peak (``/usr/bin/time``).

.. code-block:: text

   pass         0        1        2        3       4       5
   violations   30,536   5,404    4,290    337     137     127
   minutes      47.8     55.4     12.1     6.5     1.8     0.7

   route: detailed route done (7812 s)
   route: 127 routing markers left

The first pass is T21b's, violation for violation, in 47 minutes 47 s at 14 threads (51 minutes
14 s at 12). The first two passes take 103 of the 130 minutes; passes 3 to 5 took 9 minutes
together, so further passes would have cost little: T17, on the frozen RTL, went from 128
markers after its pass 4 to 25 at the end of its route, 50 after pass 38.

.. table:: T22's 127 markers at the end of its detailed route (``reports/5_route_drc.rpt``)

   ========================================== ====== ============================================
   Marker                                     Count  Where
   ========================================== ====== ============================================
   top net against a slice instance           112    35 at slice 1, 22 at slice 0, 55 at slice 2;
                                                     111 shorts and one spacing
   top net against VDD or VSS                 13     on M6 beside the same edges; 12 shorts and
                                                     one end-of-line keep-out
   short between two top nets                 2      on M6: ``slice_dq_data`` bits 710 and 754,
                                                     735 and 738
   by layer                                   127    M6 45, M5 21, M4 21, M3 21, M2 19
   ========================================== ====== ============================================

Twenty-six nets carry them, ``net22614`` 15 and ``net22650`` 13 the most. In the die's
coordinates the slices stand at x = 8.0 to 228.0 um (slices 0 and 1), 239.96 to 459.96 um
(slice 2, mirrored) and 471.94 to 691.94 um (slice 3). The markers lie at the east edge of
slices 0 and 1 (64, x = 220 to 230 um), at slice 2's west edge (51, x = 230 to 250 um) and at
slice 2's east edge (12, x = 450 to 460 um); none at slice 3. These are the places of T17's 25:
a top net's via stack from M2 to M5 that reaches a slice's M6 lane pin meets the slice
abstract's obstruction, and on M6 the top's supply stripe beside the slice.

Final stage
-----------

The finish step read the routed database, placed the fill, found every supply pin connected and
the six macros placed legally, and wrote the database, DEF, netlist and GDS in 8 minutes 23 s
(the GDS stream 413 s), at 7.2 GB.

Sign-off
--------

``signoff run signoff/mbx_top.toml -j 5 -D build=BUILD --out OUT`` (signoff 1.6d) ran from the
repository at commit 9ab3548 on T22's build, without ``--record``.

The run took 3 hours 29 minutes 47 s, with its largest process at 20.9 GB
(``/usr/bin/time``), beside the landing checks for about 20 minutes:

.. code-block:: text

   SIGNOFF FAIL mbx_top (not signed off): 22 passed; failed: drc, record; open: routing, lvs,
   slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The DRC check found no error on the 554 windows that it draws from 2,769, and failed only on
the pending row of T18's two M6 bends, which is removed. The record check failed on T18's
figures: setup -0.357 ns against the recorded -0.635 ns, outside its tolerance of 0.0189 ns, and
nine figures of a full run that ``runs/signoff.csv`` does not hold; the run had no ``--record``,
and the file keeps T18's figures. The other open checks are open on their pending rows, which
now give T22's figures. Power at TT is 209.04 mW with each slice drawn at 39.50 mW (T18:
208.36 mW), the wire length 1.448 m and the synthesis count 42,633 cells.

.. table:: T22 against T18 (sign-off's figures)

   ================================== ============================== ==============================
   Figure                             T18 (frozen RTL, S28's slice)  T22 (mended RTL, S34's slice)
   ================================== ============================== ==============================
   Routing markers / shorts           25 / 7                         131 / 14
   DRC errors (windows drawn)         2 M6 bends (554)               0 (554)
   LVS                                2 shorts (VDD, VSS)            4 shorts, one joining VDD and
                                                                     VSS through net22614 and
                                                                     net22650
   Setup at SS / TT / FF              -0.635 / -0.340 / -0.190 ns    -0.357 / -0.114 / -0.001 ns
   Setup endpoints missing at SS      487 of 26,650                  824 of 26,653
   Output setup at SS                 -0.153 ns at irq[0]            -0.182 ns at irq[0] (4)
   Hold at SS / TT / FF               -0.129 / -0.110 / -0.103 ns    -0.077 / -0.066 / -0.067 ns
   Hold endpoints missing at FF       1,524                          1,392
   Output hold at FF                  met                            -0.007 ns at cr_queue (20)
   Shift-mode hold at SS              -0.926 ns                      -0.934 ns (494 endpoints)
   Port-register skew, clk, SS        76.1 ps (319 of 4,375)         76.8 ps (196 of 4,375)
   Port-register skew, axi_clk, SS    102.3 ps                       111.3 ps (1 of 90)
   Port-register skew, scan_clk       1.136 ns                       1.143 ns (90 of 4,465)
   Clock-pin slew at TT               167.1 ps (10 pins)             234.1 ps (12 of 12,373)
   Slew pins over 320 ps at SS        893                            870
   Pins over their load               13                             11
   Static IR drop, VDD / VSS          1.28% / 1.51%                  1.28% / 1.52%
   ================================== ============================== ==============================

The worst setup path at SS is T18's, a crossbar output register into slice 1's ``in_data``
(``g_port_slice[1].g_port[1].u_crossbar.out_data[46]_reg`` to ``u_slice_1/in_data[174]``), 278
ps less short; the only miss at FF is slice 1's ``scan_out[0]`` into an ingress register's scan
input, by 1.3 ps. The worst hold misses are a read word of overflow macro 0 into its response
register at SS and the credit merger's ``lane_ready[0]`` into a lockup latch at TT and FF. The
shift-mode miss is T18's, the register bus into the AXI slave's read data behind the AXI tree's
delay line. The clock-pin slew misses are the overflow store's response registers. No ECO step
has repaired any of these on the routes.
