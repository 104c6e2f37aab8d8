T23: the top with the FLUSH hold, on the slice built again
==========================================================

T23 lays out the top of commit a160214, whose RTL holds a FLUSH write at the top until the
lane's pop stage has passed the pops of its queue on to the slice (17 flops more than T22's
RTL), on a slice built again from synthesis. The slice's RTL and flow are those of S34 (commit
1a4f68f for the flow; no slice input has changed since), so the slice was built with S33's
thread counts to reproduce S34: 8 threads to the routed level, 10 through the final stage,
the metal fix and the views (``make route-mbx_slice``, then ``make final-mbx_slice
views-mbx_slice``). The top ran stage by stage from the floorplan, at 12 threads, from a copy
of commit a160214 outside the repository.

The slice built again
---------------------

Every stage report of the slice equals S33's and S34's to the tenth of a picosecond, and the
metal fix found S33's two nets by name and routed them again to no marker:

.. code-block:: text

   report: 3_place wns -24.0 ps, tns -219.7 ps
   report: 4_cts setup wns -66.8 ps, tns -24830.4 ps, hold wns 5.0 ps, tns 0.0 ps
   report: 5_global_route_repaired setup wns -185.8 ps, tns -143556.8 ps, hold wns -76.7 ps, tns -2504.1 ps
   route: 0 routing markers left
   report: 6_eco_repaired setup wns -141.6 ps, tns -113245.3 ps, hold wns -28.4 ps, tns -35.1 ps
   report: 6_eco_global_route_repaired setup wns -169.5 ps, tns -108528.3 ps, hold wns -13.4 ps, tns -245.2 ps
   final: metal fix: wires of 2 nets taken off (_05698_, net453) (0 s)
   final: metal fix: nets routed again, 0 routing markers left (1395 s)
   report: 6_eco_routed setup wns -175.6 ps, tns -95815.9 ps, hold wns -3.1 ps, tns -14.6 ps

The build took 3 hours 46 minutes (1 hour 53 minutes to the routed level, 22.6 GB at the peak;
1 hour 54 minutes through the views, 23.6 GB), beside the top's synthesis and the landing
checks. The first detailed route took 64.7 minutes at 8 threads (S33: 70.6 minutes beside T20)
and the ECO stage's 54.1 minutes at 10 threads (S33: 54.9). The slice was not signed off again.

Placement
---------

Synthesis gives 42,877 cells with 12,130 flops (T20: 42,639 and 12,113). The floorplan is
T22's, and its supply sources equal ``signoff/mbx_top.power.toml``.

.. code-block:: text

   report: 3_global_place wns -133.0 ps, tns -886.2 ps
   report: 3_place wns 0.0 ps, tns 0.0 ps

Placement took 18 minutes 27 s and met timing at SS with ideal clocks (T21: -0.2 ps). The
paths of the new logic, read from the placed database at SS with placement parasitics, all have
slack: 19.0 ps into the hold counters' ``owed`` registers (from the lane stages through the
queue compare), 25.0 ps into the register bus's state, 53.8 ps into its ``cfg_valid``
registers, and 64.7 to 219.9 ps from those registers into the slices' ``cfg_valid`` inputs.

Clock tree
----------

.. code-block:: text

   clock: clk round 6, mean 659.4 ps, flops from -25.9 to 53.6 ps about it, target -15.5 ps
   clock: u_slice_1 clock pin at 398.1 ps, target 386.9 ps (registers 643.9 ps less 194.8 to 319.1 ps inside), LATE from the root
   clock: 20 delay buffers on the AXI root, crossing registers at 674.0 ps on clk, 669.6 ps on axi_clk
   report: 4_cts_built setup wns -555.2 ps, tns -9056.0 ps, hold wns -107.9 ps, tns -153040.4 ps
   hold: 9406 delay cells added in all
   report: 4_cts setup wns -186.0 ps, tns -1704.9 ps, hold wns 5.0 ps, tns 0.0 ps

