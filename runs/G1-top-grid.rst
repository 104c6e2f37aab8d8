G1: the top's power grid on the new outline
============================================

The top's static drop was 2.773% on VDD and 2.783% on VSS at sign-off on T9 (old outline),
against its share of 2.2%, at slices 2 and 3. G1 is a study with OpenROAD's own drop analysis
(``analyze_power_grid``, one thread, about 3.7 GB and 5 minutes a run), set up as sign-off's IR
check is: the same sheet and cut resistances (M7 to M9 at 0.401 ohm a square, V6 and V7 at 8.2
ohm a cut, V8 and V9 at 6.3), sign-off's power of each instance from T9 (223.5 mW: four slices
at 45.43 mW, two SRAMs at 4.48 mW and 32.8 mW of top cells) and the bump feed points that the
floorplan writes. Sign-off itself was not run in G1.

Calibration
-----------

On T9's routed top the analysis read 2.77% on VDD, 19.41 mV at u_slice_2 (292.017, 116.793),
the node voltage that sign-off's voltage file gives to six digits. The grid rebuilt by script
on the same database gave the same figure. VSS was not calibrated.

With layers set ideal in turn, the 19.4 mV at u_slice_2 splits as follows:

.. table:: T9's drop at u_slice_2 (VDD)

   ============================================================== ===============
   Path                                                           Drop
   ============================================================== ===============
   Bumps, M9 and M8                                               8.8 mV (1.25%)
   M7 and its vias                                                1.7 mV (0.25%)
   The slice's M6 pins, from the M7 straps at x = 285.6 and
   296.4 um to the pin middle at 292.0 um                         8.9 mV (1.28%)
   ============================================================== ===============

The analysis ties every pin shape of a block to one node at the shape's centre and draws the
block's whole current there, so a slice's current enters along its vertical centre line. The
M6 segments beside that node carry 1.2 and 1.3 mA, a 25th of the slice's 65 mA each, and the
M7 to M6 vias away from the middle carry almost nothing. The top's worst cell (13.9 mV) is a
clock buffer in the channel between slices 2 and 3, about 7 um from the channel's only M5 pair.

Variants on the new outline
---------------------------

The variants were built on the placed top of T12 (706.32 x 382.32 um), whose netlist has no
power of its own: slices and SRAMs take T9's figures, the 43,077 cells named as in T9 take
theirs, and the other 18.6 mW of top cells is spread by area, 223.5 mW in all. Each row adds
to the one above it.

.. table:: Worst node of each rail

   ================================================ ====================== ======================
   Grid                                             VDD                    VSS
   ================================================ ====================== ======================
   Floorplan as it was                              147%, row y = 285.39   45.32%, row y = 48.06
   Slice grid halo 1 um instead of 2 um             2.99%, u_slice_0       3.40%, u_slice_0
   Strap pair on each slice's centre line           2.43%, u_slice_2       2.66%, u_slice_1
   M8 and M9 straps 2.0 um wide                     2.15%, a top buffer    2.27%, u_slice_1
   M8 1.5 um at 5 um instead                        2.11%, a top buffer    2.01%, a top buffer
   Top M5 straps at 5.4 um                          1.41%, u_slice_2       1.66%, u_slice_1
   Slice M7 pitch 11.6 um, M9 back at 1.6 um        1.47%, u_slice_2       1.74%, u_slice_1
   ================================================ ====================== ======================

The first row is a fault of the floorplan, not of the mesh. The slices stand 2 um from the row
next to them, and with the slice grid's halo at 2 um the top's M5 straps stopped short of that
row's rail, which then had no via across the slice's width. The halo is now 1 um, inside the
2 um that the rows keep from a slice.

The last row is the grid of the floorplan script: each slice has M7 straps of its own, one
pair astride its centre line and the others 11.6 um apart, M8 straps are 1.5 um wide at 5 um,
M9 stays at 1.6 um at 10 um, and the top's M5 straps are at 5.4 um. Over a slice it takes 19
M7 strap pairs instead of 20, that is 20 to 29 more of the 3,437 M7 tracks for signals. The
finer M5 takes about 3.6% more M5 tracks in the top's own rows and none over a slice. M9 at
2.0 um instead of 1.6 um bought 0.07% on VSS and was left out. The worst top cell then reads
9.45 mV on VDD and 9.12 mV on VSS.

Not checked
-----------

- Sign-off's IR check was not run on the new grid; a routed top of the new outline will give
  its figure.
- The kit's rules were not run on the new straps. M8 at 1.5 um with 1.0 um spacing sits exactly
  at the wide-metal spacing of the technology LEF.
- The power of the new outline's top cells is borrowed from T9, with no clock tree or hold
  cells, so the top's own hot spots can move. The slice terms follow the slices' 45.43 mW and
  grow in proportion: at 1.74% the top has room for about 26% more.
- Most splits on the new outline were run on VSS, the worse rail.
