T24: the top with the FLUSH hold routed in detail, finished and signed off
=========================================================================

T24 goes on from where T23 stopped: the top of commit a160214, whose RTL holds a FLUSH write at
the top until the lane's pop stage has passed the pops of its queue on to the slice, on the
slice of S34's RTL and flow. The build folder did not carry over, so the slice and the top were
built again by ``make`` from a copy of commit 5809c1f outside the repository, whose slice and
top inputs equal a160214's: the slice to its tree stage at 8 threads (S33's count), its route
stage, final stage and views at 14 (``make route-mbx_slice``, ``make final-mbx_slice``, ``make
-j4 views-mbx_slice``), the top to its tree stage at 12 threads (T23's count), and its route
stage and final stage at 14. Nothing was run outside the committed flow; the detailed router's
end iteration is its own.

The slice at 14 threads
-----------------------

Every stage report of the slice equals S33's, S34's and S34r's to the tenth of a picosecond at
the higher thread count too: the detailed router's result does not depend on its thread count
here, as T22's first pass at 14 threads had equalled T21b's at 12.

.. code-block:: text

   report: 3_place wns -24.0 ps, tns -219.7 ps
   report: 4_cts setup wns -66.8 ps, tns -24830.4 ps, hold wns 5.0 ps, tns 0.0 ps
   report: 5_global_route_repaired setup wns -185.8 ps, tns -143556.8 ps, hold wns -76.7 ps, tns -2504.1 ps
   route: 0 routing markers left
   report: 6_eco_repaired setup wns -141.6 ps, tns -113245.3 ps, hold wns -28.4 ps, tns -35.1 ps
   report: 6_eco_global_route_repaired setup wns -169.5 ps, tns -108528.3 ps, hold wns -13.4 ps, tns -245.2 ps
   final: metal fix: wires of 2 nets taken off (_05698_, net453) (0 s)
   final: metal fix: nets routed again, 0 routing markers left (519 s)
   report: 6_eco_routed setup wns -175.6 ps, tns -95815.9 ps, hold wns -3.1 ps, tns -14.6 ps

The ECO stage's first detailed pass left 25,026 violations, as in S33. The slice took 1 hour 34
minutes from synthesis to its views (12 minutes to the tree, the route stage 32 minutes with the
first detailed route in 21.0 minutes, the final stage 49 minutes with the ECO's detailed route
in 22.0 minutes and the metal fix in 8.7, the views 1 minute), at 24.7 GB at the peak, against
3 hours 46 minutes and 4 hours 44 minutes at 8 and 10 threads in T23's sessions.

The top to its global route
---------------------------

The top gave T23's figures at every stage read: 42,877 cells, 3_global_place -133.0 ps,
3_place 0.0 ps, slice 1's clock pin at 398.1 ps against its 386.9 ps target, 4_cts_built
-555.2 ps, 9,406 hold cells, 4_cts -186.0 ps (TNS -1.7 ns) and hold +5.0 ps, and the global
route's layer table 66 overflows (65 on M6, one on M4), in 24 minutes 33 s of routing. The
floorplan took 5 minutes, placement 12, the tree stage 15 and the global route 27.

.. code-block:: text

   report: 5_global_route setup wns -313.0 ps, tns -43938.5 ps, hold wns -58.5 ps, tns -8883.0 ps
   route: design repair on the global routes left out (22 s)
   route: timing repaired (39 s)
   report: 5_global_route_repaired setup wns -313.0 ps, tns -43938.5 ps, hold wns -58.5 ps, tns -8883.0 ps

The repaired global routes' worst setup path (``reports/5_global_route_repaired.rpt``) is the
reset of slice 1, from ``slice_rst_n[0]_reg`` to ``u_slice_1/rst_n`` (-313.0 ps), 432.6 ps of it
in one wire to a repeater on the way; then an ingress link's ``queue_valid`` into slice 1's
crossbar port (-274.8 and -208.6 ps), overflow macro 0's response into slice 0 (-240.2 ps) and
the crossbar port's ``out_valid`` into slice 1 (-219.8 ps). The worst hold paths are at SS, an
ingress link's queue data into the same crossbar port's transport stage (-58.5 to -48.6 ps).

Detailed route
--------------

The route stage's second session repaired nothing on the global routes and routed in detail at
14 threads with the router's own end: 63 passes, 0 to 62, in 8,628 s (2 hours 24 minutes, pin
access included), 33.4 GB at the peak (``/usr/bin/time``), and 30 markers left.

.. code-block:: text

   pass         0        1        2        3       4      5      12     30    43    55    62
   violations   28,600   4,981    4,058    307     151    150    127    84    33    30    30
   minutes      18.5     19.7     6.7      3.7     1.0    0.3

   route: detailed route done (8628 s)
   route: 30 routing markers left

The first two passes took 38 of the 144 minutes; passes 6 to 62 each took 8 s to 5.6 minutes,
mostly under 3. Every marker is on M6, at a slice's edge beside the channels:

.. table:: T24's 30 markers at the end of its detailed route (``reports/5_route_drc.rpt``)

   ========================================== ====== ============================================
   Marker                                     Count  Where
   ========================================== ====== ============================================
   top net against a slice instance           20     13 at slice 2, 4 at slice 1, 3 at slice 0;
                                                     18 shorts, one spacing, one end-of-line
                                                     spacing
   top net against VDD or VSS                 10     shorts on the top's M6 supply stripes
                                                     beside the same edges, 5 to each
   ========================================== ====== ============================================

