==================================================
Run 72: release 1.3's layout, gates and decoupling
==================================================

Release 1.3 is release 1.2's source, unchanged, synthesized with register
clock gates on the banks that run 71 found loading least, and placed and
routed in ``build/lp125`` on 1.0's floorplan by the block's scripts, with
the variables that only release 1.3 sets (``FLOW_CLOCK_GATES``,
``FLOW_DECAP``, ``FLOW_ECO_SETUP``, ``FLOW_ECO_HOLD``). ``make
lp125-views`` runs every stage. The layout of commit 70d9b93 is the fifth
routing of the level, and the faults of the first four are given below.

Banks and area
==============

Run 71 put 32.3 mW of release 1.2's 35.4 mW sequential group (steady
window) in the register clock pins, whether a register loads or not, and
15.3 mW in entries 3 to 36 of the command queue, whose bits change about
once in 350 cycles. The first trial gated entries 5 to 36 (416 gates for
3,232 bits). Its area was read at placement and after the trees against
release 1.2's, as given below.

.. table:: Cell area of the first trial against release 1.2

   ==============================  ===========  ===========  ===========
   Stage                           Release 1.2  Trial        Difference
   ==============================  ===========  ===========  ===========
   synthesis (area report)         2,276,459    2,219,737    -56,722
   placement, cells (mm2)          0.777        0.726        -0.051
   after the trees and repair      0.800        0.787        -0.013
   ==============================  ===========  ===========  ===========

The hold multiplexers go at synthesis, but a gate of the kit drives a
small tree of its own (one or two buffers) to keep the clock slew at its
registers, and the trees and repair give back most of the area. The limit
of about 55,000 um2 net is therefore far from binding, and the selection
was widened to entries 3 to 36 and the read path's tag memory, whose bits
change about once in 900 cycles. The timing working copies of the control
unit were named as well, but synthesis gave them no gate, and the list no
longer names them. The layout of record has 474 gates for 3,690 bits,
24,494 logic cells at synthesis against release 1.2's 32,209, and a routed
utilisation of 51.84% (release 1.2: 52.16%).

Trees behind the gates
======================

With the gated nets listed beside the domain trees in one call, the domain
trees were built before the trees behind the gates, and the gated sinks
came 0.3 to 0.5 ns late: sys_clk's spread at placement was 0.522 ns, and
the timer put its registers 739 ps apart. The tree step now builds the
gated trees first, so that each domain tree sees the time behind its
gates. The spread fell to 0.172 ns.

The deeper tree then read 2.415 ns at one pair of the sys_clk delay chain,
whose single pair drives the whole tree and reads 0.628 ns, so the step
stopped short of 2.7 ns. A chain of one pair still short of its aim by more
than the 0.1 ns margin now grows by a pair. No chain of releases 1.0 to 1.2
stopped so (their logs show every first step of at least one pair).

Decoupling
==========

The placer's filler command stops at a gap that no given cell fits
(``DPL-0002``, a gap of three sites), so the decap cells are placed by the
flow's own row walk, the widest first, in every gap of four sites or more,
at the start of the detailed route step. The first clock insertion trim
then failed to legalize its 20 new inverters (``DPL-0036``): with a window
of 4 um and one row it had cleared only 9 decap cells. The window is now
10 um and two rows. The step of record placed 167,751 decap cells, and the
two post-route steps removed 273 of them around 62 new or resized cells,
which leaves 160,021 sg13g2_decap_8 and 7,457 sg13g2_decap_4 (97.6% of the
free site area, 5,810 pF at the typical corner).

Closure after routing
=====================

The first routed layout read -0.206 ns of setup with extracted wires at
the slow corner (TNS -2.655 ns), 62 endpoints under 0.05 ns in two classes,
all from the command queue's free-slot register into the scheduler's data
registers. The launch clock reached ``free_onehot[14]`` 0.31 ns after the
capture clock reached ``data_upper[24]``, and the data path took 7.48 ns,
against 0.23 ns and 7.38 ns on release 1.2's layout, where the same class
was the worst at +0.018 ns by the flow's extraction. The routing estimate
had read +0.25 ns. SHIFT read -0.026 ns of hold at the fast corner from
scan_in[0] into the first flop of chain 0, ``settle_count[2]`` of the
ingest mux.

.. table:: Post-route repair settings and results (flow's extraction)

   ======================  ===============  ==================  =================
   Repair                  Setup, slow      Hold, SHIFT fast    Sign-off slack
   ======================  ===============  ==================  =================
   none                    -0.206 ns        -0.026 ns           not run
   setup 0.1, hold 0.05    -0.011 ns        +0.068 ns           not run
   setup 0.1, hold 0.02    +0.012 ns        +0.066 ns           +0.059 / +0.073
   ======================  ===============  ==================  =================

The setup repair resized 11 cells and cleared the free-slot class. With a
hold margin of 0.05 ns the hold repair put two buffers behind scan_in[0],
and the same input then missed its FUNC_S bound into the smp_clk_s flop by
0.011 ns. At 0.02 ns the hold repair adds less delay. The last column is
sign-off's slack check (a copy of the configuration pointed at that
layout, slack, electrical and clocks only): setup +0.059 ns (FUNC_S and
FUNC_W, slow), hold +0.073 ns (SHIFT, fast) and +0.079 ns (FUNC_S, fast),
63 of 63 items and 28 of 28 electrical items passed.

The clock report on the first routed layout (``make lp125-clock-report``)
found 0 misses: sys_clk 2.642 ns with a skew of 0.229 ns over 6,772 sinks,
3,690 of them behind gates, cfg_clk 2.668 ns, ing_clk 2.994 and 2.982 ns in
FUNC_S and FUNC_W, and scan_clk a skew of 0.367 ns in SHIFT. On the layout
of record the same report gives sys_clk 2.638 ns and the other figures
unchanged (run 75).

Not run or open here
====================

The full sign-off of this layout is run 74. The steady-window power of
48.56 mW in the comparison of release 1.3 with release 1.2 was measured on
the layout before the post-route setup and hold repair, which differs from
the layout of record by the cells of that repair. Run 74 measures it again
on the layout of record.
