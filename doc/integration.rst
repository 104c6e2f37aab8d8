============================
Shiner-MBX Integration Notes
============================

Shiner-MBX is delivered as one hardened block, ``mbx_top``, with four copies of the hardened
slice ``mbx_slice`` inside it. It is delivered in two revisions with the same function, the
same ports and the same cell name. Revision A is the base design, and revision B moves lanes 4
to 7 to the notch and raises two port budgets for the router's reshaped floorplan. You use
exactly one of them in a chip. What the block does at its pins is specified in the *Shiner-MBX
Interface Specification*.


Placing the block
=================

The block fills an L. Its bounding box is about twice as wide as it is tall, and its northeast
quarter belongs to the cluster's NoC router. The top's floorplan script derives the outline
from the size of the slice, with three slices in a row on the south half, the fourth above the
west one, and the notch corner at half the width and half the height, rounded up to whole row
pairs. The exact outline is in the delivered views. The LEF abstract gives the bounding box as
its ``SIZE`` and the L as the two rectangles of its obstructions, and the pin-order files give
every pin on that outline.

The block is built to be placed in R0, with the router to its northeast and the notch's two
edges facing it. The abstract declares no symmetry, which leaves R0 as its only legal
orientation. The obstructions block every layer from M1 to M9 over the L and leave the notch
free on every layer. The kit's technology has no overlap layer to describe an L, so the placer
sees the bounding box as the block's extent. You must let the router's outline overlap that
box in the notch.

Inside the L the block routes signals on M1 to M7 and uses M8 and M9 for its supply mesh. The
slices inside route M1 to M6. Route your own nets around the L or through the notch.


Pins
====

Every signal pin lies on the outline. The south, north and notch's horizontal edges carry pins
on M5, and the west, east and notch's vertical edges carry them on M4 and M6 in turn.

.. table:: Pin edges

   =============================== =================================== ===================================
   Edge                            Revision A                          Revision B
   =============================== =================================== ===================================
   South                           Ingress links, link 0 at the west   Unchanged
                                   end, each link over its own eighth
                                   of the edge
   West                            Lanes 0 to 3 with their pop         Unchanged
                                   requests
   East, below the notch           Lanes 4 to 7 with their pop         None
                                   requests, lanes 6 and 7 beside
                                   slice 3 and lanes 4 and 5 above
                                   them
   North                           Credit return and interrupt of each Unchanged
                                   core together, core 0 at the west
                                   end
   Notch, horizontal edge          Clocks nearest the notch corner,    Unchanged
                                   then resets, test and scan ports,
                                   then the AXI4-Lite slave
   Notch, vertical edge            None                                Lanes 4 to 7 with their pop
                                                                       requests, facing the router
   =============================== =================================== ===================================

The pins of each lane pair follow the order of the slice's own lane pins, so the wires from
the pins to the slices do not cross. Each core's credit return and interrupt sit together
because they go to the same core.

The pin orders are delivered as files with one line a pin: ``doc/pins/mbx_top.csv`` for
revision A, ``doc/pins/mbx_top_b.csv`` for revision B and ``doc/pins/mbx_slice.csv`` for the
slice. ``flow/lib/pin_order.tcl`` generates them from the final databases, ``make pin-orders``
copies them into ``doc/pins``, and ``make check-pin-orders`` fails when a committed copy
differs from the build. A first comment line names the generator.

.. table:: Pin-order columns

   ========= ===================================================================================
   Column    Content
   ========= ===================================================================================
   ``pin``   Port name, one line a bit.
   ``edge``  ``south``, ``west``, ``north``, ``east`` or ``notch`` (either edge of the notch).
   ``layer`` Metal layer of the pin.
   ``x_um``  x of the pin's centre in um, from the lower left corner of the bounding box.
   ``y_um``  y of the pin's centre in um.
   ``order`` Place of the pin along its edge, from 1. South and north edges count from the
             west, west and east edges from the south. On the notch the pins of the horizontal
             edge come first, counted from the notch corner eastwards, and then those of the
             vertical edge, counted from the corner northwards.
   ========= ===================================================================================

Supply pins are not listed. They are the M9 straps of the abstract (see `Power`_).


Clocks
======

.. table:: Clocks at the pins

   ============ ============= =========== ========================================================
   Clock        Pin           Period      Requirement
   ============ ============= =========== ========================================================
   ``clk``      ``clk``       943 ps      Core clock, 1.06 GHz.
   ``axi_clk``  ``axi_clk``   1,886 ps    Divided from the core clock by the cluster's clock
                                          controller, high for one ``clk`` period and rising with
                                          every other rising edge of ``clk`` at the pins.
   ``scan_clk`` ``clk``       10 ns       Shift clock, in scan shift only.
   ============ ============= =========== ========================================================

The two functional clocks are synchronous, and paths between them are timed, not synchronized.
The AXI master must be clocked by the same ``axi_clk``, because the AXI ports are timed against
it at the pins. Both clocks must run while either reset is low.

