S33: the slice of the mended RTL, from synthesis to sign-off
============================================================

S33 builds the slice again from synthesis on the RTL that mends the flush, credit-queue and
dequeue-data faults (commit 3d4b6c2; its netlist was synthesized from a copy whose slice
register file differs from that commit in one comment line), with the flow of commit 2e7cadf,
which is that of S29. It ran at 8 threads to the routed level and at 10 threads through the
final stage, beside T20 at 4. Its first final stage carried an ECO hold margin of 40 ps
(commit 9d1c935), meant to absorb the shift that the whole reroute gave hold in S29 (+5.0 ps on
the extracted routes to -36.9 ps). The hold repair then added 19,475 cells and still left
-29.9 ps at FF, since most short paths of the slice hold less than 40 ps, so that stage was
stopped before its global route and run again with the 5 ps margin of S29.

.. code-block:: text

   report: 3_place wns -24.0 ps, tns -219.7 ps
   report: 4_cts setup wns -66.8 ps, tns -24830.4 ps, hold wns 5.0 ps, tns 0.0 ps
   Total          2462434       1050542           42.66%             4 /  3 / 73
   report: 5_global_route_repaired setup wns -185.8 ps, tns -143556.8 ps, hold wns -76.7 ps, tns -2504.1 ps
   [INFO DRT-0267] cpu time = 08:44:27, elapsed time = 01:10:34, memory = 18949.16 (MB), peak = 21990.73 (MB)
   report: 6_eco_extracted setup wns -233.3 ps, tns -184633.1 ps, hold wns -63.8 ps, tns -3421.5 ps
   report: 6_eco_repaired setup wns -141.6 ps, tns -113245.3 ps, hold wns -28.4 ps, tns -35.1 ps
   eco: 1155 cells added, 453 resized, 766 swapped to another flavor, 0 moved, 55807 unchanged, 31 removed
   Total          2462434       1052470           42.74%             5 /  4 / 52
   report: 6_eco_global_route_repaired setup wns -169.5 ps, tns -108528.3 ps, hold wns -13.4 ps, tns -245.2 ps
   route: 0 routing markers left
   report: 6_eco_routed setup wns -175.6 ps, tns -95816.0 ps, hold wns -3.1 ps, tns -14.6 ps

The first detailed route left no violation after 70.6 minutes at 8 threads (22.0 GB at the
peak), and the ECO stage's after 54.9 minutes at 10 threads (25,026 violations after the
initial route, then 5,638, 5,118, 243, 19 and 0; 22.9 GB). The ECO's hold repair stopped at
-28.4 ps on the extracted routes, where S29's reached its margin, and the reroute took hold to
-3.1 ps; in S29 it went the other way, from +5.0 to -36.9 ps. The worst setup path runs from the
overflow response's read index into bank 0's entry words (the first 20 paths of the routed
report), and none of them passes the pop lane's new logic.

``signoff run signoff/mbx_slice.toml -j 8 -D build=...`` (signoff 1.6d, from commit 1d93be4's
tree, without ``--record``) on the finished slice ran 31 minutes beside the landing checks:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1789 s
           fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: _05698_ and net453 at 71.289 16.836 um
   OPEN  slack        29 of 36 items passed, 297 s
           fail setup/func/SS: -0.17564 ns (at least 0), u_overflow.u_response.read_index_reg/QN to u_banks.g_bank[0].entry_word[96]_reg/D; 1828 of 15720 endpoints miss
           fail hold/func/FF: -0.016409 ns (at least 0), cr_ready[1] to g_lane[1].u_lane.cr_valid_reg/D; 45 of 15720 endpoints miss
   OPEN  clocks       7 of 10 items passed, 922 s
           fail port_skew/func/SS/clk: 0.073957 ns (at most 0.04715), ...; 102 of 2115 port registers over
   FAIL  record       16 of 18 items passed, 0 s
           fail hold_slack_ns: -0.016409, recorded as -0.036855 (within 0.0189)
           fail setup_slack_ns: -0.17564, recorded as -0.13502 (within 0.0189)
   SIGNOFF FAIL mbx_slice (not signed off): 24 passed; failed: routing, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Placement, the grid, DRC, LVS, equivalence, crossings, the bench, coverage, mutants and
gate-level simulation pass, and IR drop is 0.54% on VDD and 0.75% on VSS. The routing check
finds one corner-spacing marker on M4 that the detailed router's own count did not show; it was
not repaired, and stands in the pending list. The record check holds the slack to S29's
recorded figures, so it fails on setup 40.6 ps worse and on hold 20.4 ps better; S33 was not
recorded over them.

.. table:: S33 against S29 (SS, hold at its worst corner)

   ================================ ==================== ====================
   Figure                           S29                  S33
   ================================ ==================== ====================
   RTL                              frozen               mended (3d4b6c2)
   Synthesis cells                  49,067               49,270
   Global-route overflow, ECO       105                  52
   ECO cells added                  1,292                1,155
   Routed level, setup WNS          -135.0 ps            -175.6 ps
   Routed level, hold WNS           -36.9 ps             -3.1 ps
   Sign-off setup WNS at SS         -0.135 ns (1,752)    -0.176 ns (1,828)
   Sign-off hold WNS at FF          -0.037 ns (153)      -0.016 ns (45)
   Port-register skew at SS         72.0 ps              74.0 ps
   Slew misses at SS                214 pins             242 pins
   Routing markers at sign-off      0                    1
   Power at TT, IR drop VDD / VSS   39.50 mW, 0.51/0.50% 39.52 mW, 0.54/0.75%
   ================================ ==================== ====================
