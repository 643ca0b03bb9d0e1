==================================
Run 30: first whole sign-off run
==================================

``make signoff`` was run from an empty build folder at commit a5072cd (8
threads for the sign-off command). Synthesis, floorplan with scan
replacement, grid, placement with stitching, trees, repair, routing, fill and
the GDS merge took about 8 minutes. The sign-off command then ran every
check in FUNC_S, FUNC_W and SHIFT at the slow, typical and fast corners in
2,703 s, most of it the DRC deck with its extra rules.

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 22 s
           fail constant_output: 4 constant outputs not listed under [[allow]] ...: axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1]
           fail unread_input: 6 unread inputs not listed under [[allow]] ...: axi_wdata[21], axi_wdata[22], axi_wdata[23], axi_wdata[29], axi_wdata[30] and 1 more
   FAIL  crossings    2 of 4 items passed, 118 s
           fail unlisted/FUNC_S: 6744 crossings with no [[crossing]] entry ...
   PASS  slack        63 of 63 items passed, 365 s
   PASS  clocks       27 of 27 items passed, 559 s
   PASS  routing      6 of 6 items passed, 805 s
   PASS  lvs          11 of 11 items passed, 828 s
   PASS  ir           2 of 2 items passed, 988 s
   PASS  mutants      2 of 2 items passed, 1222 s
   PASS  drc          3 of 3 items passed, 2703 s
   SIGNOFF FAIL pelister_ctm (not signed off): 27 passed; failed: structure, crossings

Both failures were missing entries, not faults of the design. The AXI
responses are always OKAY by specification, and six write-data bits fall in
no register field. The crossings are the ones the specification lists: the
Gray pointers, the FIFO clear handshake, the run flag, the clock select and
the counters through synchronizers, the line entries as data qualified by a
synchronized pointer, the page size as static, and each reset through its
synchronizers. With those entries listed, ``--only crossings,structure`` on
the same database passed 12 and 7 items.

.. table:: Main figures of the run

   ===================================  ==============
   Figure                               Value
   ===================================  ==============
   setup slack, slow, FUNC_S/FUNC_W     +1.368 ns
   hold slack, fast, every mode         +0.012 ns
   logic cells                          31,234
   placed cells                         45,136
   wire length                          2.87 m
   router and DRC violations            0 and 0
   static IR drop, VDD / VSS            0.07% / 0.03%
   power on the workload                49.6 mW
   mutants, all / control               86.7% / 100%
   lines / branches covered             98.8% / 97.9%
   ===================================  ==============

The fast-corner hold slack of 12 ps is the thinnest margin. The IR figure
feeds the grid over every TopMetal1 strap, which is how the chip's grid
meets the block's supply pins, and leaves almost all of the 3% to the chip.
