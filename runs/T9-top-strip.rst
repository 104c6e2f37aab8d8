Top on a 50 um ingress strip, to GDS
====================================

Runs T9a and T9 took the frozen top netlist (42,516 cells, the T5 synthesis) to global routing
and beyond, in their own build folder with 6 threads.

Why T8's global routing did not end (T9a)
------------------------------------------

Run T9a routed T8's tree-stage database globally again, with five rounds against overflow. With
the tree's non-default rules on, the router disabled them net by net against overflow (GRT-0273,
110 nets in the first 20 minutes) and routed the whole design again after each batch: 19 full
routes in those 20 minutes, which is why T8 ran over five hours. With the rules taken off
(271 nets) the route took 8 minutes 16 s and left 225,089 overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1402114        479620           34.21%             7 /  1 / 60185
   M3             2550555        757484           29.70%             2 /  6 / 110112
   M4             2116028        609863           28.82%             7 /  1 / 34545
   M5             2108941        350939           16.64%             3 /  5 / 9316
   M6             1620243        348529           21.51%             6 /  0 / 10635
   M7             1520448         47011            3.09%             1 /  4 / 296
   [INFO GRT-0303] Global routing runtime = 00:08:16

The average use is 23%, so the overflow is local. The congestion report's first 20,000 entries
(of its 225,089 units) put the horizontal overflow in the ingress strip, between x = 90 and
240 um and between x = 360 and 480 um, and spilling over the lower slices up to y = 90 um; and
vertical overflow over the slices, where nets from the strip to slice 1's north-facing ports
run on M3 over slice 0 and slice 1 (151 nets' guides cross slice 1 on M3, one on M7). The
router's gcell grid in the database shows M7 full over the slices (9 of 9 tracks used at every
gcell sampled there), though the slices' abstracts block only M1 to M6 and over the SRAMs M5
to M7 have room; the plan routes the top vertically over the slices on M7. CUGR
(``global_route -use_cugr``) on the same database sees 7.2 tracks of M7 free over the slices,
leaves 117,197 overflow in 4 minutes and 2.28 m of wire against 1.70 m, with its worst gcell at
the top edge of the strip near slice 2 (x 215 um, y 34 um). Its strip columns hold 1,320 to
1,390 horizontal tracks on M2, M4 and M6 below y = 35 um, and up to 1,452 were used
(x = 470 um).

Of the top's 78,786 cells after T8's tree (taps and macros aside), 59,142 stood in the strip: 32,192 logic
cells, 8,178 buffers and 18,772 of the tree stage's hold cells.

The strip is now 50 um tall, which gives about 580 more horizontal tracks, and the die grows to
590.22 x 429.84 um, since the notch stays at half the height. The route stage takes the tree's
non-default rules off before global routing (``route_clock_ndr 0``) and allows 10 rounds.

Placement and tree (T9)
-----------------------

