==================================================
Run 03: RTL changes called for by the bench runs
==================================================

Two RTL changes followed failing project tests before the RTL freeze at
commit f7c918f. Both are recorded here with the test that showed them.

Ingest starved by egress reads (commit 9e8e851)
===============================================

The workload run lost a whole range line in half aperture 2, when the
address generator writes layout A into one page while the egress reads
layout R from the other as fast as the egress buffer frees tiles::

   ERROR scoreboard (8121565000): half aperture 2 line 83 bin 0: output 5a176ce2, expected 400792e7
   sdram: 34098 ACT, 33376 READ, 197289 WRITE, 32823 PRE, 1016 REF, ...

A monitor on the ingest FIFO showed its occupancy growing by about 3,000
samples over 80,000 cycles until the line entry FIFO filled. Three causes
were found in a trace: read hits kept the data bus while writes waited, a
starved entry in the slot at the queue's tail blocked every enqueue while
about ten slots were free, and the address generator alternated writes with
reads although the ingest cannot wait. Writes now go first at the enqueue,
each direction's turn is bounded (48 cycles for waiting writes, 192 for
reads), requests take the lowest free slot, and age is a two-generation
order.

.. table:: Ingest FIFO peak occupancy in samples (workload)

   ======================  ===========  ==========
   Half aperture           before       after
   ======================  ===========  ==========
   1 (R write, R read)     846          513
   2 (A write, R read)     3,132, lost  513
   3 (A write, A read)     921          514
   ======================  ===========  ==========

Lines did not fit the ingest FIFO at N = 2048 (commit f7c918f)
==============================================================

The long test at N = 2048 dropped 919 samples of its first line by cycle
10,346. The read side took a line only once its descriptor had been pushed
at the line's end, and a 4,096-sample line cannot fit whole in a FIFO that
reports full at 4,095. The port now pushes an entry when a line starts and
another only when a line ends short, and the read side streams a line as it
arrives. The data write pointer is published two ing_clk cycles after the
write, so that a short line's end entry always reaches the read side before
the next line's first sample. The long test then passed in 651 s with 27.3 M
samples in and 18.9 M checked out, and all bench runs passed. A copy with
the hold-back removed failed 18 of 20 runs of the FIFO's unit bench.
