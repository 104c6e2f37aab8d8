First slice and top synthesis
=============================

Run S1 synthesized the first complete slice RTL with the flow's Yosys script (LVT and RVT, SS
corner, ABC mapping for delay at 943 ps). Run T1 did the same for the top, with the slices as
black boxes.

.. table:: Cells by unit, run S1

   ======================= ======
   Unit                    Cells
   ======================= ======
   Banks and write buffers 18,071
   Credit counters         14,916
   Admission and skids      7,368
   Registers                4,328
   Doorbell                 2,977
   Overflow                 2,482
   Queue state              2,375
   Pop lanes (two)          3,293
   Slice                   55,815
   ======================= ======

The slice held 6,589 flip-flops and 11,900 um2 of cells and macros; the top 39,772 cells and
11,344 flip-flops, of which the eight ingress buffers took 24,408. The report also showed
6,273 inverters and 5,484 buffers in the slice.

Two causes were found in the netlist. The elastic buffer's entries, each loaded on its own
gated clock from an unpacked array, stayed as memory cells ("write clock 1 is incompatible
with other clocks"), so every FIFO was mapped as logic around a memory. The entries became a
packed array and the head select an AND-OR. The credit counters had an adder on each of the
256 counters. The second slice pass replaced them with one central read-modify-write and a
clock gate on each counter (run S8).

The flow maps every flip-flop to ``DFFHQNx1_ASAP7_75t_R``, which has only an inverted output,
and the scan swap keeps that inversion, so about one inverter a flip-flop remains where ABC
cannot absorb it. That accounts for most of the 35% between the flow's count and a plain
``synth`` count of the same RTL. It was not changed.

SKID_DEPTH was not chosen from this run, because no depth from 2 to 6 comes near 22,000 cells
(runs S7 to S9 give the counts by depth).