The first placement on the new floorplan, on the views of S16's tree stage, reached WNS -206.2
ps and TNS -1.3 ns. Its tree stage stopped at the flow's own check: a lockup latch had both
clocks on its clock pin. The tree builder had copied the AXI tree's test-mode mux
(``clone_1_u_axi_clock_mux.u_cell``) to drive that latch alone, and the constraints switch the
mux's clk input off by instance only. A dont-touch flag on the mux stops the tree builder
(ODB-0370, it reconnects the mux's clk input to a tree leaf), so the flag is off while the tree
is built, and the top's clock script hangs the copy's loads back on the mux and removes the
copy.

The second placement read the final slice's views (run S18f, one corner a session), whose
clock-tree path at SS is 707.7 ps against 424.7 ps in the tree-stage views:

.. code-block:: text

   report: 3_place wns -226.4 ps, tns -1685.0 ps, in build/early/mbx_top/reports/3_place.rpt

.. figure:: ../doc/images/mbx_top_placed.png

   The placed top of T9: the strip's logic gathers in two clusters, at about x = 95 to 210 um
   and x = 310 to 450 um.

The tree stage on that placement, with the mux copy hung back on the mux:

.. table:: Run T9 at SS (FF), against T8

   ============================= ====================== ======================
   Figure                        T9                     T8
   ============================= ====================== ======================
   Placed setup                  WNS -226.4 ps,         WNS -197.9 ps,
                                 TNS -1.7 ns            TNS -12.1 ns
   Mean register clock arrival   826.0 ps (490.5 ps)    878.5 ps (515.0 ps)
   Registers about the mean      -102.7 to +120.0 ps    -174.8 to +136.1 ps
   Slice clock pins at SS        170.7 to 356.9 ps      442.3 to 475.3 ps
   Worst clock-pin slew          936.6 ps at            200.1 ps at a lockup
                                 scan_lockup_2_2        latch
   Setup after the tree          WNS -535.9 ps,         WNS -663.5 ps,
                                 TNS -31.5 ns           TNS -36.2 ns
   Hold cells in bulk            26,191                 23,403
   Hold after repair             +5.0 ps                +4.1 ps
   ============================= ====================== ======================

.. code-block:: text

   clock: 1 loads of copies of the AXI clock mux hung back on it
   clock: u_slice_0 clock pin at 350.5 ps, target 83.7 ps (registers 791.4 ps less 707.7 ps inside), LATE from the root
   report: 4_cts setup wns -535.9 ps, tns -31454.3 ps, hold wns 5.0 ps, tns 0.0 ps, in build/early/mbx_top/reports/4_cts.rpt

The final slice's views put 707.7 ps of clock tree inside the slice, so every slice clock pin
would have to be fed 84 ps after the root; fed straight from the root, they arrive 87 to 273 ps
late, and the slices' registers are clocked that much after the top's. The latch that the mux
copy drove now hangs on the AXI tree's root net, about 250 um from the mux, and its clock pin
reads 936.6 ps of slew; a buffer in the copy's place would have kept the leaf short.

Routing (T9)
------------

The route stage took the tree's non-default rules off 268 clock nets and routed globally with
10 rounds against overflow in 1,614 s, pin access included, on 6 threads. The congestion report
holds 13,613 gcells with 14,358 overflow, against 225,089 in T9a: 4,349 horizontal, 3,297 of them in the
strip between x = 360 and 480 um, and 10,009 vertical, all but 14 of them in gcells without
capacity over the slices, from nets that the router runs over them on blocked layers.

.. code-block:: text

   route: global route done (1614 s)
   report: 5_global_route setup wns -830.6 ps, tns -348895.3 ps, hold wns -255.6 ps, tns -357695.5 ps

Hold repair on the global routes added no cell, since inside the incremental global route it
reads placement parasitics, where hold was met; the global-route estimate reads -255.6 ps.

One detailed pass took 5,824 s at 6 threads (27.1 GB at its peak) and left 173,989 markers,
every net routed. The largest groups are end-of-line keep-outs on M7 (21,228), M2 (8,322) and
M5 (7,326), shorts on M6 (20,951), M4 (14,136), M5 (12,465) and M3 (8,374), and cut spacing
on V3 to V6 (6,282 to 7,801 each):

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   6328      0   6282      0   7801      0   7619      0
   EOL                  0      0   1408      0    463      0    553      0     46      0     11      0   7009
   Metal Spacing        3      0    749      0    855      0    739      0   2193      0    912      0   7949
   Short                0      1   2776    225   8374    416  14136    424  12465    301  20951    327    587
   eolKeepOut           0      0   8322      0   1830      0   2785      0   7326      0   1229      0  21228
   route: detailed route done (5824 s)
   route: 173989 routing markers left

Final stage and GDS
-------------------

The first final stage wrote the database, the DEF and the netlist in 578 s and then stopped at
the stream check: KLayout warned of no GDS layer for the DEF's nine routing blockages (purpose
BLK, the router's quarter on M1 to M9), and the flow stops on any warning that it does not
know. Those warnings are now allowed, since a routing blockage has no layer in the GDS.

The second final stage streamed the top's GDS, merged with the final slice's, in about 10
minutes in all.

.. code-block:: text

   final: wrote build/early/mbx_top/6_final.gds

Sign-off
--------

``signoff run signoff/mbx_top.toml -D build=build/early -j 8 --record`` started on the routed
top with the final slice's views and GDS. Its lines, as printed:

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 146 s
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
           fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input": ig_data[1021], ig_data[1022], ig_data[1023], ig_data[125], ig_data[126] and 23 more
   FAIL  crossings    1 of 2 items passed, 210 s
           fail unlisted/func: 487 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to u_axi_reset_sync.stage[0]_reg (axi_clk), rst_n (asynchronous) to u_core_reset_sync.stage[0]_reg (clk), slices_running_reg (clk) to u_axi_slave.wready_reg (axi_clk) and 7 more.
   FAIL  equiv        5 of 6 items passed, 751 s
           fail macros: 8 of 2094 macro inputs differ from the synthesised netlist: u_slice_3/scan_in[0], u_slice_3/scan_in[1], u_slice_2/scan_in[0], u_slice_2/scan_in[1], u_slice_1/scan_in[0] and 3 more
   FAIL  electrical   0 of 13 items passed, 1454 s
           fail slew/func/SS: 1572 pins over; worst clone_1_g_lane[7].u_dq_gate.u_cell/SE 4.818 ns (at most 0.32), clone_2_g_lane[1].u_dq_gate.u_cell/SE 3.528 ns (at most 0.32)
   FAIL  slack        18 of 36 items passed, 1464 s
           fail setup/func/SS: -0.8889 ns (at least 0), u_slice_0/cr_sender[8] to u_credit_merger.g_lane[1].entry[5]_reg/D; 3765 of 26532 endpoints miss, by 466.1 ns in all
           fail hold/func/SS: -0.23085 ns (at least 0), g_link[5].u_ingress.entry_data[327]_reg/QN to g_link[5].u_ingress.queue_data[77]_reg/D; 2311 of 26528 endpoints miss, by 166.7 ns in all
           fail hold/func/FF: -0.19823 ns (at least 0), ig_valid[0] to g_link[0].u_ingress.age_01_reg/D; 4830 of 26528 endpoints miss, by 221.6 ns in all
   FAIL  macros       10 of 11 items passed, 1530 s
           fail lef/mbx_slice: 10 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on M1 and 5 more
   FAIL  rtl          4 of 6 items passed, 1587 s
           fail registers: 9 of 12231 registers' next states differ from the RTL: u_axi_slave.address_done, u_axi_slave.arready, u_axi_slave.awready, u_axi_slave.data_done, u_axi_slave.dropped and 4 more
           fail macros: 8 of 2094 macro inputs differ from the RTL: u_slice_3/scan_in[0], u_slice_3/scan_in[1], u_slice_2/scan_in[0], u_slice_2/scan_in[1], u_slice_1/scan_in[0] and 3 more

Passed by then: lock, size, design, bench, placement, coverage, grid, gatesim, parasitics,
corners, power and mutants.

What the failures come from, as far as they were read:

- structure and crossings: the configuration listed no constant outputs, unread inputs or
  crossings, since these checks had not run on the top before. The AXI responses are always
  OKAY, the reserved bits [127:125] of each ingress word and the AXI byte offset [1:0] are
  never read, the two resets enter their synchronizers, and the AXI clock is divided from the
  core clock with a fixed phase. With those listed (and ``related_clocks``), a run of
  ``--only structure,crossings`` on the same top passed both (7 of 7 and 4 of 4).
- equiv and rtl, macros: the top's chains drive the slices' scan inputs (top chain 2k+j runs
  through chain j of slice k), and an ``[[inserted]]`` entry names only the level's own ports
  (``u_slice_*/scan_in*`` is refused: "matches no port of the final netlist"). The scan shift
  simulation shows the chains on the final netlists.
- rtl, registers: the flow's synthesis runs Yosys's FSM pass, which re-encoded the AXI slave's
  3-bit state register; the netlist holds two unnamed flops (``_57157_``, ``_57158_``) in its
  place, and the 9 registers whose next state reads it cannot be matched. Synthesis without the
  FSM pass would keep the RTL's encoding.
- macros, lef: the top was placed on the abstract of the views of S16's tree stage, whose
  obstruction rectangles are smaller than the final slice's; the pins are the same.
- electrical: the tree builder also copied clock gates (``clone_1_g_lane[7].u_dq_gate.u_cell``
  and others), whose test-enable pins hang on the far scan-enable net with up to 4.8 ns of
  slew.
- slack: setup -0.889 ns at SS from slice 0's credit sender into the credit merger, and hold
  -0.231 ns at SS, -0.198 ns at FF at the ingress registers, whose slices are clocked 87 to 273
  ps late and whose hold was not repaired on the routes.

The project's own checks on the final netlists of both levels (the slice of S18f):

.. code-block:: text

   scan_shift: PASS, 8 chains
   scan_shift: mbx_top PASS (702 s)
   check_vt_mix: mbx_top: 81577 cells, LVT 17856, RVT 63721, SLVT 0, SRAM 0, SLVT 0.0% against 35%
   check_utilization: FAIL, channel u_slice_0 to u_slice_2 11.976 um, at least 12.0; channel u_slice_0 to u_slice_1 11.988 um, at least 12.0
   check_flat_timing: func SS: result func SS setup_wns -1381.0 setup_tns -7791326.5 hold_wns -230.9 hold_tns -251623.6 boundary_setup -895.3 boundary_hold -148.6
   check_flat_timing: func FF: result func FF setup_wns -761.5 setup_tns -197489.4 hold_wns -209.2 hold_tns -256637.6 boundary_setup -414.0 boundary_hold -116.8
   check_flat_timing: shift SS: result shift SS setup_wns 1222.3 setup_tns 0.0 hold_wns -741.6 hold_tns -341733.2 boundary_setup 1222.3 boundary_hold -148.6

Flat timing also fails on 4,067 drivers without parasitics in each session, among them the
tree's dummy loads and an AXI clock buffer; which of them drive a wire was not read.

Sign-off run again, and one check at a time
-------------------------------------------

The first run above was ended by the stop before its last checks. The same command, with the
configuration's structure and crossing entries in, ran twice more on the same GDS. Both times
the kernel ended the sign-off process itself for memory, on this 47 GB machine, as the IR check
ended: the second run (``-j 8``) at 37.4 GB, with three placement runs of 1 to 4 GB beside it;
the third (``-j 12``) at 42.5 GB with nothing else running but its own tools. The third run's
process held 12 GB while the DRC windows were written, then 18, 31 and 40 GB within two
minutes as the IR check ended. Neither run has a verdict line
or a record row. Every check that the full runs had not printed was then run on its own, on
the same GDS, with ``--only`` and its own folder; those runs are partial by nature.

Lines of the third full run (``-j 12``) that differ from the first, and the checks run alone:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 112 s
   PASS  crossings    4 of 4 items passed, 176 s
   FAIL  ir           0 of 2 items passed, 1730 s
           fail drop/VDD: 2.7734 % (at most 2), 19.4 mV at u_slice_2 (292.017, 116.793)
           fail drop/VSS: 2.7826 % (at most 2), 19.5 mV at u_slice_3 (484.017, 116.409)

   --only routing
   OPEN  routing      4 of 45 items passed, 2802 s
   figures: router_violations=125257, 5327 shorts, 0 of 83831 signal nets open

   --only clocks
   OPEN  clocks       7 of 13 items passed, 2722 s
           fail port_skew/func/SS/clk: 0.17774 ns (at most 0.04715), g_link[0].u_ingress.link_ready_reg/CLK at 1.128, mean 0.9506; 2351 of 4374 port registers over
           fail slew/func/TT: 332.69 ps (at most 60), scan_lockup_6_2/CLK; 185 of 12247 pins over
           fail port_skew/shift/SS/scan_clk: 0.65198 ns (at most 0.5), u_axi_slave.request_address[10]_reg/CLK at 1.608, mean 0.9558; 93 of 4467 port registers over

   --only sdc,constrained,exceptions,levels,goals,faults
   PASS  exceptions   3 of 3 items passed, 2851 s
   PASS  constrained  19 of 19 items passed, 2852 s
   PASS  sdc          21 of 21 items passed, 2856 s
   FAIL  levels       0 of 1 items passed, 1 s
           fail mbx_slice: build/signoff/mbx_slice/report.json says FAIL
   N/A   faults       no [[fault]] is listed for this run

   --only bench,goals
   PASS  bench        16 of 16 items passed, 150 s
   PASS  goals        4 of 4 items passed, 0 s

   --only lvs
   (no line: the process grew to 42.0 GB and was killed for memory after about 25 minutes)

   --only drc (-j 12, 5,502 s)
   OPEN  drc          3 of 29 items passed, 5502 s
           fail rule/M6.AUX.3: 4576 of 'M6 may not bend' ...
           fail rule/M7.S.2: 4180 of ...
           fail rule/V5.S.1-2-3: 2473 of ...
           note: the deck ran on 516 of the die's 2580 windows; --seed draws others
           note: 317941 markers lie in 20 rules that stock blocks break too, and are not judged

(In the run of the audits, goals had no bench figures, since bench was not among its checks; the
run with bench passed it.) The routing check's 125,257 rule violations are 18,363 end-of-line
keep-outs on M7, 13,188 shorts on M6, 8,405 spacings on M7, 7,797 and 7,615 cut spacings on V5
and V6, and less on other layers; its 5,327 shorts between nets mean that LVS would fail. The
clock slew at sign-off is 332.7 ps at TT at a lockup latch, not the 936.6 ps that the tree
stage read at SS. The IR drop misses at the slices' positions, under the M8 and M9 mesh, with
each slice drawn at its own run's 45.43 mW. levels fails because the slice's own run (S18f)
failed.

The DRC check, on the 516 windows that it draws from the die's 2,580, found 23,046 errors in 26
rules that stock blocks keep clean: 4,576 M6 bends, 4,180 M7 spacings, 2,473, 2,342 and 1,866
cut spacings on V5, V6 and V4, 1,852 M6 spacings, 1,384 M4 bends and less elsewhere. Where
they lie was not counted; the first listed of several rules lie near x 410 um, y 20 to 35 um,
in the strip. The GDS itself matched the database (gds/wires, gds/cells and deck passed).

Together with the first run, every check of the top has a result except lvs. The checks that
failed or are open: equiv, rtl, electrical, slack, macros, clocks, routing, ir, levels and
drc.
