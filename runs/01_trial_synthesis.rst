================================
Run 01: trial synthesis and size
================================

The first synthesis of the complete RTL (commit 9e8e851) at the slow corner
(1.08 V, 125 C), with the FUNC_S constraints, register names kept and no
scan, gave the counts below. QUEUE_DEPTH was then varied in a copy of the top
level with everything else unchanged.

.. table:: Synthesized size against queue depth

   ===========  ===========  ==========  ===========  =========
   QUEUE_DEPTH  logic cells  registers   all cells    buffers
   ===========  ===========  ==========  ===========  =========
   32           28,798       6,956       31,661       2,861
   36           30,699       7,388       33,875       3,174
   37           31,124       7,496       34,609       3,483
   40           32,434       7,820       35,939       3,503
   ===========  ===========  ==========  ===========  =========

An entry costs about 475 logic cells, which is its 72-bit payload, 16-bit
tag, row and column with their load enables, and its share of the pick and
entry multiplexers. The plan's estimate was 375.

Decision: QUEUE_DEPTH = 37, which comes nearest the planned 31,000 cells
(31,124). The unit bench of the SDRAM controller sustained 0.25 write plus
0.25 read words per cycle in both layout pairs at every depth from 16 to 48,
so the depth is set by size alone. The throughput figure is measured at 37.

The synthesis warned that the egress skid buffer's read pointer could index
past its five entries. The pointer wraps at four and is reset, so those
states are unreachable; the warning stands as a note.
