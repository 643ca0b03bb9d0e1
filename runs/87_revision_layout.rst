=======================================
Run 87: release 1.6's layout and trials
=======================================

Release 1.6 is release 1.5's source with ``rv125/rtl.patch``, synthesized
and laid out in ``build/rv125`` by the flow of release 1.4 (``make
rv125-views``). Two trials on release 1.5's source in ``build/rv125-dry``
and one on a first copy of the RTL patch in ``build/rv125-trial`` came
first. Each layout took 6 to 8 minutes to the hand-off views at four
threads.

Trials
======

The first trial with release 1.4's spare plan failed two checks of the
routed layout.

.. code-block:: text

   FAIL far-limit: farthest logic cell 333.8 um from a whole cluster's centre, limit 300 um, 5 beyond
   FAIL scan-chains: 2 faults, such as {chain 7: synchroniser stage
        u_ingest_fifo.u_write_pointer_sync.stage\[11\]$_DFF_P_ feeds more than its second stage}

The far cells sat in the 46 um channel between the ingest FIFO macros at
x = 2,160 um. Global placement had left them over the macro near x = 1,990
um, legalisation moved them up to 170 um into the channel, and the cluster
planned for them could not stand there, so it landed far away. A plan
distance of 240 um in place of 270 um alone left the farthest cell at
332.3 um. The hold repair at global route (margin 0.08 ns) had put a
buffer after two synchroniser first stages (hold14447 and hold14787).

The fixes are those of the specification, Section 12.4: logic over a
macro is taken at its nearest edge, each centre is taken where its cluster
can stand and centres are added until every point is within the plan
distance, and ``FLOW_SYNC_DIRECT=1`` marks the 113 first-stage nets
do-not-touch before the repairs after the tree. The second trial passed
both checks (50 clusters, farthest cell 274.4 um). The trial on the RTL
patch at a plan distance of 240 um passed with a repair buffer 296.0 um
from a cluster, so the plan distance of ``rv125/spares.txt`` is 220 um.
Release 1.4's detailed placement was rebuilt with the old and the new
spare script and gave the same DEF.

Layout of record
================

.. table:: Release 1.6's layout against release 1.4's

   ==========================================  ===============  ===============
   Figure                                      1.4 (run 78)     1.6
   ==========================================  ===============  ===============
   synthesized cells, logic cells              26,378, 24,486   26,331, 24,981
   spare clusters, spare cells                 48, 1,152        55, 1,320
   utilisation of the L-shaped core, routed    52.12%           52.22%
   cell area                                   817,316 um2      822,086 um2
   farthest logic cell from a cluster          under 300 um     296.0 um
   setup, FUNC_S and FUNC_W, slow              +0.253 ns        +0.249 ns
   hold, every mode, fast                      +0.057 ns        +0.084 ns
   SHIFT setup, slow                           +16.596 ns       +15.578 ns
   router and DRC violations                   0 and 0          0 and 0
   ==========================================  ===============  ===============

The timing is the sign-off command's, from a run of the layout's checks
alone (``--only`` without the bench, 23 checks passed, DRC in 2,430 s, out
``build/signoff/rv125-layout``); its frozen check could not run because
release 1.0's layout was not yet built in the folder, and passed on its
own once it was. The clock report had no miss (excerpt
``runs/excerpts/87_clock_report.txt``): sys_clk 2.693 ns, cfg_clk 2.738
ns, ing_clk 2.987 and 2.978 ns in FUNC_S and FUNC_W (0.009 ns apart), and
the worst skew 0.431 ns (scan_clk in SHIFT). The floorplan and scan check
passed 12 of 12 and the spare check 13 of 13, with its faults and the
chain-end fault failing as they must.
