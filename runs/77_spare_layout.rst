=============================================
Run 77: release 1.4's layout, spares and ends
=============================================

Release 1.4 is placed and routed in ``build/sp125`` from release 1.3's
synthesized netlist, copied with its signature, by the block's scripts with
release 1.3's variables and three of its own: ``FLOW_SPARES`` (the spare
mix, ``sp125/spares.txt``), ``FLOW_CHAIN_ENDS`` and ``FLOW_CLOCK_ROUNDS``.
``make sp125-views`` runs every stage. The layout of commit 980e8bc is the
third routing of the level, and the faults of the first two are given
below. Release 1.3's placement rebuilt with the new stitch and spare
scripts equals the one before them (the same DEF digest, 6c957e92).

Spare clusters
==============

The spread was first measured on release 1.3's global placement
(``build/lp125/3_1_global_place.odb``, 31,689 cells), where the logic lies
in the central column, the three macro channels and the north-west rows.
The plan of one centre at the logic's centroid in each tile with logic,
then more at the densest logic beyond 150 um, gave 74 clusters with tiles
of 187 um (99.8% within 150 um) and 42 with tiles of 300 um (96.1%). The
300 um tiles were kept, with the plan run on until 97% lies within 150 um.
On release 1.4's own first placement that gave 44 clusters, and the spare
check passed on the placed DEF (farthest cell 282.5 um). On the routed
layout it failed:

.. code-block:: text

   PASS near-share: 97.3% of 38144 logic cells within 150 um, at least 95% wanted, 95th percentile 141.1 um
   FAIL far-limit: farthest logic cell 397.5 um from a whole cluster's centre, limit 300 um, 2 beyond

Both cells were buffers that repair put on long wires after the plan: one
on scan_mode's wire from the north edge to the clock roots at the notch,
398 um from a cluster, and one on the link from a chain's first flop to
the start of its walk, 358 um away. The plan now also covers points every
25 um along both L-shaped routes of each wire from an input port to a load
beyond 300 um, where they cross rows (scan_mode, scan_en, scan_clk and
rst_ing_n to the notch, and two DFI inputs), and keeps every point within
270 um. That gave 48 clusters. The second cause was removed by the stitch
below.

Chain ends
==========

The first stitch with chain ends took the sys_clk flops nearest each
scan_in and scan_out pin as the ends and cut the rest of the walk in eight,
as before. Each chain's walk then began and ended wherever the cut fell,
and the links from the ends ran across the die (2,489 um at most). The
sys_clk flops are now cut into eight sectors by angle around the scan
ports, each walked out and back, and the other domains join the chain
that passes nearest as blocks.

.. table:: Scan chain walks at placement (Manhattan distance between neighbours)

   ==============================  ===========  ==================  ==================
   Figure                          Release 1.3  1.4, cut walk       1.4, sectors
   ==============================  ===========  ==================  ==================
   total length                    163,680 um   184,761 um          182,757 um
   longest link                    2,457 um     2,650 um            1,112 um
   links over 300 um               17           32                  27
   lockup latches                  4            6                   7
   ==============================  ===========  ==================  ==================

Clock insertion
===============

The second routing's sys_clk tree came out of routing at 2.319 ns, 0.09 ns
faster than release 1.3's. The trim after routing adds inverter pairs
behind the delay chain, sized by the chain's own pair (0.380 ns), but a
pair added behind a chain of one pair gains only 44 to 90 ps, since the
chain's last inverter still drives the tree. Four rounds of one pair each
left 2.578 ns, and the clock report missed the target of 2.7 +- 0.1 ns in
FUNC_S and FUNC_W. With ``FLOW_CLOCK_ROUNDS=8`` the trim took five pairs
in seven rounds and ended at 2.669 ns.

Result
======

The layout of record gives the figures below.

.. table:: Release 1.4's routed layout

   ===============================================  ===========================================
   Figure                                           Release 1.4
   ===============================================  ===========================================
   spare clusters, cells, area                      48, 1,152, 17,070 um2
   logic within 150 um of a whole cluster           97.4% of 38,185 cells, 95th percentile 140.6 um
   farthest logic cell                              282.5 um
   chains                                           957 or 958 flops, 96 spare registers, 7 lockups
   chain ends from their pins                       198 to 260 um, all on sys_clk
   routed utilisation                               52.12% (window 51.0% to 53.0%)
   decap cells                                      159,205 decap_8 and 7,447 decap_4
   slack from the views, slow setup / fast hold     +0.157 ns / +0.049 ns
   sys_clk insertion, skew (FUNC_S, slow)           2.673 ns, 0.183 ns
   ===============================================  ===========================================

The scan ports' worst slack, by ``make scan-ports`` on each routed layout
in every mode at the slow and fast corners, is given below against release
1.3's.

.. table:: Worst slack of the scan ports

   ====================================  ==========================================  ==========================================
   Path                                  Release 1.3                                 Release 1.4
   ====================================  ==========================================  ==========================================
   scan_in setup, FUNC_S slow            +0.012 ns, scan_in[0] to settle_count[2]    +2.351 ns, scan_in[3] to a sys_clk flop
   scan_in hold, worst mode, fast        +0.066 ns, SHIFT, the same path             +0.125 ns, FUNC_S, scan_in[7]
   scan_out setup, FUNC_S slow           +2.407 ns                                   +2.666 ns
   scan_out hold, worst mode, fast       +0.167 ns, SHIFT                            +0.190 ns, FUNC_S
   ====================================  ==========================================  ==========================================

The report times the grade's SDCs on each layout's own views. The sign-off
read release 1.3's worst path at +0.059 ns of setup and +0.073 ns of hold,
with the port budgets of its configuration.
