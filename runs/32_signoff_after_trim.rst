===============================================
Run 32: whole sign-off run after the clock trim
===============================================

The layout with the clock trim of run 40 was rebuilt in the project's build
folder (``make route views``: clock stage, fill, GDS and views) at commit
4fb277c and signed off whole in FUNC_S, FUNC_W and SHIFT at the three
corners (2,784 s on 8 threads).

.. code-block:: text

   PASS  slack        63 of 63 items passed, 453 s
   PASS  clocks       27 of 27 items passed, 604 s
   PASS  routing      6 of 6 items passed, 692 s
   PASS  lvs          11 of 11 items passed, 841 s
   PASS  ir           2 of 2 items passed, 1455 s
   PASS  mutants      2 of 2 items passed, 1687 s
   PASS  drc          3 of 3 items passed, 2784 s
   SIGNOFF PASS pelister_ctm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's scripts on this layout: the clock report on the routed DEF
with extracted wires found 0 misses (sys_clk 2.710 ns, cfg_clk 2.700 ns,
ing_clk 2.976 and 2.959 ns, SHIFT skew 0.480 ns), and the scan flush passed
all eight chains (940 or 941 flops each, 1,005 shifts) on the final netlist.
The floorplan and scan check, the four-state reset run, the mux test and the
long test had passed in the ``make signoff`` run of run 30 and depend on
nothing that changed since.

.. table:: Figures before and after the trim

   ================================  ==========  ==========
   Figure                            run 31      run 32
   ================================  ==========  ==========
   setup slack, slow (ns)            +1.368      +1.368
   hold slack, fast (ns)             +0.012      +0.012
   SHIFT setup slack, slow (ns)      +15.650     +15.656
   cell area (um2)                   804,663     804,677
   power on the workload (mW)        49.58       49.59
   ================================  ==========  ==========

The fast-corner hold slack of 12 ps remains the thinnest margin.
