S24: the slice routed in detail on the new outline
===================================================

S24 took the placement of trial S23m (the 220 um slice with its lane pins on M6 alone, placed
at -47.4 ps, TNS -18.9 ns) through the landed tree, the global route, its repair and the
detailed router's own iteration count, at 8 threads. The lane pins went to M6 so that slice 1,
mirrored about the x axis at the top, has every pin on the top's tracks (run T14).

Tree and global route
---------------------

.. code-block:: text

   report: clock clk at slow: mean register arrival 270.3 ps, from -26.1 to 33.2 ps
   report: 4_cts setup path skew 133.6 ps, worst clock-pin slew 54.9 ps at u_banks.g_bank[1].u_sram.u_macro/clk
   report: 4_cts setup wns -117.6 ps, tns -87652.4 ps, hold wns 5.0 ps, tns 0.0 ps
   route: global route done (1496 s)
   M4              499901        218173           43.64%             4 /  0 / 90
   M6              509776        200426           39.32%             2 /  0 / 56
   Total          2459716       1057958           43.01%            10 /  4 / 176
   report: 5_global_route setup wns -394.3 ps, tns -170013.1 ps, hold wns -92.4 ps, tns -1579.1 ps

The tree came out as in S23v (mean 270.3 ps, registers -26.1 to +33.2 ps about it, no clock
pin over 54.9 ps of slew at SS) and lost 70 ps from placement. The global route left 176
overflows, most of one track each, along the row under the banks and the strip under bank 1.

The slew repair on the global routes, in the session that had routed, listed 53,728 nets and
printed no further line in 34 minutes, and was stopped. Started again in a new session from the
routed database, it found 155 slew misses, resized 50 cells and added 267 buffers in 85 s.
Setup on the global routes went from -394.3 to -117.2 ps (TNS -170.0 to -119.3 ns), and hold
stayed at -92.4 ps, since the bulk hold repair inside the incremental route reads placement
parasitics. The route stage now ends its session after the global route and repairs in a new
one. The worst path starts at a register on the register tree (clock at 310.1 ps) and ends at
a register behind a split clock gate (246.1 ps), so 64 ps of the tree's skew falls against it.

Detailed route
--------------

The first detailed route stopped at once with DRT-0509 (the router's layer flags are
deprecated), which the route stage no longer passes.

.. table:: Detailed passes of S24 (8 threads, peak 22.8 GB)

   ====== ========== =========
   Pass   Violations Time
   ====== ========== =========
   0      28,123     20:19
   1      8,264      23:44
   2      7,507      19:24
   3      2,345      10:55
   4      2,079      3:45
   5      2,035      3:03
   6      1,992      2:33
   7      1,992      2:04
   8      1,985      4:14
   ====== ========== =========

From pass 4 on the count stood near 2,000. The router's report after pass 5
put 1,860 of its 2,035 violations at x = 152.58 um, the pin edge of bank 1:

.. code-block:: text

   872 Rect Only M4     227 Short M4 (net to the macro)     267 Short M5 (net to VSS)
   233 Metal Spacing M4 218 Cut Short V4                     31 EOL keep-out M4

   Short  bbox = (152.5920, 28.5590) - (152.6160, 28.6430) on Layer M5
          srcs: net:u_banks.g_bank\[1\].sram_word\[11\] net:VSS

The banks' pins face east and are reached by via from M5. The slice's M5 straps repeat every
5.4 um and the banks every 27.648 um, so each bank's pin edge stands 0.648 um further along
the strap pattern than the one before, and bank 1's fell under a VSS strap (152.52 to
152.64 um). The other three banks had 0.4 um or more. The run was stopped in pass 9.
The floorplan now chooses the M5 strap offset that keeps the straps furthest from every bank's
pin edge (3.216 um, 1.556 um of clearance, run S25) and stops if none keeps 0.5 um; the old
offset of 0.3 um gives bank 1 no clearance and would stop it.

Not measured
------------

No routed database was written, so there is no timing, electrical or clock figure on detailed
routes, and the ECO stage was not run.
