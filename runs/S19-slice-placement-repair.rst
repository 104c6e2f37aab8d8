Slice placement: scan chains ahead of the repair, SLVT swaps, a second repair pass
===================================================================================

The frozen slice netlist (S13, unchanged by synthesis without the FSM pass: the same file, byte
for byte) placed on the S18 floorplan at 4 threads, three ways, to bring placed SS timing within
5% of the period (47.15 ps). Each run read the placed database's own report
(``reports/3_place.rpt``, ideal clocks, scan stitched, OCV and uncertainty in).

.. table:: Placement at SS

   ====== ================================================= ========= ========== =========
   Run    Flow                                              WNS (ps)  TNS (ns)   SLVT
   ====== ================================================= ========= ========== =========
   S18    LVT and RVT; one repair; chains after the repair  -268.1    -463.2     0
   S19a   SLVT allowed; one repair; chains after the repair -226.2    -244.4     \-
   S19c   as S19a, chains first, timing-driven global place -69.9     -8.6       \-
   S19    SLVT allowed; chains first; two repair passes     -43.2     -2.8       6.3%
   ====== ================================================= ========= ========== =========

What each change gave:

- SLVT among the placed flavors lets the repair's Vt swap reach SLVT. In S19a the repair ended
  at -141.4 ps (against -210.6 ps in S18; 3,270 Vt swaps against 2,329), but stitching the chains after it
  brought the slice back to -226.2 ps: each flop's next scan input loads its output, and the
  worst start point, ``u_admission.g_select[1].hot[1]_reg``, drove 18.9 fF with 242 ps of slew
  through an SDFHx1.
- The chains now go in before the setup repair, so that the repair sees the loads that the
  chains add. The repair then stopped by itself at -150.5 ps with 2,382 endpoints failing.
- A second call of the repair from fresh placement parasitics took it to -40.5 ps (145
  endpoints), and -43.2 ps after the final legalization. The flow now calls the repair again
  while the design still fails, up to ``repair_passes`` (2 at both levels).
- Timing-driven global placement (S19c, one repair pass) took 8 minutes against 1 and reached
  -69.9 ps; the slice keeps the plain placement.

S19 ran in a scratch folder with the committed flow, and gave the same figures (-43.2 ps,
-2,801.6 ps) as a trial with the two repair calls written out. Its worst path runs from the bank staging register into the
admission's look-ahead row, 34 cells, every one SLVT after the swaps:

.. code-block:: text

   u_banks.stage_bank[3]_reg -> u_admission.lookup_low[47]_reg   -43.2 ps
   u_banks.stage_bank[3]_reg -> u_admission.lookup_low[31]_reg   -42.1 ps

The placed slice holds 54,138 instances: 3,413 SLVT (6.3%), 10,875 LVT and 39,846 RVT.
Utilization is 54% after placement. The slice was not taken past placement on this flow: its
tree, routes and sign-off figures (S18 to S18f) come from the flow before these changes.

Tree stage on the S19 placement (run S20)
-----------------------------------------

The committed tree stage ran on S19's placed database at 3 threads (33 minutes), beside the top's
DRC check, to see what the placement changes leave after the tree:

.. code-block:: text

   report: 4_cts_built setup wns -275.0 ps, tns -133772.7 ps, hold wns -79.9 ps, tns -89136.9 ps
   hold: 8005 delay cells added in all
   report: clock clk at slow: mean register arrival 438.2 ps, from -189.7 to 78.5 ps
   report: 4_cts setup path skew 285.5 ps, worst clock-pin slew 147.7 ps at u_banks.g_bank[1].u_sram.u_macro/clk
   report: 4_cts setup wns -275.6 ps, tns -138013.0 ps, hold wns 4.3 ps, tns 0.0 ps

Setup after the tree is -275.6 ps against -573.7 ps in S18, with 8,028 hold cells (8,848 in
S18). The worst endpoints are the credit counters' clock-gate enables, fed from the bank
staging register (``u_banks.stage_bank[1]_reg`` to ``u_counters.g_counter[93].u_gate``), as in
S16. The spread of the registers' arrivals (-189.7 to +78.5 ps about the mean) was not read
further. The slice was not routed on this flow.
