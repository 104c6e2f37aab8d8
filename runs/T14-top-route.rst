T14: the top on M6 lane pins and the strengthened grid
=======================================================

T14 built the top from synthesis on the tree-stage views of S24's slice, whose lane pins lie on
M6 alone and whose abstract covers the whole outline on every obstruction layer, with the grid
of study G1, at 4 threads to the global route and 6 in the route stage. The top's synthesis,
floorplan and outline are those of T12 and T13.

Floorplan and placement
-----------------------

.. code-block:: text

   [INFO MPL-0035] Macro u_slice_1 placed. Bounding box (8.016um, 172.660um), (228.016um, 283.360um). Orientation MX
   floorplan: 77 VDD bumps
   floorplan: 63 VSS bumps
   report: 3_place wns 0.0 ps, tns 0.0 ps

place_macro put slice 1, mirrored about the x axis, on the top's tracks by itself, since its
lane pins now lie on one layer; T13's slice 1 had to be placed by hand with its M4 pins 8 nm off
the tracks. The first placement attempt stopped at scan stitching, because the slice's chain
description had not been copied into the trial's build folder.

Tree
----

.. code-block:: text

   report: clock clk at slow: u_slice_0/clk arrives at 473.4 ps ... u_slice_1/clk arrives at 492.8 ps
   report: clock clk at slow: mean register arrival 732.9 ps, from -107.9 to 182.2 ps
   report: clock axi_clk at slow: mean register arrival 775.3 ps, from -11.3 to 138.8 ps
   hold: 8548 delay cells added in all
   report: 4_cts setup wns -242.6 ps, tns -3340.9 ps, hold wns 5.0 ps, tns 0.0 ps

The tree took 8,556 hold cells (8,548 in bulk and 8 by the repair), against 12,042 in T13d.
The worst path runs from slice 3's ``in_ready`` (434 ps from the slice's clock pin in its
tree-stage view) over three wire buffers to the enable of a clock gate in a crossbar port's
transport stage, whose clock arrives 493.8 ps after the source, 239 ps ahead of the registers'
mean, because the gate hangs high on the tree behind a line of delay buffers.

Global route
------------

.. code-block:: text

   M4             2736285        666229           24.35%             1 /  0 / 19
   M6             2365883        382283           16.16%             2 /  0 / 31
   Total         15861135       2527228           15.93%             3 /  2 / 52
   route: global route done (3323 s)
   report: 5_global_route setup wns -678.4 ps, tns -93356.9 ps, hold wns -213.4 ps, tns -30879.7 ps
   report: clock clk at slow: mean register arrival 811.1 ps, from -116.6 to 303.3 ps

The global route left 52 overflows, in the channel between slices 0 and 2 at x = 220 to 240 um,
against none in T13j, and took 55 minutes with its 30 rounds. G1's denser M5 straps in the
top's rows are the first suspect, since the channel's rows are the top's own. On the global
routes the registers spread from -116.6 to +303.3 ps about their mean: the top's clock nets
route from M2, where the slice's moved to M4 and above after its own spread on M2 (S23c).

The slew repair on the global routes, run in a session of its own, listed 67,184 nets and
printed nothing further in 20 minutes and was stopped; it stays out at the top. With it out,
the hold repair after 466 bulk cells stopped with EST-0104 (inconsistent parasitics state), so
the top leaves hold on the routes to the ECO stage as well.

Detailed route
--------------

Pin access completed on every slice pin, slice 1's included, with no DRT-0073.

.. code-block:: text

   Completing 10% with 1185 violations.   elapsed time = 00:12:12, memory = 18689.18 (MB).
   Completing 20% with 5133 violations.   elapsed time = 00:20:27, memory = 24678.25 (MB).
   Completing 30% with 5793 violations.   elapsed time = 00:27:03, memory = 24585.34 (MB).

The first pass, at 6 threads, had reached 30% with 5,793 violations after 27 minutes and held
24.6 GB, beside the slice's detailed route of S25 (17.4 GB) and the landing checks, when the
machine's free memory fell to nothing. It was stopped there, so no routed top exists, and at
that pace the first pass would take about 90 minutes.

Next steps that follow from this run: route the top's clock nets from M4, as the slice's, to
narrow the registers' spread on the routes; hang the crossbar's clock gates lower on the tree;
find why the channel between slices 0 and 2 overflows with the new grid; and give the top's
detailed route the machine alone, at 8 threads or more.
