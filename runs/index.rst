Runs
====

Every run that decided something, in order. Timing is at the SS corner with OCV derates, 28 ps
setup uncertainty, and scan flip-flops and clock gates in; placement runs have ideal clocks and
clock-tree runs propagated ones. Hold is the stage's own figure at its worst corner and is not
repaired before the clock tree. The slice's routing
stopped at pin access with turned banks (S14) and in the detailed router's first pass with
upright banks stepped by sites alone (S16r, S17); with banks stepped by sites and M5 tracks
(S18r) two passes left 8,798 violations, the count in its DRC column, and S18f is its first full
sign-off, whose timing figures are sign-off's own at SS (hold at FF). The top's T9 took one
detailed pass and is its first full sign-off, with sign-off's figures at SS. S28 is the slice's
first sign-off on the new outline, with sign-off's figures at SS (hold at FF), and T18 the top's,
with sign-off's figures at SS, as T22's on the mended RTL; S29 is the slice's sign-off after the ECO stage in sessions. S30,
S31 and T19 give the ECO session's figures on the extracted routes and placement estimates, and
S30's and T19's DRC column the markers after the first pass of the route of the changed nets,
which ended in neither run. The detailed-route rows give the timing of their global routes, since no timing
was read after detailed routing. Cell counts are the flow's
synthesis counts, or placed instances where marked i. RTL marked "working copy" was measured
between commits. Overflow is the total of the global router's layer table, which can differ from
the count of its congestion report (131 against 141 in S26). runs/signoff.csv holds the main
figures that ``signoff run --record`` wrote from the last recorded sign-off of each level (S34 for
the slice, T24 for the top), against which sign-off's record check holds later runs. S34r, the slice built again under T23,
gives the flow's own figures after its ECO stage; T24 built it again at 14 threads after the tree, with every figure equal.

