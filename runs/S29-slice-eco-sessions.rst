S29: the slice's ECO stage in sessions, with parasitics at every corner
=======================================================================

S29 runs the slice's final stage again on S28's routed database (``5_route.odb``, no routing
marker) with the ECO stage rebuilt after its review (doc/design_review.rst, review of the
slice's ECO stage, findings 1, 2, 3 and 7). The stage now runs in four sessions: the ECO steps
on the extracted parasitics, which write the legalized database with its signal wires taken
off (``FINAL_STEP=eco``); the route stage's global route of that database (``ROUTE_ECO=1``);
its repairs on the new global routes and the detailed route, in a session of their own; and
the extraction, report, fill and streaming of the result (``FINAL_STEP=finish``). Every read of
extracted parasitics now goes into each corner by name, and the stage stops unless both
corners give the same wire capacitance on 201 nets taken through the design. The run used 8
threads.

Parasitics at both corners
--------------------------

On S28's final database a ``read_spef`` without a corner, with the slow and fast corners
defined, left net ``_05000_`` with 0.84 fF of wire at the slow corner and 0.47 fF at the fast
one; read into each corner by name it carries 0.84 fF at both, and hold at the fast corner reads
-10.76 ps, sign-off's -10.8 ps, against -11.63 ps. The new check stopped on a read without a
corner:

.. code-block:: text

   parasitics: equal wire capacitance at slow, fast on 201 nets
   FAIL: parasitics: net _00000_ has wire capacitance 0.1276 at slow and 0.0000 at fast

Stage by stage
--------------

.. code-block:: text

   report: 6_eco_extracted setup wns -214.8 ps, tns -190411.0 ps, hold wns -61.6 ps, tns -4526.3 ps
   report: 6_eco_repaired setup wns -115.8 ps, tns -103458.3 ps, hold wns 5.0 ps, tns 0.0 ps
   eco: 1292 cells added, 985 resized, 0 moved, 55903 unchanged, 32 removed
   eco: added 1052 BUFx2_ASAP7_75t_R
   Total          2456403       1047465           42.64%             5 /  4 / 105
   report: 6_eco_global_route setup wns -389.5 ps, tns -119485.9 ps, hold wns -24.9 ps, tns -825.2 ps
   [INFO RSZ-0038] Inserted 123 buffers in 72 nets.
   [INFO RSZ-0033] No hold violations found.
   report: 6_eco_global_route_repaired setup wns -152.8 ps, tns -110344.4 ps, hold wns -24.2 ps, tns -769.1 ps
   route: detailed route done (2332 s)
   route: 0 routing markers left
   parasitics: equal wire capacitance at slow, fast on 201 nets
   report: 6_eco_routed setup wns -135.0 ps, tns -94562.2 ps, hold wns -36.9 ps, tns -2036.2 ps

The ECO session took 334 s, the global route 976 s, the repairs on it 106 s and the detailed
route 2,332 s (24,439 violations after the initial route, then 5,548, 4,919, 296, 13, 2, 2 and
0 after the seventh optimization pass, 22.1 GB at the peak). The cell count comes from the
database: of the 1,292 added cells, 1,052 are BUFx2 hold cells; 955 hold buffers by the
repair's own count (RSZ-0032).

The repairs on the new global routes mended slew (86 violations, 123 buffers), and the
setup WNS moved from -389.5 to -152.8 ps; the hold repair there runs inside the incremental
global route, where the global-route estimate is refused and placement estimates stand, and on
those it found no miss while the global routes read -24.9 ps. On the extracted detailed routes
hold reads -36.9 ps. A second ECO round on the extracted routes, which finding 1 asks for where
misses remain, does not run yet.

Patch shapes lost by the extraction
-----------------------------------

The finish session first extracted the new routes and then filled and wrote the database. Its
streaming stopped on a KLayout warning that it kept the 3 nm first or last segment of five M2
wires joined to the next (``( 46740 * ) ( 46737 * 0 )`` in the DEF), and with that warning let
through, sign-off's first run on the result failed routing (13,316 minimum-area markers on M2,
5,069 corner spacings on M3 and more), DRC (14,589 V1 enclosures by M2) and LVS (four of those
wire ends missing from the GDS). Drawn with KLayout's joined-paths option the same four ends
were missing (``--only lvs`` on a copy), so the cause lay in the database: the routed database
that the detailed route wrote holds 115,841 patch shapes (``RECT`` in its DEF), and the one
that the finish session wrote after the extraction held 928. The extraction rewrites the routed
wires in memory, and S28's stage had extracted only before it took the wires off. The finish
session now writes the database, DEF, netlist and GDS first and extracts after them; run again
on the same routed database it wrote 115,841 patches and streamed with no warning, and the
views and sign-off below are of that database. Revision B's stage extracted before it wrote in
the same way and is changed alike, and its first extraction, on revision A's routes before it
reroutes the changed nets, still rewrites the wires that it keeps; whether that is why the
changed-net routes of S28 and B1 found thousands of untouched nets with broken connections has
not been tried.

