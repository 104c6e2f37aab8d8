Bank write rate and the flush rule
==================================

After the admission rework the workload run measured 1290 enqueues a slice a cycle against
1500, and the credit run failed on a pop during a flush. A probe of slice 0 over about 3,450
cycles counted why each port head did not move:

.. table:: Port stalls on slice 0, in cycles

   ======================================= ====== ====== ====== ======
   Cause                                   Port 0 Port 1 Port 0 Port 1
                                           before before after  after
   ======================================= ====== ====== ====== ======
   No room in the bank's write buffer      528    565    122    153
   Both ports on one bank (needs 2 free)   0      200    0      140
   Same-queue turn                         98     311    46     308
   Skid empty                              401    366    564    457
   ======================================= ====== ====== ====== ======

Half of the bank reads were forwarded from a write buffer, and a forwarded read blocked the
bank's write in the next cycle, because the read and the write shared one entry mux. Forwarded
reads now have a mux of their own, which gave 1468, and a bank whose write buffer would fill
takes a write instead of a read for one cycle, which gave 1518 enqueues and 1512 dequeues.
Raising SKID_DEPTH to 6 had given only 1468 to 1483 on the earlier RTL, so it stays at 4.

The flush failure came from FLUSH_BUSY clearing as soon as the queue was empty, while a pop
handshaken during the flush still sat in the top's pop stage. FLUSH_BUSY now clears only once no
pop of the queue waits in the slice and the slice's pop_ready was high the cycle before.

Run S10 placed the result (commit b8d885e, less one edit that changes no logic) at SS.

.. table:: Placement before and after

   ===== ========= ========== ======
   Run   WNS (ps)  TNS (ns)   Cells
   ===== ========= ========== ======
   S9    -360.7    -1,616.8   47,721
   S10   -333.7    -437.4     47,358
   ===== ========= ========== ======

.. code-block:: text

   u_queues.main_count[40] -> u_banks.g_bank[2].forward_entry[0]       -333.7 ps
   u_queues.main_count[40] -> u_queues.main_count[39, 38, 49, 36, 35]  about -328 to -334 ps

The second group is probably the new read hold, which feeds the read grant; it was not traced.
The doorbell and ECC paths of S9 are no longer among the worst. The bench's visibility case
was found to try fixed offsets of 2 and 3 cycles, left over from an older latency figure, and
now tries the cycles around the specified 4.
