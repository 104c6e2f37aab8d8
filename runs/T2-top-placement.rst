First top placement
===================

Runs T2 and T3 placed the top on an estimated slice abstract (written from the placed slice
that was newest at the time, 180 x 137.43 um) on the L-shaped die recomputed from it (590.22 x 405 um, notch above
y = 202.5 and right of x = 295.38), at SS with ideal clocks.

.. table:: Top placement

   ===== ================================== ========= ========= ==========
   Run   Change                             WNS (ps)  TNS (ns)  Endpoints
   ===== ================================== ========= ========= ==========
   T2    north pins over x 8 to 186 um       -164.2    -21.1     476
   T3    north pins spread over x 8 to       -250.4    -38.9     517
         287 um
   ===== ================================== ========= ========= ==========

Spreading the north pins removed the irq misses and cut the credit path from -164 to -63 ps,
but the overflow path grew from -85 to -250 ps. Hold (-97 ps) was not repaired. The worst
paths of T3 all pointed at RTL that the plan's rule already forbids, a slice port that is not
registered on the top's side:

.. code-block:: text

   slice 3 ov_rsp_ready -> overflow SRAM we_in/wd_in     161 endpoints  -250 ps  grant logic and 300 um
   slice 3 ov_rsp_ready -> slice 3 ov_req_ready            1 endpoint   -188 ps  combinational return
   slice 1 cfg_rdata    -> register bus                   20 endpoints  -119 ps  unregistered 4:1 mux
   core reset register  -> pop_ready, ig_ready             8 endpoints  -102 ps  one flop on two edges
   transport read_index -> slice 1 in_data                90 endpoints   -84 ps  FIFO read mux and 400 um
   slice cr_valid       -> credit merger lane in_ready    26 endpoints   -63 ps  4 levels after the wire

The fix that followed registers each of these at the top's side of the slice boundary.
This OpenROAD accepts a polygon die, but its placer and repair ignore the polygon, so the notch
also carries a hard placement blockage and obstructions on M1 to M9.
