==========================================
Run 20: global route blocked by via walls
==========================================

The first global route of the placed design, with a trial clock tree and
then with the flow's own tree, ended with overflow on every vertical layer.
Metal2 and Metal4 were short of tracks on about 24,000 and 31,000 gcell
edges, while the die as a whole used only 16% of its routing. Lowering the
placement density from 0.6 to 0.35, or the Metal2 and Metal4 adjustments to
0.3 and 0.05, changed the count by less than 10%.

The congestion map showed the overflow as horizontal stripes about 26.5 um
apart across the whole cell area, which is the pitch of the Metal5 core
straps. Each strap lies over a rail of its own net, and the connection of
Metal1 to Metal5 made pdngen draw one via stack along the whole overlap:
103 stacks of Via1 to Via4, 0.22 um high and up to 2.9 mm long. Their Metal2,
Metal3 and Metal4 bars close every vertical track at each strap, so that
only the gaps at the macros' edges were left for the 1,632 nets that run
between the north and the south of the block. With the stacks under the
straps removed from a copy of the database, the same placement routed
without overflow in two seconds. Removing the Metal5 straps alone, or the
stacks under the TopMetal1 straps, did not help.

Fix, tried in a copy of the flow: the core grid keeps its Metal1 rails and
TopMetal1 straps, joined by the usual stacks at each crossing, and has no
Metal5 straps of its own. The SRAM grid keeps its Metal5 straps across the
macros' Metal4 stripes and their vias to TopMetal1. Dropping only the Metal1
to Metal5 connection leaves the rails between straps unfed, and pdngen
stops on those channels. Limiting the connection to four cuts a via keeps
the full-length metal bars.

The congestion tables of the global route (slow corner, all three modes
repaired) are as follows.

.. code-block:: text

   before  Metal2   382722   91338   23.87%   0 /  7 / 23970
           Metal4   618654   98605   15.94%   0 / 12 / 30942
           Total   2691415  437033   16.24%  16 / 19 / 55514
   after   Metal2   540759   86406   15.98%   0 /  1 / 1
           Metal4   748948  103836   13.86%   0 /  0 / 0
           Total   3085635  389974   12.64%   1 /  1 / 2

The figures before and after are given in the table below.

.. table:: Global route before and after the grid change

   ===========================  ==============  =============
   Figure                       flow grid       changed grid
   ===========================  ==============  =============
   overflowing gcell edges      55,514          2
   global route wire length     4.28 m          3.80 m
   placement, clock tree        flow            flow
   stage reached                global route    GDS
   ===========================  ==============  =============

The changed grid was not checked for static IR drop, DRC or LVS, and its
Metal5 straps over the cell area are gone, which the floorplan section of the
specification still describes.
