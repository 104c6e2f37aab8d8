Slice placement settings
========================

Runs S2 to S5 placed the same 47,500-cell slice netlist on the 180 x 131.5 um floorplan to
choose the placement settings. Each ran at 5 threads on a loaded machine.

.. table:: Placement settings

   ===== ===================================== ================ ============== ===========
   Run   Setting                               Global placement WNS after      Total time
                                                                repair (ps)
   ===== ===================================== ================ ============== ===========
   S2    timing-driven                         472 s            -476           17.9 min
   S3    no timing weights                     54 s             -725 (no       8.3 min
                                                                repair cap)    (place)
   S4    no timing weights, repair capped at   54 s             -544           13.3 min
         1,000 iterations
   S5    as S4, capped at 250 iterations       54 s             -610           not shorter
   ===== ===================================== ================ ============== ===========

Timing-driven placement cost seven minutes for about 250 ps at this netlist, whose worst
paths are 30 to 45 cells deep and cannot be placed out of trouble. The flow places without
timing weights and caps setup repair at 1,000 iterations, which S5 showed to be no slower than
250 under load. Timing-driven placement should be tried again once the RTL's paths are short.

The landing checks stop after global placement and design repair, without setup repair, so
that they stay within their time budget (about 20 minutes with repair at 4 threads in run S6).