The largest skew that you may leave between the ``clk`` and ``axi_clk`` pins is 20 ps, in
either direction and at every corner. It is the allowance in the block's constraints: every
path between the two clocks is checked with 48 ps of setup and 28 ps of hold uncertainty,
against 28 ps and 8 ps on paths within one clock, and the 20 ps added to both are the pin skew.
The block balances its two trees to each other at the registers that cross between them, so
any skew at the pins reaches those registers unchanged, and skew beyond 20 ps is not covered by
the block's timing sign-off.

In scan shift, ``test_mode`` switches the AXI tree to ``clk``, so ``axi_clk`` may be held low.


Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are active low and
asynchronous at the pins, and each passes a two-flop synchronizer in its own domain. You may
assert and release them in any order and at any time relative to the clocks. The wire from each
pin to the first flop of its synchronizer is timed to one period of its clock (943 ps for
``rst_n`` and 1,886 ps for ``axi_rst_n``, 10 ns in scan shift), and hold is not checked on it.

.. table:: Minimum reset lengths

   ============= ===================== ========
   Reset         Minimum low time      Equals
   ============= ===================== ========
   ``rst_n``     8 ``clk`` cycles      7.5 ns
   ``axi_rst_n`` 4 ``axi_clk`` cycles  7.5 ns
   ============= ===================== ========

Each domain needs two cycles of its own clock, one edge that samples the pin and one more
because an asynchronous pin can miss the first. The rest of each length is margin. The delays
behind the synchronizers (two more cycles in the top, one register for each slice and one in the
slice) shift the start and the end of the reset alike and shorten nothing. The testbench drives
both resets at these lengths, alone and together. The effect of each reset and the cycles until
the readies rise are given in the interface specification, section Resets. Note that a core
reset clears every credit count without returning the credits, so every sender must restore its
balance for each queue to the reset limit of 4, less one for a message to that queue that it
still offers on its link, which the block takes after the reset.


Port timing
===========

The budgets below are the external delays that the block assumes. They count from the mean
arrival of the port's clock at the block's registers, not from the clock pin. The Liberty
models carry the block's clock insertion delay, and your tree must deliver ``clk`` and
``axi_clk`` to the pins that much ahead of your own registers. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs see 4 fF. The minimum delay of every budget is 0.

.. table:: Port budgets in functional mode

   ============================================ ============== ============== ============== ===========
   Ports                                        Revision A     Revision B     Direction      Clock
   ============================================ ============== ============== ============== ===========
   ``ig_valid``, ``ig_data``                    380 ps         500 ps         in             ``clk``
   ``ig_ready``                                 380 ps         380 ps         out            ``clk``
   ``pop_valid``, ``pop_queue``                 420 ps         420 ps         in             ``clk``
   ``pop_ready``                                420 ps         420 ps         out            ``clk``
   ``dq_valid``, ``dq_data``                    380 ps         470 ps         out            ``clk``
   ``cr_valid``, ``cr_queue``                   420 ps         420 ps         out            ``clk``
   ``irq``                                      330 ps         330 ps         out            ``clk``
   ``s_axi_*``                                  850 ps         850 ps         in and out     ``axi_clk``
   ``scan_in``, ``scan_out``                    100 ps         100 ps         in and out     ``clk``
   ============================================ ============== ============== ============== ===========

The scan ports are idle in functional mode, and their nominal budget keeps their paths timed.
In scan shift every data and scan port has 3 ns on the shift clock, and the tester holds the
functional ports while the chains shift.

The ingress, pop, dequeue, credit-return and interrupt ports are registered next to their pins.
``dq_valid`` and ``cr_valid`` have no backpressure, so your side must take every beat.


Scan
====

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, and chain 2\ *k* +
*j* runs through chain *j* of slice *k*. To shift, you drive ``test_mode`` and ``scan_en``
high and clock ``clk`` at 10 ns. The chain lengths are given in the *Shiner-MBX Design Plan*,
section Scan. A chain may invert its data, because the ASAP7 scan flop has only an inverted
output. In functional operation ``test_mode`` and ``scan_en`` must be held low.


Power
=====

The block has one supply pair, VDD and VSS, and its supply pins are the vertical M9 straps of
its mesh. The VSS straps lie on multiples of 10 um in x and the VDD straps 5 um east of them,
each 1.6 um wide. Under them, M8 straps 1.5 um wide run in x at a 5 um pitch for each net, and
each slice is fed from M7 straps of its own, one pair of them on the slice's centre line.

The IR-drop analysis assumes VDD and VSS bumps on two 50 um lattices half a pitch apart, so
that every bump sits on a crossing of its own net's straps.

