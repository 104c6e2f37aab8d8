Slice to GDS and its first full sign-off
========================================

Run S18f took the routed slice of S18r (8,798 routing markers, every net routed) through the
final stage, the timing views and the full sign-off run in both modes, at commit 6cc5372's
flow.

Final stage
-----------

The first attempt ran the final stage's ECO: the clock-pin drivers were upsized (22 in each of
two rounds, 83 pins left over 60 ps with no larger buffer) and the 236 nets on the changed cells
were routed again with two detailed passes. The detailed router ended in a segmentation fault
93 minutes later, at 8 threads, with about 31 GB resident; its log ends in the guide setup,
since the lines after it were still buffered. The ECO steps are now empty at both levels, and
the clock-pin slew misses stay open.

The second attempt stopped at the filler placer (DPL-0050, no filler for LVTN): the fillers were
all RVT, and the placer fills a gap between LVT cells only with LVT fillers. Both levels now list
the fillers of both placed flavors. The third placed 76,484 fillers and wrote the database, the
netlist and the GDS in 78 s.

.. code-block:: text

   final: 0 ECO steps applied (0 s)
   [INFO DPL-0001] Placed 76484 filler instances.
   final: streaming the GDS (78 s)
   final: wrote build/mbx_slice/6_final.gds

The views were written in four sessions, the LEF abstract and then one corner each (SS, TT, FF),
each with only its own corner loaded. The abstract's pins are those of the views of S16's tree
stage; only its obstruction rectangles grew, from 178.902 x 133.673 um to 179.057 x 134.387 um.

.. figure:: ../doc/images/mbx_slice_routed.png

   The routed slice of S18f with its filler and tap cells hidden: the banks along the north
   edge, and the densest logic in the southwest, under banks 0 and 1.

Sign-off
--------

``signoff run signoff/mbx_slice.toml -j 6 --record`` took 2,140 s beside the top's placement.
Its verdict:

.. code-block:: text

   SIGNOFF FAIL mbx_slice (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. table:: Failing checks of S18f

   ============ ===============================================================================
   Check        Worst items, as the tool gives them
   ============ ===============================================================================
   routing      8,798 markers in 27 failing items; the largest: 2,580 end-of-line keep-outs on
                M2, 638 on M4, 410 on M3; 506 end-of-line spacings on M2; 146 and 101 cut
                spacings on V3 and V4, many against VDD; 142 cut shorts on V4
   drc          M4 may not bend (50), M4 spacing (68 vertical, 82 horizontal), V4 and V5
                spacing (12 and 5), M5 spacing (6), one M2 corner spacing
   lvs          425 shorts, VDD to VSS among them
   slack        setup at SS -1.381 ns, bank 1's read pointer to its write data (5,477 of 15,920
                endpoints); hold -0.107 ns at SS and -0.120 ns at FF, an admission select
                flop to its neighbour's scan input; output setup -0.116 ns at scan_out[0];
                pulse width -0.177 ns at u_admission.main_row[5]_reg/CLK
   clocks       port skew 123.3 ps at SS against 47.15 ps (145 of 2,095 port registers);
                clock-pin slew at TT 605.9 ps at u_admission.main_row[5]_reg/CLK against 60 ps
                (86 of 7,685 pins)
   electrical   slew at SS: 1,186 pins over 320 ps, the worst 2.071 ns; capacitance at SS: 8
                pins over 46.08 fF, the worst 66.3 fF
   ============ ===============================================================================

Passed: lock, size, placement, structure, grid, design, crossings, equiv, parasitics, corners,
bench, macros, coverage, power, rtl, gatesim, ir, sdc, constrained, exceptions and mutants.
Static IR drop read 0.607% on VSS and 0.574% on VDD against the slice's 1.0%, and power 45.43
mW at TT on the workload run (18.05 mW in the macros, 16.97 mW in the clock). Sign-off's mean
register clock arrival is 543.7 ps at SS; the SS view's longest clock-tree path is 707.7 ps,
against 424.7 ps in the views of S16's tree stage, to which the top's tree was balanced in run
T8.

The scan shift simulation passed on the final netlist: both chains (3,681 flops each, 85
lockup latches) returned 1,024 bits each.

.. code-block:: text

   scan_shift: chain 0 ok, length 3681 parity 1, 1024 bits returned
   scan_shift: chain 1 ok, length 3681 parity 1, 1024 bits returned
   scan_shift: mbx_slice PASS (116 s)
