S31: the slice's ECO stage with the unchanged routes kept (and trial S30)
========================================================================

S31 runs the slice's final stage of this flow on S28's routed slice (``5_route.odb``, no
routing marker), the database that a build from a clean checkout reaches, as S29 did with the
stage that took every wire off. The ECO steps are the same; the route stage now routes only the
nets that the steps changed, around the routes that the others keep (runs/T19-top-eco.rst gives
the reasons). The run used 4 threads.

Trial S30
---------

S30 tried the first version of the stage on S29's final routes, a second ECO round. Its ECO
session took setup from -135.0 to -83.4 ps and hold from -36.9 to +5.0 ps with 736 cells added
and 431 resized (338 of them flavor swaps), and took the wires off 2,237 of 55,515 routed nets.
The global router routed only those 2,973 changed nets. The detailed router stopped once after
10 minutes with DRT-1231 at a scan-enable pin of an untouched net (``net455``), whose wires the
stage then took off, and its first pass on the second attempt took 14 minutes at 4 threads and
left 15,810 markers, 1,707 of them shorts and 2,400 end-of-line keep-outs on M2, where new cells
stood under kept M2 wires. The router holds routed nets fixed for its first three passes, so
those stand until the fourth. The run was stopped in its second pass to free memory for T19
(20.7 GB at 4 threads). The stage now also takes the wires off kept nets under or beside new
cells and keeps flavor swaps in place with their routes.

ECO session and global route
----------------------------

.. code-block:: text

   parasitics: equal wire capacitance at slow, fast on 201 nets
   report: 6_eco_extracted setup wns -214.8 ps, tns -190411.0 ps, hold wns -61.6 ps, tns -4526.3 ps
   report: 6_eco_repaired setup wns -115.8 ps, tns -103458.3 ps, hold wns 5.0 ps, tns 0.0 ps
   eco: 1292 cells added, 366 resized, 619 swapped to another flavor, 0 moved, 55903 unchanged, 32 removed
   eco: 2641 kept nets on M1 or M2 under or beside 1658 new, resized or moved cells
   eco: 0 nets in the routed level's marker report, 0 more to route again, 0 not found
   eco: 5923 changed nets, wires of 4631 taken off, 49489 nets keep their routes
   Total          1562970        211317           13.52%             5 /  2 / 56
   [INFO GRT-0014] Routed nets: 5923

The repairs equal S29's to the cell, since the session reads the same routes and the same
SPEF. The session took 393 s and the global route 547 s, against 976 s for S29's global route of
every net; it leaves 56 overflows, against 105.

Not run: S31's detailed route, finish session and sign-off. Its detailed route needs about 20 GB
and T19's 28 GB, so the two could not run side by side, and T19 held the machine to the end of
the session. The slice's figures therefore stay those of S29, and the slice's flow keeps the
whole reroute after its ECO steps (``eco_keep_routes 0``).

The ECO session of the flow as it now stands (``eco_keep_routes 0``) ran once more on the same
input (S32, 320 s): the same repairs, and every one of the 54,120 routed nets lost its wires,
as in S29. Its global and detailed routes did not run.
