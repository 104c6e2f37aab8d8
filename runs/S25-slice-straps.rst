S25: the slice with its M5 straps clear of the banks' pin edges
================================================================

S25 ran the slice's flow from the floorplan with the M5 strap offset that keeps every strap
1.556 um from the banks' pin edges, at 8 threads, on the netlist and pins of S24. Placement
and tree equal S24's (-47.4 ps placed, -117.6 ps after the tree, mean register arrival 270.3 ps
at SS), since the straps take no part in them.

.. code-block:: text

   floorplan: M5 straps at offset 3.216 um, 1.556 um from the nearest bank pin edge
   M2              315271        160991           51.06%             1 /  0 / 32
   M4              499746        218799           43.78%             2 /  0 / 67
   M6              509776        200414           39.31%             2 /  0 / 68
   Total          2457965       1059686           43.11%             6 /  5 / 194
   [INFO RSZ-0034] Found 170 slew violations.
   [INFO RSZ-0038] Inserted 281 buffers in 159 nets.
   report: 5_global_route_repaired setup wns -171.4 ps, tns -145155.2 ps, hold wns -28.4 ps, tns -603.7 ps
   report: clock clk at slow: mean register arrival 283.1 ps, from -28.9 to 57.9 ps

The global route left 194 overflows (176 in S24), most in the strip under banks 0 and 1 at x =
140 to 160 um. The slew repair, in its own session, took 103 s. On the repaired global routes
setup reads -171.4 ps and hold -28.4 ps, and the registers spread from -28.9 to +57.9 ps about
283.1 ps at SS, with 79.1 ps of slew at bank 1's clock pin.

Detailed route
--------------

.. table:: Detailed passes of S25 against S24 (8 threads)

   ====== ============== ========== ==============
   Pass   S25            Time       S24
   ====== ============== ========== ==============
   0      26,536         20:37      28,123
   1      6,988          23:51      8,264
   2      6,298          19:30      7,507
   3      847            12:58      2,345
   4      491            3:42       2,079
   5      436                       2,035
   6      413                       1,992
   7      386                       1,992
   ====== ============== ========== ==============

From pass 4 on, S24 stood near 2,000 violations, 1,860 of them at bank 1's pin edge.
With the straps clear of the pin edges, S25's passes 3 and 4 ended at 847 and 491, a quarter
of S24's, and the router went on, losing about 25 violations a pass. Its report after pass 5
(436 violations) lists 214 M4 shorts, 83 M4 spacings and 81 M4 end-of-line keep-outs, 236 of
them between x = 140 and 160 um, at bank 1's pin edge and the channel it faces, where the
global route overflowed most; the shorts there are between bank 1's word pins and the macro,
its M4 supply pins or each other. The run was still routing in pass 8, at 18.6 to 19.9 GB,
when this record was written, so no routed database exists yet, and the ECO stage, the views
and sign-off have not run on it.
