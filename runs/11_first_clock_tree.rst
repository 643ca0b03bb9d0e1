==========================
Run 11: first clock trees
==========================

The first trees were built on the scanned placement with a delay chain of
inverter pairs behind each shift-mode mux, sized in the session until the
mean arrival at the sinks met its target, and repaired in FUNC_S alone at
the slow and fast corners. The SRAM clock pins were taken off before the
tree and hung on leaves afterwards. The database was handed on for routing
trials at once.

The clock report then missed twice at the slow corner::

   func_s  slow  ing_clk   483   3.260   0.187
   shift   slow  scan_clk 7542   3.246   0.650
   MISS func_s ing_clk insertion 3.260 ns, target 3.000 +- 0.100 ns
   MISS shift scan_clk skew 0.650 ns over 0.600 ns

Two causes were found. The chain cells had been measured where they were
put, on a line from the root to its sinks, and only legalized later. The
strip and wide branches stood 60 inverters deep on a few square microns,
and legalizing them spread them out and added about 0.2 ns. Each chain is
now legalized before every measurement. The report had also read the DEF,
which loses what the tree builder planned for its trunk nets, and gave a
sys_clk skew of 0.404 ns where the database gave 0.185 ns. The report now
reads the database of a placed tree, and a DEF with its SPEF once routed.

The shift skew had a cause of its own. scan_clk enters on the north edge
and reaches the roots at the notch 0.37 ns after those of sys_clk and
cfg_clk, so the ingest domains end late in shift. Run 12 mends that.

The table below gives the same layout read from its DEF and from its
database, and the layout of run 12, whose chains were legalized as they
grew.

.. table:: Slow corner, FUNC_S and SHIFT

   ========================  ===============  ===============  ===============
   Figure                    Run 11 DEF       Run 11 database  Run 12
   ========================  ===============  ===============  ===============
   sys_clk mean / skew (ns)  2.784 / 0.405    2.654 / 0.184    2.662 / 0.185
   ing_clk mean / skew (ns)  3.260 / 0.187    3.118 / 0.141    3.049 / 0.141
   scan_clk skew (ns)        0.650            0.565            0.192
   ========================  ===============  ===============  ===============

Not checked in this run: hold in FUNC_W and SHIFT, which the repair did not
yet time.
