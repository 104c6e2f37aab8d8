Top placement: synthesis without the FSM pass, scan groups by tile, SLVT swaps
==============================================================================

The frozen top RTL synthesized again and placed on the 50 um strip floorplan against the final
slice's views (those of S18f, as in T9), in a scratch folder with the committed flow at 4
threads. Three changes since T9:

- Synthesis leaves out Yosys's FSM pass, which had re-encoded the AXI slave's 3-bit state
  register into two unnamed flops (sign-off's rtl check could not match 9 registers in T9). The
  netlist now keeps ``u_axi_slave.state[2:0]`` and has 42,480 cells (42,516 in T5). The slice's
  netlist is the same file as before, byte for byte, since its RTL holds no state machine that
  the pass finds.
- The scan stitcher groups the flops of a clock branch within 80 um tiles taken in a serpentine,
  not over the whole die. In T9 a branch with flops in both lanes joined them across the die,
  and the longest step took 1.1 ns of wire and buffers against the 943 ps clock that times the
  scan inputs in functional mode (``g_lane[5].head_queue[1]_reg`` to ``dq_valid[1]_reg``,
  -226.4 ps, T9's worst placed path).
- As at the slice (S19): SLVT allowed to the repairs, the chains stitched ahead of the setup
  repair, and the repair called a second time while the design fails.

.. table:: Scan chains of the top's own flops, at placement

   ===== ========== ======== ==================================
   Run   Flops      Lockups  Wire between own flops (8 chains)
   ===== ========== ======== ==================================
   T9    12,109     129      77,986 um
   T10   12,109     235      71,121 um
   ===== ========== ======== ==================================

Placed timing at SS (ideal clocks, scan stitched, OCV and uncertainty in, ``reports/3_place.rpt``):
WNS -31.7 ps, TNS -31.7 ps, one failing endpoint, against -226.4 ps and -1.7 ns in T9. After
the first repair the design missed at 1 endpoint by 31.3 ps; the second pass changed nothing.

.. code-block:: text

   g_port_slice[1].g_port[1].u_crossbar.out_valid_reg -> u_slice_1/in_valid[1]   -31.7 ps

That path crosses from the crossbar port into slice 1 over 10 buffers: the slice's view counts
439.6 ps of clock tree inside the slice against the top's ideal clock, and the last wire into the
pin has 212.6 ps of slew.

The placed top holds 63,707 instances, 21 of them SLVT; utilization is 43%. The top was not
taken past placement on this flow: its tree, routes and sign-off (T9) come from the flow before
these changes.
