T20: the top of the mended RTL on S33's tree-stage views
========================================================

T20 builds the top again from synthesis on the RTL that mends the flush, credit-queue and
dequeue-data faults (commit 3d4b6c2, with a comment of the slice's register file as in S33),
on the abstract and timing views that S33's slice writes from its tree stage
(``VIEW_SOURCE=4_cts``), with the flow of commit 2f37bb3. It ran at 4 threads beside S33 and
stopped after the repairs on its global routes (``ROUTE_STOP=repaired``), since the top's
detailed route takes about 2.6 hours and 28 GB and could not follow S33's in the same session.
Placement, the tree and the global route ran stage by stage outside make, which would have
rebuilt the slice from synthesis in the top's build folder to make its views. The first start of
placement stopped because the slice's scan chain description was not in that folder
(``scan: block chain description ... is missing``), which a copy from S33 mended.

.. code-block:: text

   report: 3_place wns 0.0 ps, tns 0.0 ps
   clock: u_slice_0 clock pin at 447.1 ps, target 453.1 ps (registers 701.2 ps less 201.5 to 294.7 ps inside)
   hold: 9121 delay cells added in all
   report: 4_cts setup wns -257.8 ps, tns -3105.0 ps, hold wns 5.0 ps, tns 0.0 ps
   report: clock clk at slow: mean register arrival 733.9 ps, from -125.4 to 171.2 ps
   M6             2360863        419519           17.77%             2 /  0 / 48
   Total         15845434       2548229           16.08%             3 /  0 / 49
   [INFO GRT-0303] Global routing runtime = 00:53:28
   report: 5_global_route_repaired setup wns -313.2 ps, tns -17786.6 ps, hold wns -132.7 ps, tns -11628.6 ps
   report: clock clk at slow: mean register arrival 724.1 ps, from -140.0 to 221.1 ps

.. table:: T20 against T17 (SS)

   =============================== ==================== ====================
   Figure                          T17                  T20
   =============================== ==================== ====================
   RTL                             frozen               mended (3d4b6c2)
   Slice views                     S28 tree stage       S33 tree stage
   Placed WNS                      -9.9 ps              0.0 ps
   After the tree, WNS / TNS       -207.4 ps / -1.9 ns  -257.8 ps / -3.1 ns
   Hold cells of the tree stage    7,301                9,121
   Mean register arrival, tree     648.3 ps             733.9 ps
   Registers on the routes         -49.3 to +168.0 ps   -140.0 to +221.1 ps
   Global-route overflow           46                   49
   Global routes, setup WNS / TNS  -296.0 ps / -24.7 ns -313.2 ps / -17.8 ns
   Global routes, hold WNS         -48.1 ps             -132.7 ps
   =============================== ==================== ====================

The tree stands 86 ps later than T17's, close to T14's 732.9 ps, with the slices' clock pins at
445 to 463 ps, and the registers spread wider on the global routes, where hold misses by 132.7
ps. Neither the later tree nor the hold miss has been traced, and the two RTL changes at the
top (the credit merger's queue register and the dequeue gates' enables) are too small to
explain them by themselves. The overflow is again almost all on M6 (48 of 49). The top was not
routed in detail, so sign-off still judges T18's layout of the frozen RTL.
