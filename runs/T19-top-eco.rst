T19: the top's ECO stage on its routes, with the unchanged routes kept
=====================================================================

T19 runs the top's final stage on T17's routed database (``5_route.odb``, 25 routing markers)
with the final views and layout of S29's slice. The top's
ECO steps now run (the slice's list: slew and load repair, setup and hold repair, then the
drivers of clock pins over 60 ps of slew), and the route stage routes only the nets that the
steps changed, around the routes that the others keep. The run used 8 threads.

Why the routes are kept
-----------------------

The ECO stage of S29 took every wire off and routed the whole level again, since a route of the
changed nets alone had found about 10,600 untouched nets with broken connections and crashed
(run S28). S29 then found the cause: an extraction rewrites the routed wires in memory, and a
database written after it kept 928 of 115,841 patch shapes. S28's ECO and revision B's stage had
extracted in the session that then routed the changed nets. The stage now extracts in a session
of its own (``flow/lib/extract.tcl``) and the ECO session reads that SPEF into each corner and
never extracts. At the top, where the whole detailed route takes 9,256 s at 10 threads (T17),
only this makes the ECO affordable.

A net loses its wires when its pins changed, when it has a pin on a new, resized or moved cell,
when its M1 or M2 shapes lie under such a cell or within one M2 pitch of it, or when the routed
level's marker report names it. A swap between the kit's L, R and SL flavors keeps its cell in
place and its routes, since the three flavors differ only in their implant layers. The kept
nets under new cells are taken off because the legalizer sees no wires and the detailed router
holds routed nets fixed for its first three passes: on the slice, the first version of the stage
left 15,810 markers after its first pass, 1,707 of them shorts and 2,400 end-of-line keep-outs
on M2 (run S30, in runs/S31-slice-eco-kept-routes.rst).

ECO session
-----------

The session read the routed top and its SPEF in 280 s. The parasitics check now samples the
database's escaped net names; with names from ``get_full_name`` it had stopped the first
attempt, since ``report_net`` refused the generate-block names (STA-0232), and on a sample of
object handles it failed on all 201 nets, as it must.

.. code-block:: text

   parasitics: equal wire capacitance at slow, fast on 201 nets
   report: 6_eco_extracted setup wns -632.7 ps, tns -39437.8 ps, hold wns -139.7 ps, tns -20504.4 ps
   [INFO RSZ-0034] Found 522 slew violations.
   [INFO RSZ-0038] Inserted 248 buffers in 513 nets.
   [INFO RSZ-0051] Resized 354 instances: 20 up, 0 up match, 0 down, 334 VT
   [INFO RSZ-0046] Found 2602 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2401 hold buffers.
   eco: clock-pin slew round 3, 0 drivers upsized, 10 pins over 60.0 ps left with no larger buffer
   report: 6_eco_repaired setup wns -200.7 ps, tns -737.4 ps, hold wns 2.6 ps, tns 0.0 ps
   eco: 3543 cells added, 122 resized, 325 swapped to another flavor, 0 moved, 74956 unchanged, 116 removed
   eco: 4541 kept nets on M1 or M2 under or beside 3665 new, resized or moved cells
   eco: 14 nets in the routed level's marker report, 11 more to route again, 0 not found
   eco: 11687 changed nets, wires of 8144 taken off, 56088 nets keep their routes

The worst setup path left is the enable of a copied crossbar clock gate
(``clone_1_g_port_slice[3].g_port[0].u_crossbar.u_transport.u_spare_gate``), which hangs ahead
of its registers on the tree (the weakness noted since T14). The global route of the 11,692
nets without wires took 592 s with no overflow.

Detailed route
--------------

The detailed route of the changed nets (``route_changed_nets``, 8 threads) never reached its
end. Each attempt passed its first two passes and then stopped in the third with DRT-1231, a
pin without an access point, each time at another flop pin beside the new cells; the stage took
that net's wires off and started again from the first pass, 65 minutes an attempt:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43351.
   [INFO DRT-0199]   Number of violations = 2161.
   eco: no access point at g_overflow\[0\].u_overflow.captured_data\[170\]_reg/D, wires of holdnet_5957 dropped
   eco: detailed route stopped at 1 pins, routing again (attempt 2) (4331 s)
   [INFO DRT-0199]   Number of violations = 45093.
   [INFO DRT-0199]   Number of violations = 3893.
   eco: no access point at g_port_slice\[0\].g_port\[1\].u_crossbar.u_transport.spare_data\[19\]_reg/SE, wires of net28503 dropped
   eco: no access point at g_port_slice\[2\].g_port\[1\].u_crossbar.u_transport.spare_data\[103\]_reg/D, wires of net17742 dropped
   eco: detailed route stopped at 2 pins, routing again (attempt 3) (8347 s)
   [INFO DRT-0199]   Number of violations = 46763.
   [INFO DRT-0199]   Number of violations = 5547.
   eco: no access point at g_link\[4\].u_ingress.queue_data\[98\]_reg/SE, wires of net28581 dropped
   eco: detailed route stopped at 1 pins, routing again (attempt 4) (11857 s)

The run was stopped in its fourth attempt, after 3 hours 18 minutes, with 28.3 GB at the peak.
The third pass is the first in which the router may rip up the kept nets; the pins that it then
finds without access all belong to nets that the first passes had routed or that kept their
routes. Why the pin access fails there, and whether computing access once more after the
kept nets' wires are settled would serve, has not been traced. A first version of the run,
without the kept nets under new cells taken off and with flavor swaps rerouted, was stopped in
its first hour for this version.

Revision B on T18
-----------------

Revision B's stage, which now reads revision A's parasitics from an extraction session of its
own and ends after its global route, ran on T18's routed top at 4 threads beside T19 (2 minutes
43 s for the edits and the global route):

.. code-block:: text

   eco: before, ingress inputs: setup -235.2 ps at g_link[3].u_ingress.age_01_reg/D (slow), hold -30.9 ps at g_link[5].u_ingress.entry_data[156]_reg/D (fast)
   eco: before, moved dequeue lanes: setup -7.5 ps at dq_data[626] (slow), hold 17.0 ps at dq_valid[7] (fast)
   eco: 2286 changed cells legalized, moved 0.8 um on average and 6.3 um at most
   eco: 2846 changed nets, 811 of them with wires dropped, to route again

Its detailed route did not run. On that database the sign-off tool's sdc check passed with
revision B's constraints at 500 and 470 ps, and also with a copy at 450 and 420 ps, under the
targets, so the targets file still does not bind the ports (signoff 1.6d).

Result
------

.. table:: The top before and after the ECO session (ps, extracted routes of T17 and the
   ECO's placement estimates for its new nets)

   ====================== ============ ============
   Figure                 Extracted    After steps
   ====================== ============ ============
   Setup WNS at SS        -632.7       -200.7
   Setup TNS at SS        -39,437.8    -737.4
   Hold WNS               -139.7       +2.6
   Slew violations        522          repaired
   ====================== ============ ============

No routed database came out, so T19 has no sign-off, and the top's final stage keeps no ECO
steps (``flow/mbx_top/eco.tcl``): a build from a clean checkout gives T18's top. The stage can
route the changed nets alone where a level sets ``eco_keep_routes`` to 1; both levels set 0,
which takes every wire off after the steps as S29 did. Not run: T19's finish session, sign-off,
revision B on T19.

