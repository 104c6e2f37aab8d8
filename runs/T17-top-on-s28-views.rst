T17: the top on the routed slice's tree-stage views
===================================================

T17 builds the top again, from synthesis, on the timing views and abstract that S28's slice
writes from its tree stage (``VIEW_SOURCE=4_cts``), with the route stage of S28: every global
route timing-driven and resistance-aware, the clock nets from M4. It ran at 3 threads to the
global routes beside S28's route stage, and its detailed route at 10 threads.

.. code-block:: text

   report: 3_place wns -9.9 ps, tns -9.9 ps
   clock: u_slice_0 clock pin at 400.6 ps, target 392.7 ps (registers 639.4 ps less 198.6 to 294.9 ps inside)
   clock: u_slice_2 clock pin at 380.9 ps, target 392.7 ps (registers 639.4 ps less 198.6 to 294.9 ps inside)
   hold: 7301 delay cells added in all
   report: 4_cts setup wns -207.4 ps, tns -1898.7 ps, hold wns 5.0 ps, tns 0.0 ps
   M6             2365883        434899           18.38%             1 /  0 / 45
   Total         15861170       2529434           15.93%             2 /  0 / 46
   [INFO GRT-0303] Global routing runtime = 00:26:28
   report: 5_global_route setup wns -296.0 ps, tns -24692.8 ps, hold wns -48.1 ps, tns -11773.3 ps
   report: clock clk at slow: mean register arrival 650.3 ps, from -49.3 to 168.0 ps

.. table:: T17 against T14 and T16 (SS)

   =============================== ==================== ==================== ====================
   Figure                          T14                  T16                  T17
   =============================== ==================== ==================== ====================
   Slice views                     S24 tree stage       S24 tree stage       S28 tree stage
   Placed WNS                      \-                   as T14               -9.9 ps
   After the tree, WNS / TNS       -242.6 ps / -3.3 ns  as T14               -207.4 ps / -1.9 ns
   Hold cells of the tree stage    8,556                as T14               7,301
   Mean register arrival, routes   811.1 ps             739.1 ps             650.3 ps
   Registers on the routes         -116.6 to +303.3 ps  -104.7 to +173.4 ps  -49.3 to +168.0 ps
   Global-route overflow           52                   43                   46
   Global routes, setup WNS / TNS  -678.4 ps / -93.4 ns -420.8 ps / -33.1 ns -296.0 ps / -24.7 ns
   Global routes, hold WNS         -213.4 ps            -54.9 ps             -48.1 ps
   =============================== ==================== ==================== ====================

The top's tree stands about 85 ps earlier than T14's (a mean of 648.3 against 732.9 ps after
the tree), and setup on the global routes is 125 ps better than T16's. What moved the tree has
not been traced. The overflow is again
on M6 at the slices' edges. The slice views come from the slice's tree stage and not from the
routed slice, whose latency differs by about 40 ps, so T17 cannot go to sign-off.

Detailed route
--------------

The detailed route ran at 10 threads from the global routes above, beside the slice's sign-off
runs. Pin access found an access point on every slice pin (``#macroNoAp = 0``). The first pass
took 26 minutes and the second 34, with 29.0 GB at the peak.

.. code-block:: text

   passes 0 to 4   28,598  4,760  3,525  246  128
   passes 5 to 14  121  121  118  114  110  110  110  108  98  76
   passes 15 to 38 76 to 50, 50 after pass 38

T16, on the same outline, ended its first pass with 27,942 violations after 79 minutes at 8
threads. T17's passes fall as the slice's did in S28 up to pass 4, and then stand between 50
and 128. In the report after pass 35 all 53 are shorts between a top net and a slice instance,
on M2 to M5 within about 1 um of a slice's edge, five or six on each of eight nets (for example
``net25504`` at x = 240.0 um on slice 2's west edge, from M2 to M5): the via stack that reaches
a slice's M6 lane pin from below meets the slice abstract's obstruction. The route ended
after 9,256 s at 10 threads with 25 markers, all shorts (``reports/5_route_drc.rpt`` of the
run):

.. code-block:: text

   route: detailed route done (9256 s)
   route: 25 routing markers left

.. table:: T17's 25 markers at the end of its detailed route

   ======================================= ====== ==========================================
   Short                                   Count  Where
   ======================================= ====== ==========================================
   top net against a slice instance        17     10 at slice 0, 5 at slice 2, 2 at slice 1
   top net against VDD or VSS              8      M6 at the same slice edges
   on M6 / on M2, M3, M4 and M5            21 / 4 one via stack from M2 to M6 (``net26103``)
   ======================================= ====== ==========================================

Thirteen top nets carry them, one to five markers each. On M6 the wire of a top net runs from
about x = 240.0 to 241.4 um into slice 2's west edge (``net25504``, ``net24859``), where it
meets both the slice's obstruction and the top's M6 supply stripe beside the slice; at slice 0
one net (``net26103``) climbs from M2 to M6 at x = 226.8 um beside its edge. The routed
database of T17 is the routed top that run T18 fills, streams and signs off.