.. table:: Runs

   ===== ========= ============================= ============== ========= ========== ====== ======== ======= ======= ================
   Run   Level     RTL                           Stage reached  WNS (ps)  TNS (ns)   Hold   Overflow DRC     Cells   Record
   ===== ========= ============================= ============== ========= ========== ====== ======== ======= ======= ================
   S1    mbx_slice first slice RTL, working copy synthesis      \-        \-         \-     \-       \-      55,815  S1-first-synthesis
   T1    mbx_top   first top RTL, working copy   synthesis      \-        \-         \-     \-       \-      39,772  S1-first-synthesis
   S2    mbx_slice working copy                  placement      -476      -3,032     \-     \-       \-      47,514  S2-placement-settings
   S3    mbx_slice working copy                  placement      -725      \-         \-     \-       \-      47,514  S2-placement-settings
   S4    mbx_slice working copy                  placement      -544      \-         \-     \-       \-      47,514  S2-placement-settings
   S5    mbx_slice working copy                  placement      -610      \-         \-     \-       \-      47,514  S2-placement-settings
   S6    mbx_slice working copy                  placement      -367.6    -1,255.6   \-     \-       \-      47,514  S2-placement-settings
   S7    mbx_slice working copy                  placement      -544.3    -1,780.9   \-     \-       \-      \-      S7-admission-rework
   S8    mbx_slice working copy                  placement      -367.6    -1,255.6   \-     \-       \-      \-      S7-admission-rework
   S9    mbx_slice 89b5d75                       placement      -360.7    -1,616.8   \-     \-       \-      47,721  S7-admission-rework
   S10   mbx_slice b8d885e                       placement      -333.7    -437.4     \-     \-       \-      47,358  S10-bank-writes
   S11a  mbx_slice working copy                  placement      -255.4    -654.3     \-     \-       \-      47,723  S11-pop-start
   S11   mbx_slice 8661d17                       placement      -280.6    -1,022.5   \-     \-       \-      47,711  S11-pop-start
   S12   mbx_slice d5b7a9b                       placement      -222.7    -292.8     \-     \-       \-      48,440  S12-freeze-passes
   S13   mbx_slice d7c8ebb (frozen slice RTL)    placement      -268.5    -321.5     \-     \-       \-      48,916  S12-freeze-passes
   S14   mbx_slice S12 netlist, 83b9c8a flow     clock tree     -317.6    -511.2     +5.0   \-       \-      59,609i S14-clock-tree
   S15a  mbx_slice S13 netlist, upright pairs    global route   -541      -1,134     \-     0        \-      \-      S15-bank-orientation
   S15b  mbx_slice S13 netlist, four MY banks    global route   -431      -814       \-     0        \-      \-      S15-bank-orientation
   S16a  mbx_slice S13 netlist, 24a0b83 flow     clock tree     -1,027.5  -2,087.8   +4.6   \-       \-      \-      S16-slice-tree-route
   S16   mbx_slice S13 netlist, 282c222 flow     clock tree     -589.6    -869.3     +3.5   \-       \-      \-      S16-slice-tree-route
   S16r  mbx_slice S16 tree, 53716e7 flow        global route   -657.0    -1,190.7   -154.9 18       \-      \-      S16-slice-tree-route
   S17   mbx_slice S16r routes, straps cut       detailed route \-        \-         \-     18       fail    \-      S17-slice-detailed-route
   S18   mbx_slice S13 netlist, 77f6878 flow     clock tree     -573.7    -849.1     +2.4   \-       \-      \-      S17-slice-detailed-route
   S18r  mbx_slice S18 tree, 5c076c4 flow        detailed route -1,538.1  -1,743.9   -170.0 \-       8,798   \-      S17-slice-detailed-route
   S18f  mbx_slice S18r routes, 6cc5372 flow     sign-off       -1,381    -1,755     -120   \-       8,798   \-      S18f-slice-signoff
   S19a  mbx_slice S13 netlist, SLVT swaps       placement      -226.2    -244.4     \-     \-       \-      \-      S19-slice-placement-repair
   S19c  mbx_slice S13 netlist, timing-driven    placement      -69.9     -8.6       \-     \-       \-      \-      S19-slice-placement-repair
   S19   mbx_slice S13 netlist, two repairs      placement      -43.2     -2.8       \-     \-       \-      54,138i S19-slice-placement-repair
   S20   mbx_slice S19 placement                 clock tree     -275.6    -138.0     +4.3   \-       \-      \-      S19-slice-placement-repair
   T2    mbx_top   f7a5f30, estimated slice      placement      -164.2    -21.1      -97    \-       \-      39,772  T2-top-placement
   T3    mbx_top   f7a5f30, estimated slice      placement      -250.4    -38.9      -97    \-       \-      39,772  T2-top-placement
   T4    mbx_top   98833c9, slice views of S9    placement      -584.5    -41.2      \-     \-       \-      39,810  T4-top-on-views
   T5    mbx_top   b601898, slice views of S13   placement      -367.1    -5.1       \-     \-       \-      42,516  T5-top-timing
   T6    mbx_top   T5 netlist, flow working copy clock tree     -544.9    -20.1      +5.0   \-       \-      \-      T5-top-timing
   T7p   mbx_top   T5 netlist, views of S16       placement      -188.6    -2.1       \-     \-       \-      \-      T7-top-tree
   T7a   mbx_top   T5 netlist, views of S16       clock tree     -461.7    -9.4       +5.0   \-       \-      \-      T7-top-tree
   T7    mbx_top   T5 netlist, views of S16       clock tree     -389.8    -12.9      +5.0   \-       \-      \-      T7-top-tree
   T8    mbx_top   T5 netlist, views of S16       clock tree     -663.5    -36.2      +4.1   \-       \-      \-      T8-top-route
   T9a   mbx_top   T8 tree, no clock rules        global route   \-        \-         \-     225,089  \-      \-      T9-top-strip
   T9    mbx_top   T5 netlist, views of S18f     sign-off       -888.9    -466.1     -230.9 14,358   173,989 \-      T9-top-strip
   T10   mbx_top   no FSM pass, scan tiles       placement      -31.7     -0.03      \-     \-       \-      63,707i T10-top-placement
   S21a  mbx_slice S13 netlist, 230 um outline   placement      -106.0    -117.0     \-     \-       \-      \-      S21-slice-outline-tree
   S21b  mbx_slice S13 netlist, banks east       placement      -17.5     -0.05      \-     \-       \-      \-      S21-slice-outline-tree
   S21   mbx_slice counters without gates        clock tree     -106.7    -8.0       +5.0   \-       \-      48,978  S21-slice-outline-tree
   S22p  mbx_slice S21 netlist, 220 um outline   placement      -20.2     -0.04      \-     \-       \-      \-      S21-slice-outline-tree
   S22   mbx_slice S21 netlist, 220 um outline   clock tree     -146.6    -58.6      +5.0   \-       \-      48,978  S21-slice-outline-tree
   S22g  mbx_slice S21 netlist, 220 um outline   global route   -496.7    -119.4     -83.7  871      \-      \-      S21-slice-outline-tree
   S23a  mbx_slice follow rule, before review    global route   -460.1    -682.8     -281.8 279      \-      49,131  S23-slice-hold-congestion
   S23b  mbx_slice S23a netlist, overflow pins   global route   -468.5    -195.0     -267.7 399      \-      49,131  S23-slice-hold-congestion
   S23   mbx_slice 98f34a6, fixed follow rule    global route   -715.3    -364.7     -90.9  181      \-      49,071  S23-slice-hold-congestion
   S23c  mbx_slice S23 tree, clock on M4 to M6   global route   -715.0    -324.3     -75.6  188      \-      \-      S23-slice-hold-congestion
   S23r  mbx_slice S23 routes, slew repair       global route   -190.6    -200.2     -90.5  \-       \-      \-      S23-slice-hold-congestion
   S23t  mbx_slice S23 placement, leaf gates     clock tree     -91.3     -46.7      +5.0   \-       \-      \-      S23-slice-hold-congestion
   S23v  mbx_slice S23 placement, near groups    global route   -818.5    -188.9     -252.7 160      \-      \-      S23-slice-hold-congestion
   S23g  mbx_slice S23 tree, M4 at 0.1           global route   -932.4    -429.0     -115.1 123      \-      \-      S23-slice-hold-congestion
   S23m  mbx_slice S23 netlist, M6 lane pins     placement      -47.4     -18.9      \-     \-       \-      \-      S23-slice-hold-congestion
   T11   mbx_top   T10 netlist, views of S21     placement      -1.7      -0.005     \-     \-       \-      \-      T11-top-outline
   T12   mbx_top   T10 netlist, views of S22     placement      0.0       0.0        \-     \-       \-      \-      T11-top-outline
   T13a  mbx_top   T12 placement, 190e6d5 flow   clock tree     -227.6    -14.2      +5.0   \-       \-      \-      T13-top-tree-route
   T13d  mbx_top   T12 placement, feed lines     clock tree     -232.6    -6.8       +5.0   \-       \-      \-      T13-top-tree-route
   T13e  mbx_top   T13a tree, M7 top layer       global route   \-        \-         \-     103,489  \-      \-      T13-top-tree-route
   T13j  mbx_top   T13d tree, M8 without room    global route   -252.7    -103.1     -154.6 0        \-      \-      T13-top-tree-route
   B1    mbx_top_b T9 routed top, ECO stage      global route   \-        \-         \-     \-       \-      \-      B1-revision-b-eco
   S24   mbx_slice S23m placement, M6 lane pins  detailed route -117.2    -119.3     -92.4  176      1,985   \-      S24-slice-route
   G1    mbx_top   T9 and T12, grid variants     IR analysis    \-        \-         \-     \-       \-      \-      G1-top-grid
   T14   mbx_top   S24 tree views, G1 grid       global route   -678.4    -93.4      -213.4 52       \-      \-      T14-top-route
   S25   mbx_slice S24 netlist, straps clear     detailed route -171.4    -145.2     -28.4  194      386     \-      S25-slice-straps
   S26   mbx_slice S24 netlist, banks face west  detailed route -229.5    -166.3     -32.7  141      252     \-      S26-slice-bank-orientation
   S27   mbx_slice S26, bank pins on M4 tracks   global route   -243.2    -220.1     -43.8  94       \-      \-      S27-slice-pins-on-tracks
   T15   mbx_top   T14 tree, clock from M4       global route   -1214.3   -72.9      -169.9 52       \-      \-      T15-top-clock-layers
   T16   mbx_top   T15, timing-driven routing    detailed route -420.8    -33.1      -54.9  43       27,942  \-      T15-top-clock-layers
   S28   mbx_slice S27, timing-driven reroutes   sign-off       -180.9    -150.2     -10.8  94       0       49,071  S28-slice-routed
   T17   mbx_top   S28 tree views                detailed route -296.0    -24.7      -48.1  46       25      \-      T17-top-on-s28-views
   T18   mbx_top   T17 routes, S28 final views   sign-off       -635      -39.4      -129   \-       25      42,474  T18-top-signoff
   S29   mbx_slice S28 routes, ECO in sessions   sign-off       -135.0    -94.5      -36.9  105      0       49,067  S29-slice-eco-sessions
   S30   mbx_slice S29 routes, changed nets      detailed route -83.4     -45.7      +5.0   \-       15,810  \-      S31-slice-eco-kept-routes
   S31   mbx_slice S28 routes, kept routes       global route   -115.8    -103.5     +5.0   56       \-      \-      S31-slice-eco-kept-routes
   T19   mbx_top   T17 routes, kept routes       global route   -200.7    -0.7       +2.6   0        43,351  \-      T19-top-eco
   S33   mbx_slice 3d4b6c2, from synthesis       sign-off       -175.6    -95.8      -16.4  52       1       49,270  S33-slice-mended-rtl
   T20   mbx_top   3d4b6c2, S33 tree views       global route   -313.2    -17.8      -132.7 49       \-      42,639  T20-top-mended-rtl
   S34   mbx_slice S33 routes, metal fix         sign-off       -175.6    -95.8      -16.4  \-       0       49,270  S34-slice-metal-fix
   T21   mbx_top   3d4b6c2, S34 views, detours   clock tree     -493.2    -10.0      +4.3   \-       \-      42,639  T21-top-final-views
   T21b  mbx_top   3d4b6c2, S34 final views      global route   -335.0    -36.5      -46.4  49       \-      42,639  T21-top-final-views
   T22   mbx_top   T21b routes, six passes       sign-off       -357      -51.3      -77    \-       131     42,639  T22-top-mended-routed
   S34r  mbx_slice S34 built again, same flow    final stage    -175.6    -95.8      -3.1   52       0       49,270  T23-top-flush-hold
   T23   mbx_top   a160214, S34r final views     global route   -313.0    -43.9      -58.5  66       \-      42,877  T23-top-flush-hold
   T24   mbx_top   a160214, T23 built again      sign-off       -383      -52.5      -82    66       32      42,877  T24-top-flush-hold-routed
   ===== ========= ============================= ============== ========= ========== ====== ======== ======= ======= ================
