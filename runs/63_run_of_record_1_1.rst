==========================================
Run 63: run of record of releases 1.0, 1.1
==========================================

``make signoff`` was run once from a clean clone of commit b032094 with an
empty build folder. It built the 1.0 layout to GDS and its views, the 1.1
ECO on it and the 1.1 views, ran both sign-off configurations side by side
(6 jobs each), and then the project scripts of both releases. Both
configurations gave SIGNOFF PASS::

   SIGNOFF PASS pelister_ctm: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS pelister_ctm-eco: 33 passed; not applicable: levels

The 1.0 layout, views and figures equal those of run 33, and the ECO's DEF
and 1.1 models equal the ones built during the work byte for byte. The ECO
stage printed::

   cone_patch: 48 registers, 236 gates in their cones, 61 cone inputs
   eco: 251 cells added, 215 removed, 322 nets rerouted, 0 moved, 0 antenna violations

The cells that the ECO added and removed are given below by cell, from
its ``eco_changes.txt``. Thirteen further cells, with at most three of
each added or removed, are summed in one row. Every cell is combinational; the added buffers and
larger sizes are the repair of the new logic.

.. table:: Cells added and removed by the ECO

   ================  =====  =======
   Cell              Added  Removed
   ================  =====  =======
   sg13g2_o21ai_1    27     25
   sg13g2_nor2_1     21     28
   sg13g2_a21o_1     29     19
   sg13g2_nand2_1    20     27
   sg13g2_inv_1      17     23
   sg13g2_nor3_1     24     12
   sg13g2_buf_1      23     7
   sg13g2_a21oi_1    15     13
   sg13g2_nor2b_1    8      13
   sg13g2_nor4_1     7      8
   sg13g2_xor2_1     5      10
   sg13g2_nand3_1    4      9
   sg13g2_nand2_2    7      0
   sg13g2_nand4_1    6      1
   sg13g2_xnor2_1    4      3
   sg13g2_and2_1     1      5
   sg13g2_buf_2      5      1
   sg13g2_nor2_2     5      0
   sg13g2_nor2b_2    5      0
   others (13)       18     11
   total             251    215
   ================  =====  =======

Slack of both releases
======================

Sign-off's worst slack in each mode and corner is given below (ns).

.. table:: Setup and hold by mode, 1.0 and 1.1

   ======  ======  ==============  ==============  ==============  ==============
   Mode    Corner  Setup, 1.0      Setup, 1.1      Hold, 1.0       Hold, 1.1
   ======  ======  ==============  ==============  ==============  ==============
   FUNC_S  slow    +1.332          +1.332          +0.251          +0.251
   FUNC_S  typ     +3.118          +3.117          +0.103          +0.103
   FUNC_S  fast    +3.672          +3.667          +0.032          +0.032
   FUNC_W  slow    +1.332          +1.332          +0.251          +0.251
   FUNC_W  typ     +3.118          +3.117          +0.103          +0.103
   FUNC_W  fast    +3.672          +3.667          +0.032          +0.032
   SHIFT   slow    +16.400         +16.392         +0.251          +0.251
   SHIFT   typ     +17.317         +17.313         +0.103          +0.103
   SHIFT   fast    +17.844         +17.842         +0.032          +0.032
   ======  ======  ==============  ==============  ==============  ==============

Figures of 1.1
==============

.. table:: Release 1.1 against 1.0 in run 63

   ===============================  ===============  ===============
   Figure                           1.0              1.1
   ===============================  ===============  ===============
   logic cells                      31,365           31,516
   cell area (um2)                  809,805          810,249
   cells added / removed / moved    n/a              251 / 215 / 0
   nets rerouted (sign-off)         n/a              750
   routed utilisation (script)      51.96%           51.97%
   static IR drop, VDD              0.055%           0.055%
   power on the workload (mW)       50.03            50.05
   mutants, all / control           28/30, 20/20     28/30, 20/20
   coverage, lines / branches       99.3% / 98.5%    99.3% / 98.5%
   faults                           n/a              22 of 22
   rebuilt views                    15 of 15         15 of 15
   ===============================  ===============  ===============

The 1.1 frozen check found no change outside the 48 counter registers and
the 215 removed gates (ports, pins, pin order, outline, clock tree,
placement and logic), and both goals of the change held (251 cells added
against at most 472, none moved).

Project scripts
===============

Every project script of both releases passed. The clock report of each
release, on its routed layout with extracted wires at three corners, gave
0 misses. Its slow-corner figures are given below (mean and skew, ns).

.. table:: Clock report, slow corner

   ================  ================  ================
   Clock             1.0               1.1
   ================  ================  ================
   sys_clk           2.654 / 0.146     2.658 / 0.143
   cfg_clk           2.737 / 0.016     2.737 / 0.012
   ing_clk, FUNC_S   3.002 / 0.132     3.003 / 0.132
   ing_clk, FUNC_W   2.984 / 0.132     2.984 / 0.132
   scan_clk, SHIFT   3.132 / 0.273     3.135 / 0.276
   ================  ================  ================

The other scripts gave, for 1.0 and 1.1 alike: the floorplan and scan
check (routed, 10 of 10 items; 1.0 also after the trees), the scan flush
through 8 chains of 943 or 944 flops on each release's netlist (42 s), the
four-state reset run on each RTL, the mux test (354 cases, shortest phase
5.208 ns), the long test at N = 2048 (18.9 million samples checked) and the
trial integration on each release's views. The long
tests took 591 s (1.0) and 638 s (1.1), side by side. The whole target took
90 min 8 s and ended with exit status 0.

Alongside the scripts, the release run of 1.1 (run 64) read the same build.