Eighteen top nets carry them, ``net19322`` four. The markers lie at the east edge of slices 0 and 1
(9, x = 226.2 to 228.0 um), at slice 2's west edge (19, x = 239.96 to 241.3 um) and at slice 2's
east edge (2, x = 459.96 um); none at slice 3 or at the overflow macros. These are T17's and
T22's places: a top net's wire on M6 that reaches a slice's lane pin meets the slice abstract's
obstruction and the top's supply stripe beside the slice. T22's six passes left 127 markers on
the mended RTL; its router was stopped at pass 5, where this route stood at 150.

Final stage
-----------

The final stage ran no ECO steps (``flow/mbx_top/eco.tcl``), placed the fill and wrote the
database, DEF, netlist and GDS with S34r's slice layout merged in 8 minutes 40 s (the GDS stream
415 s), at 7.1 GB. The picture in the README is drawn from its database by
``flow/lib/image.tcl`` with ``IMAGE_STAGE=6_final``, as ``make image-mbx_top`` runs it.

Sign-off
--------

``signoff run signoff/mbx_top.toml -j 10 -D build=BUILD --out OUT --record`` (signoff 1.6d) ran
on T24's build from the copy of commit 5809c1f, where no lock folder lies beside it, so its lock
check had nothing to compare (the landing checks compare the lock). It took 49 minutes, with its
largest process at 21.6 GB (``/usr/bin/time``):

.. code-block:: text

   SIGNOFF FAIL mbx_top (not signed off): 21 passed; failed: drc; open: routing, lvs, slack,
   clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Equivalence proves 1,313 outputs, 12,252 registers' next states and 2,094 macro inputs of the
final netlist equal to the synthesized one. The bench passes its twelve tests on the RTL, and
gate-level simulation passes them on the synthesized and the final netlists from seeds 1 to 3
and all ones, ``+test=credit`` with the held trials of the FLUSH hold among them. Placement, the grid, IR drop (1.28% on VDD,
1.53% on VSS, each slice drawn at 39.50 mW), power (209.67 mW at TT), crossings, the rtl check,
coverage and mutants pass. The DRC check fails on two markers of rule M6.AUX.3 (M6 may not
bend), at (241.84, 57.28) and (241.04, 57.31) um, where ``net25171``'s M6 wire meets VDD and
slice 2's obstruction, one of the routing's shorts; it found no other error on the 554 windows
that it draws from 2,769. The routing check reads the router's 30 markers as 32 (30 shorts, a
spacing and an end-of-line keep-out on M6) and 9 shorts between nets, and LVS two shorts, VDD
to ``net19562``, ``net20814`` and ``net25171`` and VSS to ``_29821_``, ``net19322`` and
``net23945``, with no path between the two supplies. The run wrote its 18 figures to
``runs/signoff.csv`` in place of T18's.

.. table:: T24 against T22 (sign-off's figures)

   ================================== ============================== ==============================
   Figure                             T22 (before the FLUSH hold)    T24 (with the FLUSH hold)
   ================================== ============================== ==============================
   Detailed passes / router markers   6 (end at 5) / 127             63 (router's own) / 30
   Routing markers / shorts           131 / 14                       32 / 9
   DRC errors (windows drawn)         0 (554)                        2 M6 bends (554)
   LVS                                4 shorts, VDD joined to VSS    2 shorts, supplies apart
   Setup at SS / TT / FF              -0.357 / -0.114 / -0.001 ns    -0.383 / -0.135 ns / met
   Setup endpoints missing at SS      824 of 26,653                  791 of 26,683
   Output setup at SS                 -0.182 ns at irq[0]            -0.186 ns at irq[5] (3)
   Hold at SS / TT / FF               -0.077 / -0.066 / -0.067 ns    -0.082 / -0.053 / -0.069 ns
   Hold endpoints missing at FF       1,392                          1,149
   Output hold at FF                  -0.007 ns at cr_queue (20)     -0.011 ns at dq_data (127)
   Shift-mode hold at SS              -0.934 ns                      -0.915 ns (535 endpoints)
   Port-register skew, clk, SS        76.8 ps (196 of 4,375)         108.7 ps (1,056 of 4,375)
   Port-register skew, axi_clk, SS    111.3 ps                       125.2 ps (1 of 91)
   Port-register skew, scan_clk       1.143 ns                       1.133 ns (91 of 4,466)
   Clock-pin slew at TT               234.1 ps (12 of 12,373)        231.5 ps (31 of 12,384)
   Slew pins over 320 ps at SS        870                            824
   Pins over their load               11                             10
   Static IR drop, VDD / VSS          1.28% / 1.52%                  1.28% / 1.53%
   Power at TT                        209.04 mW                      209.67 mW
   ================================== ============================== ==============================

The worst setup path at SS is T22's kind, a crossbar output register into slice 1's ``in_data``
(``g_port_slice[1].g_port[1].u_crossbar.out_data[75]_reg`` to ``u_slice_1/in_data[203]``). The
worst hold path at SS and TT is the one of the global routes, an ingress link's queue data into
slice 1's crossbar transport stage (``g_link[5].u_ingress.queue_data[132]_reg`` to
``...u_transport.spare_data[9]_reg``), and at FF a lane's pop-stage register into a lockup latch.
Port-register skew of clk is 32 ps worse than T22's at SS, with 1,056 port registers over the
limit against 196, the earliest a lockup latch; why the tree of the same settings spreads the
port registers further here has not been traced. No ECO step has repaired any of these on the
routes.

Not run
-------

The slice built again has no sign-off run of its own (S34's stands for its RTL and flow).
Revision B's ECO stage, which starts from the routed top, was not run on T24. The paths of the
routed top were read only as sign-off's check lines give them.
