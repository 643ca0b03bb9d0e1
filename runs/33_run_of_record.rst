===============================================
Run 33: run of record after the layout review
===============================================

``make signoff`` was run once in a clean clone of commit 8b7d23a with an
empty build folder: synthesis to GDS and the hand-off views, the sign-off
command on 8 threads with ``--record``, then every project script of the
target. The layout is the one whose views are committed in ``handoff/``,
and the flow rebuilt it byte for byte (rebuilt check, 15 of 15 items).

Sign-off
--------

The sign-off command passed every check in FUNC_S, FUNC_W and SHIFT at
the slow, typical and fast corners (2,376 s).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 3 s
   PASS  bench        18 of 18 items passed, 126 s
   PASS  crossings    13 of 13 items passed, 103 s
   PASS  electrical   28 of 28 items passed, 530 s
   PASS  slack        63 of 63 items passed, 531 s
   PASS  lvs          11 of 11 items passed, 805 s
   PASS  routing      6 of 6 items passed, 912 s
   PASS  clocks       27 of 27 items passed, 1018 s
   PASS  ir           2 of 2 items passed, 1206 s
   PASS  mutants      2 of 2 items passed, 1476 s
   PASS  drc          3 of 3 items passed, 2376 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pelister_ctm: 30 passed; not applicable: frozen, levels, faults, record

The main figures are given below beside those of run 32, the last layout
before the review.

.. table:: Figures of the run of record

   ==================================  ==============  ==============
   Figure                              Run 32          Run 33
   ==================================  ==============  ==============
   setup slack, FUNC_S/W, slow (ns)    +1.368          +1.332
   setup slack, SHIFT, slow (ns)       +15.656         +16.400
   hold slack, every mode, fast (ns)   +0.012          +0.032
   hold slack, views' own timing (ns)  -0.001          +0.025
   logic cells                         31,234          31,365
   cell area without fill (um2)        804,677         809,805
   utilisation of the L core, routed   not measured    51.96%
   die area, bounding box (um2)        5,645,400       5,645,400
   static IR drop, VDD / VSS           0.07% / n/a     0.055% / 0.037%
   power on the workload (mW)          49.6            50.0
   mutants, all / control              26/30, 20/20    28/30, 20/20
   coverage, lines / branches          98.8% / 97.9%   99.3% / 98.5%
   ==================================  ==============  ==============

The worst hold path at the fast corner is the write address of an egress
SRAM (``u_read_path.buf_wr_addr[7]`` to ``u_egress_buffer.ram0``, +32 ps).
The removal check of the mux's wide enable, the -1 ps of run 40, now reads
+224 ps in sign-off. The worst setup paths run from the read port of a
FIFO SRAM straight into its capture flops (``u_ingest_fifo.ram0`` B_DOUT to
``read_data[30]``, +1.332 ns, and the next four bits within 7 ps). The
SRAM's own access takes 7.87 ns of the 10 ns at the slow corner, and the
wire to the flop 0.3 ps. The SRAM's clock pin is reached at 2.84 ns and its
capture flops at 2.46 ns, which costs 0.38 ns of the slack. The slack is
therefore set by the macro and its clock pin, not by placement or wire.

Project scripts
---------------

Every project script of the target passed, in the same run, after the
sign-off command (66 min 54 s for the whole target).

.. code-block:: text

   floorplan: 10 passed, 0 failed, 0 skipped              (after the trees, utilisation 51.56%)
   PASS utilisation: 51.96% of 4.747 mm2 (cells 0.810 mm2, macros 1.657 mm2), routed window 51.0% to 53.0%
   floorplan: 10 passed, 0 failed, 0 skipped              (routed layout)
   clock report: 0 misses
   scan flush: PASS, /work/rec/build/flow/views/pelister_ctm.v, 42 s
   xreset: PASS
   shortest ing_clk phase 5.208 ns (switch_00)
   MUX PASS: 354 cases passed, 174 s (limit 5200 ps)
   long: N = 2048, 6656 lines in, 18881452 samples checked, 2 half apertures output
   long test: PASS
   integration: PASS
   scripts passed

The scan flush shifted through all eight chains (943 or 944 flops) on the
final netlist. The trial integration timed the hand-off SDCs against the
project's in every mode at both corners, with the hand-off SPEF and with
the sign-off command's, within 1 ps of each other, and read the hand-off
views in the small top with no warning other than the two expected ones on
ing_clk, a clock made inside the block.

The clock report on the routed layout, with the SPEF of each corner, gave
the table below (slow corner).

.. code-block:: text

   mode    corner clock       sinks  mean(ns)  skew(ns)     first      last
   func_s  slow  cfg_clk       306     2.737     0.016     2.727     2.743
   func_s  slow  ing_clk       483     3.002     0.132     2.976     3.108
   func_s  slow  smp_clk_s      13     2.659     0.004     2.656     2.660
   func_s  slow  smp_clk_w       7     2.699     0.007     2.697     2.704
   func_s  slow  sys_clk      6757     2.654     0.146     2.612     2.758
   func_w  slow  ing_clk       483     2.984     0.132     2.958     3.090
   shift   slow  scan_clk     7566     3.132     0.273     2.968     3.241
   ing_clk insertion differs by 0.019 ns between func_s and func_w at the slow corner
   clock report: 0 misses

Not run in this target: the model checks (``make model``), which passed
(MODEL PASS) on the model files of commit 21122de, and the second mutant
draw, which passed 26 of 30 and 19 of 20 on the bench of commit 0cfa0aa.
