========================================
Run 68: the grade's sign-off with record
========================================

The grade's configuration was run with ``--record`` on the layout of
commit d62a8cc, with the bench, tests and model patches that commit
8d8e946 holds (``signoff run signoff/pelister_ctm_125.toml -j 10 --record
--out build/signoff/g125``). The faults were not yet listed in the
configuration; the faults check of commit ec5163c passed 40 of 40 (run
67). The run gave::

   SIGNOFF PASS pelister_ctm_125: 31 passed; not applicable: levels, faults, record

and wrote the grade's figures to ``runs/signoff.csv`` (commit 02bec3b).

.. table:: Figures of the grade in run 68

   =======================================  ====================================
   Figure                                   Value
   =======================================  ====================================
   setup slack, FUNC_S and FUNC_W, slow     +0.113 ns (free list to scheduler)
   setup slack, typical / fast              +1.328 / +1.855 ns
   hold slack, FUNC_S and FUNC_W, fast      +0.041 ns (scan_in[4] to its chain)
   hold slack, SHIFT, fast                  +0.036 ns
   setup slack, SHIFT, slow                 +16.484 ns
   FIFO read under the multicycle, slow     +6.369 ns (128 capture flops)
   logic cells                              32,201 (35,101 synthesized)
   cell area (um2)                          818,997
   clock skew, worst domain                 0.238 ns
   clock slew at typical, worst pin         101.8 ps
   static IR drop, VDD / VSS                0.088% / 0.041%
   power on the workload at 8 ns (typical)  61.99 mW
   router and DRC violations                0 and 0
   line and branch coverage                 99.3% / 98.3%
   mutants, all / control                   26 of 30 / 20 of 20
   =======================================  ====================================

The FIFO read figure was taken from the same layout with sign-off's slow
parasitics by ``scripts/path_classes.tcl`` with ``CLASS_FROM`` set to the
FIFO macros' B_CLK pins. The power is 24% above 1.0's 50.0 mW, close to
the ratio of the clock frequencies: the clock network alone takes 13.8 mW.

The frozen check held ports, pins, pin order and outline against the
final 1.0 layout with no change. The rebuilt check held the pin tables to
1.0's files and the grade's abstract, models and SDCs to
``handoff/1.2`` (15 of 15).
