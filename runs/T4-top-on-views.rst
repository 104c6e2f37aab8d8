Top on the slice's own views
============================

Run T4 was the first top placement through the flow library from committed files: synthesis
with the slice as a black box, then the slice's abstract LEF and one timing model a corner,
each written in its own session from the placed slice of run S9, then the top's floorplan and
placement with setup repair. The die, recomputed from that slice (180 x 132.03 um), is
590.22 x 394.20 um.

.. table:: Top placement, before and after the registered slice boundary

   ===== ============================================ ========= ========= =========
   Run   RTL                                          WNS (ps)  TNS (ns)  Instances
   ===== ============================================ ========= ========= =========
   T3    first top RTL, estimated slice view           -250.4    -38.9     39,772
   T4    registered slice boundary, views of S9        -584.5    -41.2     39,810
   ===== ============================================ ========= ========= =========

The six paths of T3 are gone. The worst paths of T4 are wires, not logic:

.. code-block:: text

   u_credit_merger.g_lane[6].u_stage.in_ready_reg -> u_slice_3/cr_ready[0]       -585 ps
   g_overflow[0].u_overflow.read_target_reg        -> u_slice_0                    -358 ps
   g_overflow[0].u_overflow.read_target_reg        -> its SRAM                     -165 ps
   core_rst_n_reg                                  -> pop_ready[1], pop_ready[0]   -275, -255 ps

The first is one BUFx24 driving a 121 fF wire from the hub to slice 3 with no repeater
(3,026 ps of slew, 1,125 ps of wire): design repair placed no buffer along a route that runs
over the slices. Repeaters in the channels, or the credit stage moved next to slice 3, are the
next fix. Before repair the worst slack was -2,584 ps, on the unbuffered fan-out of the core
reset register.

Slice 1, mirrored about the x axis, does not land on the top's M6 tracks at any height that
place_macro accepts (MPL-0005), so the floorplan places it by location; its height must be
chosen to land on track before routing. The timing models carry no clock latency of a built
tree yet, so the top's figures are estimates.