.. table:: Assumed bumps

   ====== ========================================= ===================================
   Net    Bump centres (um)                         Pad
   ====== ========================================= ===================================
   VDD    x = 25 + 50 *i*, y = 25 + 50 *j*          16 um, on an M9 VDD strap
   VSS    x = 50 + 50 *i*, y = 50 + 50 *j*          16 um, on an M9 VSS strap
   ====== ========================================= ===================================

Here *i* and *j* count up from 0, and a bump is used where its pad lies wholly inside the L.
Each bump feeds its strap at five points along the pad (at its centre and 3 um and 6 um to
either side). The floorplan script writes these feed points into the sign-off configuration, so
the list always follows the outline. This map is an assumption. Your bump map replaces it, and
the drop must then be analysed again.

The static drop limit is 3% on each rail, and because the drops of the two levels add, it is
split into 2.2% for the top and 0.8% for each slice. Each of the 18 SRAM macros is counted at
1.5 mW. On the earlier outline the top read 2.77% on VDD and 2.78% on VSS at sign-off (run T9),
and the slice read 0.574% on VDD and 0.607% on VSS and drew 45.43 mW at TT on the workload run
(run S18f). The current grid was sized by an analysis of the placed top of the current outline
with T9's power, calibrated against T9's sign-off figure: 1.47% on VDD and 1.74% on VSS (study
G1). On the routed top of the current outline sign-off reads 1.28% on VDD and 1.51% on VSS
with each slice drawn at 39.50 mW, 208.36 mW in all (run T18), and the routed slice 0.51% and 0.50% at 39.50 mW at TT
(run S29).


Estimates from the SRAM model
=============================

The kit's ``fakeram_256x128`` macro has only a typical Liberty view, and it serves all 18
memories (four banks in each slice and the two overflow macros at the top). The flow and
sign-off use that view at SS and FF with a cell-delay derate of 0.90 early and 1.10 late. Every
timing figure through a memory is therefore an estimate. This covers the bank read on the pop
path, the hold at the memory inputs and the overflow store. No arc of the delivered models
passes through a memory, because every port is registered next to its pin, but the internal
slack behind those models does.

The memory power of 1.5 mW a macro is an assumption too, so the IR-drop and power figures are
estimates. The kit's memories have no layout, so the GDS holds each ``fakeram_256x128`` as an
empty cell, and your layout must supply it before DRC and LVS.


Delivered views
===============

``make handoff`` writes the views of the slice and of both revisions into ``build/handoff``,
one folder a level (``mbx_slice``, ``mbx_top`` for revision A and ``mbx_top_b`` for revision
B). The files of both top folders are named after the cell, ``mbx_top``. Each view is written
from the level's final database.

.. table:: Views of each level

   ============================== ===================================================================
   File                           Content
   ============================== ===================================================================
   *cell*\ ``.gds``               Layout. The top's includes the slice's.
   *cell*\ ``.lef``               Abstract: outline, pins, supply straps and obstructions over the L.
   *cell*\ ``_SS.lib``,           Timing models, each written in a session with that corner alone,
   ``_TT.lib``, ``_FF.lib``       from the functional constraints without driving cells, derates
                                  and uncertainty, so that you apply your own. Outputs tied to a
                                  constant (``s_axi_bresp``, ``s_axi_rresp``) carry the value as
                                  their function.
   *cell*\ ``.v``                 Netlist, without filler and tap cells.
   *cell*\ ``.spef``              Parasitics extracted from the routed wires. The kit's extraction
                                  rules have one corner, so this file serves every corner.
   *cell*\ ``_func.sdc``,         Constraints of each mode, written back as plain commands after
   ``_shift.sdc``                 they were read on the final layout at SS. Each budget names the
                                  register at the mean clock arrival that it counts from.
   *level*\ ``_pin_order.csv``    Pin order, as in ``doc/pins``.
   ============================== ===================================================================

The models cover functional mode. For scan shift, time the netlist with its SPEF and the shift
constraints. The slice's own views are delivered so that you can time both levels flat, with
each slice's netlist and SPEF under its four instances.

``make handoff`` stops when a committed pin order differs from the build, because the pin orders
are part of the delivery. No level has passed sign-off yet. Each level's open misses are listed
against its targets in *Shiner-MBX*, section Targets.


Revisions A and B
=================

The router team's reshaped floorplan for the next stepping still awaits approval, so both
revisions are delivered. Revision B is an interface ECO on the routed revision A.

.. table:: Differences of revision B

   ================================ ============================ ============================
   Item                             Revision A                   Revision B
   ================================ ============================ ============================
   Lanes 4 to 7 and their pops      East edge, below the notch   Notch, vertical edge
   Ingress input delay              380 ps                       500 ps
   Dequeue output delay             380 ps                       470 ps
   ================================ ============================ ============================

Everything else is the same: the function, the latency bounds, the other pins and their places,
the clock trees, the four slice databases and the outline. The ECO adds or moves at most 10% of
the top's cells, and any new flop joins an existing clock leaf and scan chain. Use revision B
with the reshaped router and revision A with the present one.
