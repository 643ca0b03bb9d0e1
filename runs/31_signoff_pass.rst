========================================
Run 31: whole sign-off run, SIGNOFF PASS
========================================

The layout of run 30 was signed off again at commit 06876ac, after the
crossings, the always-OKAY AXI responses and the unused write-data bits had
been listed. Nothing in the layout changed. The sign-off command ran every
check in FUNC_S, FUNC_W and SHIFT at the three corners in 2,645 s (8
threads).

.. code-block:: text

   PASS  structure    7 of 7 items passed, 22 s
   PASS  crossings    12 of 12 items passed
   PASS  slack        63 of 63 items passed
   PASS  lvs          11 of 11 items passed, 968 s
   PASS  ir           2 of 2 items passed, 1146 s
   PASS  mutants      2 of 2 items passed, 1484 s
   PASS  drc          3 of 3 items passed, 2645 s
   SIGNOFF PASS pelister_ctm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal those of run 30 (setup +1.368 ns at the slow corner, hold
+0.012 ns at the fast corner, 0 DRC markers, IR drop 0.07%).

The project's clock report on this routed layout, with extracted wires,
missed two of its own targets, which the sign-off command does not judge:

.. code-block:: text

   MISS func_s sys_clk insertion 2.563 ns, target 2.700 +- 0.100 ns
   MISS func_w ing_clk insertion 2.885 ns, target 3.000 +- 0.100 ns
   MISS func_w sys_clk insertion 2.563 ns, target 2.700 +- 0.100 ns

The trees had been sized against the placement's wire estimate, which is
slower than the extracted wires. Run 40 trims the insertion on the routed
database, and run 32 signs off the result.
