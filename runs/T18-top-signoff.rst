T18: the routed top of T17, finished and signed off
====================================================

T18 runs the top's final stage on T17's routed database (``5_route.odb``, 25 routing markers)
with the final views of S28's routed slice in place of the tree-stage views that T17 was
built on, then the full sign-off of the top. The two sets of views carry the same abstract
(the LEF files are byte for byte the same), so T17's routes stand against the final slice.

Final stage
-----------

The top's ECO steps are left out (``flow/mbx_top/eco.tcl`` lists none): the ECO stage routes
the whole level again after its repairs, and the top's detailed route alone took 9,256 s at 10
threads in T17. The stage filled the rows and wrote the database, DEF, netlist and GDS, merged
with S28's slice layout, in 6 minutes 26 s at 8 threads.

.. code-block:: text

   final: routed design read (0 s)
   final: 0 ECO steps applied (0 s)
   macros: 6 placed legally
   supply: every supply pin is connected
   final: streaming the GDS (327 s)

Sign-off
--------

``signoff run signoff/mbx_top.toml -j 4`` (signoff 1.6d) ran from the repository on the build
of T18, and ended with a verdict line for the first time on the top, after 2 hours 4 minutes:

.. code-block:: text

   SIGNOFF FAIL mbx_top (not signed off): 17 passed; failed: equiv, rtl, macros, ir, goals,
   record; open: routing, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen,
   antenna, rebuilt, faults

Its largest process (the sign-off process itself) held 21.5 GB at its peak (``/usr/bin/time``),
and the machine's memory in use, sampled every 30 s, was at most 26.2 GB, during the timing
checks. The IR and LVS checks, which had grown past 42 GB on T9's layout, ended within that.
Two probe sessions of about 5 GB ran beside it in its first 20 minutes, and the slice's final
stage of run S29 from minute 101 on, while the DRC windows ran.

The power and IR checks of that run drew the four slices at 0 W, since the slice's timing
views carry no power and the configuration named none, and read 50.36 mW and a drop of 1.17%
on VDD and 1.41% on VSS. The configuration now draws each slice at its own sign-off's 39.50 mW
(run S29), and the two checks run again alone (``--only power,ir``) read 208.36 mW and 1.28%
and 1.51%, within the top's 2.2%; the table gives those.

The checks that fail as ``FAIL`` do so on pending rows that nothing fails under any more:
equiv and rtl (the slices' scan inputs and the AXI slave's state register now match the RTL),
macros (the abstract of the routed slice), ir (with the slices at 39.50 mW too) and goals (the
die's aspect). Those rows are
removed. The record check had no figures of the top to compare with (no run with
``--record``); a ``--record`` run of the size, design, bench, power, slack and goals checks on
the same database then wrote nine of them, and a ``--record --only power`` run the power with
the slices drawn in.

.. table:: T18 against T9, the last full sign-off of a routed top (sign-off's figures)

   ================================== ============================== ==============================
   Figure                             T9 (old outline)               T18
   ================================== ============================== ==============================
   Die                                590.22 x 429.84 um, 1.37       706.32 x 382.32 um, 1.85
   Routing markers / shorts           125,257 / 5,327                25 / 7
   DRC errors (windows drawn)         23,046 (516)                   2 M6 bends (554)
   LVS                                killed for memory              2 shorts (VDD, VSS)
   Setup at SS / TT / FF              -0.889 / -0.605 / -0.410 ns    -0.635 / -0.340 / -0.190 ns
   Setup endpoints missing at SS      3,765                          487 of 26,650
   Hold at SS / FF                    -0.231 / -0.198 ns             -0.129 / -0.103 ns
   Hold endpoints missing at FF       4,830                          1,524
   Shift-mode hold at SS              \-                             -0.926 ns
   Port-register skew, clk, SS        177.7 ps                       76.1 ps (319 of 4,375)
   Clock-pin slew at TT               332.7 ps (185 pins)            167.1 ps (10 pins)
   Slew pins over 320 ps at SS        1,572                          893
   Static IR drop, VDD / VSS          2.773% / 2.783%                1.28% / 1.51%
   Power at TT, slices included       \-                             208.36 mW
   Synthesis cells                    42,516                         42,474
   Wire length                        \-                             1.446 m
   ================================== ============================== ==============================

What the misses come from
-------------------------

- Routing, DRC and LVS: the 25 markers of T17's detailed route, all at the west edges of
  slices 0 to 2. Seven of them short a top net to VDD or VSS (on M6, or on V6 from the M7
  strap above), which LVS reports as two shorts, one for each supply; the two DRC errors are
  the bends of one of those wires (``net25519`` at x = 241.04 um).
- Setup: the worst path runs from a crossbar output register to slice 1's ``in_data[190]``
  through nine repeaters, the last of which drives a wire of 561 ps into the slice pin; the
  same wire has the second-worst slew (1.087 ns at TT). No repair has run since the global
  route, where the top leaves slew repair out (see T14), and the detailed routes of such nets
  run longer than their global routes.
- Hold: the worst endpoints at FF are the register bus's read-data registers fed by slice 1's
  ``cfg_rdata``; the top's hold cells were placed on the tree stage's estimates, and no hold
  repair has run on its routes. In shift mode the AXI slave's registers sit behind the AXI
  tree's delay line (1.67 ns of clock at SS), so an input that changes at 0.76 ns misses hold
  there by 0.926 ns, and the same line puts ``scan_lockup_3_50`` 1.136 ns off the mean in the
  shift-mode skew.
- Slew: the worst pin is the test enable of a dequeue clock gate that the tree builder copied
  (1.321 ns), as in T9.

The top's ECO stage, which would repair setup, hold and slew on the extracted routes and route
the level again, is the next step for all but the routing shorts; for those, the via stacks and
M6 wires that reach a slice's lane pins from beside its edge meet the slice's obstruction and
the top's M6 stripes.
