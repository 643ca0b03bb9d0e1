=============================================
Run 22: routed layout with the changed grid
=============================================

The flow's own floorplan, placement, scan stitching, clock tree and repair
were run in a copy with the grid change of run 20, and then global route,
antenna repair, detailed route, fill, GDS and the hand-off views. The repair
after global route times all three modes at the slow and fast corners. It
added 248 buffers for slew and capacitance and 1,582 hold buffers, mostly on
the SRAM inputs, and the antenna repair placed 6 diodes. The detailed route
took 14 s on eight threads.

The routed timing below was taken from the final database with extracted
parasitics, one session for each mode and corner. The slow corner has 12%
more wire capacitance than nominal and the fast corner 12% less.

.. table:: Routed slack in ns

   ========  =======  ==========  =========  ==========
   Mode      Corner   setup WNS   setup TNS  hold WNS
   ========  =======  ==========  =========  ==========
   FUNC_S    slow     1.374       0          0.204
   FUNC_S    fast     3.536       0          0.022
   FUNC_W    slow     1.374       0          0.204
   FUNC_W    fast     3.536       0          0.022
   SHIFT     slow     15.554      0          0.164
   SHIFT     fast     17.593      0          0.022
   ========  =======  ==========  =========  ==========

The layout figures are given in the table below.

.. table:: Layout figures

   ===============================  ===================
   Figure                           Value
   ===============================  ===================
   global route overflow            2 gcell edges
   router violations                0
   antenna violations               0
   signal wire length               2.87 m
   vias                             348,667
   cell area (no fill)              803,815 um2
   placed cells                     45,092
   ===============================  ===================

The sign-off layout checks passed on this DEF:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed

Not run: DRC and LVS on the GDS, static IR drop of the changed grid, and
sign-off timing. The flow's own grid still stops at global route, so none of
these figures is from the committed scripts yet.
