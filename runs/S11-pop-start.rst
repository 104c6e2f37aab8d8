Pop start and bank read decision
================================

After run S10 the worst paths ran from a queue's main count through the lane's read grant to the
bank's forward pick. The rework held each queue's nonzero main count and empty overflow in
registers, formed both lanes' forwarding picks ahead of the grant, let each bank decide its
read from its own requests, and made the bank and pop-start selects one-hot. Every change keeps
the behaviour at the ports: all twelve bench runs pass with the same rates (1518 and 1512) and
latencies (7 and 5).

.. table:: Placement before and after

   ===== =============================================== ========= ========== ======
   Run   RTL                                             WNS (ps)  TNS (ns)   Cells
   ===== =============================================== ========= ========== ======
   S10   b8d885e                                          -333.7    -437.4     47,358
   S11a  flag registers and per-lane forward picks        -255.4    -654.3     47,723
   S11   8661d17, S11a plus one-hot selects and the       -280.6    -1,022.5   47,711
         bank-local read decision
   ===== =============================================== ========= ========== ======

Placement moves WNS by about 30 ps between runs of nearly equal netlists, so S11a and S11 differ
by noise as much as by design. The worst paths now sit in five groups between -250 and
-280 ps, and every group must shorten before WNS moves much further:

.. code-block:: text

   u_admission.g_port[1].u_skid.read_index[1] -> u_admission.head_count[4]   -281 ps  look-ahead count read
   u_registers.group_index[4]                 -> u_registers.cfg_rdata[1]    sender-count read, 32-way mux
   g_lane[1].u_lane.done_valid                -> u_doorbell.irq[7]           irq compare on the next count
   u_queues.overflow_count[20]                -> u_queues.tail[48]           spill decision
   u_queues.overflow_count[19]                -> u_queues.overflow_count[39] spill decision (S11a)

A further step that moved the doorbell compares ahead of the step choice cost about 1,000 cells
and placed at -282 ps, and was not kept. A register stage on the sender-count read would make
those reads a cycle longer, which the interface specification allows but the top's register
bus must then wait for.