Sign-off
--------

``signoff run signoff/mbx_slice.toml -j 8 --record`` (signoff 1.6d) on the database that the
finish session wrote before it extracted, with views written from it, in 12 minutes 54 s, its
largest process at 9.3 GB:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 157 s
   OPEN  electrical   6 of 13 items passed, 264 s
           fail slew/func/SS: 214 pins over; worst u_banks.g_bank[1].g_entry[0].u_entry_gate.u_cell_split8/SE 1.325 ns (at most 0.32)
           fail port_buffers: 26 ports meet logic with no buffer or pad between: cfg_addr[0], cfg_addr[1], ...
   OPEN  slack        30 of 36 items passed, 264 s
           fail setup/func/SS: -0.13502 ns (at least 0), g_lane[1].u_lane.done_valid_reg/QN to g_lane[1].u_lane.push_data[1]_reg/D; 1752 of 15680 endpoints miss
           fail output_setup/func/SS: -0.034363 ns (at least 0), scan_lockup_0_54/Q to scan_out[0]; 2 of 467 endpoints miss
           fail hold/func/TT: -0.002274 ns (at least 0), u_banks.g_bank[1].entry_word[109]_reg/QN to u_banks.g_bank[1].entry_word[108]_reg/SI; 1 of 15680 endpoints miss
           fail hold/func/FF: -0.036855 ns (at least 0), u_banks.g_bank[3].entry_word[316]_reg/QN to u_banks.g_bank[3].u_sram.u_macro/wd_in[60]; 153 of 15680 endpoints miss
   PASS  routing      6 of 6 items passed, 440 s
   PASS  drc          3 of 3 items passed, 698 s
   OPEN  clocks       7 of 10 items passed, 723 s
           fail port_skew/func/SS/clk: 0.072004 ns (at most 0.04715), g_lane[0].u_lane.u_credit.in_ready_reg/CLK at 0.3465, mean 0.2745; 102 of 2095 port registers over
   SIGNOFF OPEN mbx_slice (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: The routed slice at sign-off, S29 against S28

   ============================== ============================ ============================
   Figure                         S28                          S29
   ============================== ============================ ============================
   Setup at SS                    -0.181 ns, 2,155 endpoints   -0.135 ns, 1,752 endpoints
   scan_out[0] at SS              -0.034 ns                    -0.034 ns
   Hold at FF                     -0.011 ns, 32 endpoints      -0.037 ns, 153 endpoints
   Hold at TT                     -0.002 ns, 1 endpoint        -0.002 ns, 1 endpoint
   Port-register skew at SS       82.9 ps                      72.0 ps (102 of 2,095)
   Pins over the slew limit, SS   465                          214 (70 at TT and at FF)
   Routing, DRC, LVS              pass                         pass
   IR drop, VDD and VSS           0.50% and 0.50%              0.51% and 0.50%
   Power at TT                    39.41 mW                     39.50 mW
   Cell area                      7,429.6 um2                  7,453.9 um2
   ============================== ============================ ============================

The repairs on the new global routes took the slew misses from 465 to 214 pins and setup from
-0.181 to -0.135 ns. Hold at FF got worse, from -0.011 to -0.037 ns on 153 endpoints, the worst
from an entry register of bank 3 into its SRAM's write data: the hold repair after the reroute
read placement estimates and found nothing, so the 1,052 hold cells of the ECO's steps, placed
on the extracted wires of the routes that were then taken off, are all that stands, and S28's
hold figure had been read at a fast corner that carried the slow corner's wires. The worst
slew pins are still the scan enables of split clock gates (1.325 ns). The record check wrote
S29's figures to runs/signoff.csv in place of S28's.

Left for the next run: a hold repair on the extracted detailed routes (a second ECO round, as
finding 1 asks), and the cause of the 1,752 setup misses, the worst again from a lane's done
flag into its push data.