The tree stage took 23 minutes 57 s at 12 threads. The slices' clock pins stand at 376.2 to
398.1 ps at SS (T21b: 368 to 380 ps), slice 1's 11.2 ps behind the target, which the builder
could not reach from the root.

.. table:: T23 against T21b (SS; the stage's own reports, both corners in one session)

   =============================== ==================== ====================
   Figure                          T21b                 T23
   =============================== ==================== ====================
   RTL                             3d4b6c2              a160214 (FLUSH hold)
   Synthesis cells / flops         42,639 / 12,113      42,877 / 12,130
   Placed WNS                      -0.2 ps              0.0 ps
   Mean register arrival, tree     658.8 ps             672.5 ps
   Slices' clock pins, tree        368 to 380 ps        376 to 398 ps
   Delay buffers on the AXI root   19                   20
   Hold cells of the tree stage    9,524                9,406
   After the tree, WNS / TNS       -263.5 ps / -3.6 ns  -186.0 ps / -1.7 ns
   =============================== ==================== ====================

Read from the tree stage's database at SS with propagated clocks and placement parasitics, the
new logic has slack on every path: 26.9 ps into the hold counters, 6.1 ps into the register
bus's state, 36.7 ps into its ``cfg_valid`` registers and 16.3 to 71.8 ps into the slices'
``cfg_valid`` inputs. The worst paths are T21b's: slice 1's ``in_ready[1]`` into a crossbar
transport stage's clock gate (-186.0 ps), a dequeue gate, ``u_slice_1/in_valid[1]``, and the
AXI crossing into the register bus's ``cfg_addr`` registers (-51.6 ps, T21b's worst path on its
global routes).

Built again
-----------

The build folder did not carry over to the next session, so the slice and the top were built
again there from a copy of commit 15c65db, whose slice and top inputs equal those above: the
slice at the same thread counts (``make route-mbx_slice THREADS=8``, then ``make final-mbx_slice
views-mbx_slice THREADS=10``), beside the top's synthesis, and the top by ``make`` at 12 threads
from its floorplan. Every stage report of the slice again equals those above, from 3_place
(-24.0 ps) to 6_eco_routed (-175.6 ps, hold -3.1 ps), the routes left 0 routing markers twice,
and the metal fix found the same two nets and left 0 markers. That build took 4 hours 44
minutes (2 hours 18 minutes to the routed level, the first detailed route 77.0 minutes at 8
threads; the ECO stage's detailed route 69.0 minutes at 10 threads and the metal fix 25.8
minutes), against 3 hours 46 minutes the first time.

The top, on those views, again gave T23's figures at every stage read: 3_global_place -133.0
ps, 3_place 0.0 ps, slice 1's clock pin at 398.1 ps against its 386.9 ps target, 4_cts_built
-555.2 ps, 9,406 hold cells and 4_cts -186.0 ps (TNS -1.7 ns), hold +5.0 ps. The floorplan
took 6 minutes, placement 16 and the tree stage 25 at 12 threads. The global route (the route
stage's first session, 12 threads) again left 66 overflows in the layer table, in 47 minutes
(the router 40 minutes 51 s), and the route stage's second session read its timing:

.. code-block:: text

   report: 5_global_route setup wns -313.0 ps, tns -43938.5 ps, hold wns -58.5 ps, tns -8883.0 ps
   route: design repair on the global routes left out (61 s)
   route: timing repaired (93 s)
   report: 5_global_route_repaired setup wns -313.0 ps, tns -43938.5 ps, hold wns -58.5 ps, tns -8883.0 ps

The repair on the global routes changed no figure (T21b: -335.0 ps, hold -46.4 ps after it).
Its detailed route was stopped a minute after it started, since it could not end within the
time left to the build; the paths of the global routes were not read.

Not run
-------

The first build's global route ended in 41 minutes (the router 37 minutes 34 s) with the same
66 overflows (T21b: 49); its timing was not read. No detailed route,
final stage or sign-off ran in T23's two builds, nor a sign-off of the slice built again. Run
T24 (``runs/T24-top-flush-hold-routed.rst``) built both a third time by ``make``, with the same
figures, and carried the top on to its detailed route, final stage and sign-off.
