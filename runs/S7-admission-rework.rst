Slice admission rework
======================

The first slice RTL placed at about -1,295 ps (repair_design only, no setup repair). Its worst
path ran from the head word's queue bits through port 0's admission decision, then port 1's,
which depended on it, and fanned out into the counter and doorbell updates: about 2,190 ps
against 905 ps available.

Runs S7 to S9 placed the slice after each step of a rework, with setup repair.

.. table:: Admission rework, placed SS timing

   ===== ========================================================== ========= ==========
   Run   RTL step                                                   WNS (ps)  TNS (ns)
   ===== ========================================================== ========= ==========
   S7    the two port decisions made independent; heads on one       -544.3    -1,780.9
         queue take turns, port 0 first
   S8    central counter read-modify-write, doorbell takes           -367.6    -1,255.6
         admissions a cycle late, one-hot pop queue
   S9    queue sums formed ahead, drain choice out of the            -360.7    -1,616.8
         admission path
   ===== ========================================================== ========= ==========

The worst paths after S9, with their depth in cells:

.. code-block:: text

   u_queues.main_count[24]          -> u_banks.g_bank[0].forward_entry[1]   29 cells  -361 ps
   g_lane[1].u_lane.data_read       -> u_doorbell.irq[7]                    22 cells  -356 ps
   u_overflow.u_response.read_index -> u_overflow.head_pending[0]           21 cells  -351 ps
   u_admission.g_port[1].u_skid.read_index[0] -> u_admission.head_count[7] 21 cells  -349 ps

The cell count fell from 35,700 to about 31,300 in a plain Yosys count, and to 47,721 in the
flow's. The turn-taking costs throughput: a slice-level bench measured 1.49 to 1.52 messages a
cycle at saturation, against 1.56 to 1.59 before. The pop start (queue flags to read grant to
the bank's forward pick), the irq compare on the next count, the head count look-up and the
ECC decoder on ``dq_data`` remain over the period and are the next RTL work.

.. table:: Cells by SKID_DEPTH, plain Yosys count of the S9 RTL

   ========== ====== ===========
   SKID_DEPTH Cells  Flip-flops
   ========== ====== ===========
   2          30,759 6,547
   3          30,623 6,799
   4          31,262 7,045
   5          31,742 7,297
   6          32,097 7,543
   ========== ====== ===========
