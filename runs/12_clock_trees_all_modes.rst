=====================================
Run 12: clock trees in every mode
=====================================

The trees of run 11 were kept, and three changes followed. The repair
behind the tree now times FUNC_S, FUNC_W and SHIFT at the slow and fast
corners in one session, each pair a scene of its own. Shift is balanced by
branch chains on the scan_clk inputs of the root muxes. The SRAM clock pins
join the nearest leaf with room rather than a leaf of their own port's
flops, some of which stand 1 mm away.

In shift, scan_clk reached the roots at the notch 0.37 ns after those on
the north edge, and the mux's own flops ended 0.44 ns after the sys_clk
sinks. Each root whose domain ends over half a pair before the latest one
now gets a chain on its scan_clk input alone, beside the mux, where
function does not see it::

   cts: sys       3.147 ns in shift
   cts: ing       3.495 ns in shift
   cts: strip     3.584 ns in shift
   cts: sys_scan   7 pairs of 0.086 ns, mean 3.622 ns, spread 0.196 ns, aim 3.584 ns
   cts: cfg_scan   6 pairs of 0.087 ns, mean 3.590 ns, spread 0.009 ns, aim 3.584 ns

A first try laid the ingest branch along the scan_clk wire from its last
repeater, where one pair alone added 0.73 ns. The branches now stand at
their mux.

Hold in FUNC_W and SHIFT had not been repaired. Timed in every scene, run
11's database missed hold in SHIFT at the fast corner by 0.30 ns at the
ingest port's registers, since the tester's inputs count from the mean
scan_clk arrival and the ingest tree ends later, and rst_ing_n missed
removal by 0.19 ns. All six scenes now meet, with about 420 hold cells in
place of the 1,365 buffers of run 11, because delay cells are allowed to
hold repair.

.. table:: After the tree and repair, from the database

   ============  ==============  ==============  =============
   Scene         Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)
   ============  ==============  ==============  =============
   FUNC_S slow   +1.32           0.00            +0.14
   FUNC_S fast   +3.34           0.00            +0.10
   FUNC_W slow   +1.32           0.00            +0.14
   FUNC_W fast   +3.34           0.00            +0.10
   SHIFT slow    +14.91          0.00            +0.14
   SHIFT fast    +16.87          0.00            +0.10
   ============  ==============  ==============  =============

The clock report met every target at the slow corner. The SRAM pins moved
the ing_clk skew from 0.179 to 0.125 ns.

.. table:: Clock report, slow corner

   ==========  ======  ==========  =========  =========
   Clock       Mode    Mean (ns)   Skew (ns)  Target
   ==========  ======  ==========  =========  =========
   sys_clk     FUNC_S  2.674       0.199      2.7
   cfg_clk     FUNC_S  2.734       0.010      2.7
   ing_clk     FUNC_S  2.988       0.125      3.0
   ing_clk     FUNC_W  2.972       0.125      3.0
   smp_clk_s   FUNC_S  2.605       0.017
   smp_clk_w   FUNC_S  2.528       0.002
   scan_clk    SHIFT   3.614       0.267
   ==========  ======  ==========  =========  =========

The two ing_clk modes differ by 0.016 ns. At the fast corner the shift
skew is 0.376 ns, since the branches are sized at the slow one. Setup in
FUNC_S is bound by sys_clk paths, 0.10 ns above the +1.22 ns of placement.

Not checked in this run: routed parasitics. Figures rest on the placement
estimate of the tree's wires.
