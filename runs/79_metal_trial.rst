===============================
Run 79: metal-only change trial
===============================

The metal-only change flow of release 1.4 (specification, Section 10.3)
was tried once on a copy of the routed 1.4 layout of run 77, in
``build/sp125/trial``, with the trial change of ``sp125/trial/`` (commit
5c15237), which is never released. ``sp125/trial/README.rst`` gives the
change, the steps and the full figures.

The change adds a register EVENTS at byte address 0x48 with two sticky
flags that a write clears: UNMAPPED_READ (bit 31, cfg_clk, set by an AXI
read above 0x48) in the register file and REFRESH_URGENT (bit 29, sys_clk,
set when the refresh debt reaches URGENT_DEBT) beside the debt in the
refresh unit. Bits 31 and 29 were taken because their read multiplexers
hold only the padding of TIMING0 and TIMING1. In bits 1 and 0 the same
change had 39 gates in its cones instead of 24. The patch also extends the
bench's register run, so the bench stays valid.

What the spares took
====================

The cones hold 24 synthesized gates. ``make metal-route`` mapped them onto
30 spare gates and took the two new registers onto spare registers of
their domains, with the results below. The clusters lacked no type and no
count.

.. table:: Spares taken by the trial

   ====================  =======  =====  ====
   Cell                  Layout   Taken  Free
   ====================  =======  =====  ====
   sg13g2_a21oi_2        48       6      42
   sg13g2_inv_2          96       5      91
   sg13g2_mux2_2         96       2      94
   sg13g2_nand2_2        96       9      87
   sg13g2_nor2_2         96       6      90
   sg13g2_o21ai_1        48       2      46
   sg13g2_sdfrbpq_1      96       2      94
   ====================  =======  =====  ====

Four gates sit on spares of another type with inputs tied (two nand2 on
o21ai, one nand2 and one nor2 on a21oi). The gates lie 30 to 412 um from
the spares they took, and the registers 59 and 175 um, across six
clusters, because a cluster holds only one a21oi, one o21ai and two nand2
and the register file's cone maps mostly onto those. The step rerouted 78
nets, found no antenna or router fault, added, moved and resized no cell,
and took 44 s. The paths of the change have +2.23 to +4.43 ns of setup and
+0.066 to +0.244 ns of hold, so no repair was needed. A run with a hold
margin of 0.5 ns took seven spare delay gates in two rounds and added no
cell.

An earlier trial layout failed the electrical check, because two spare
multiplexers took their select from a net that already had seven loads
(``fanout/FUNC_S/slow_1p08V_125C: 1 pins over; worst rebuffer6234/Y 9``).
The cone step now prefers a net alike with room under the fanout limit.

Sign-off
========

The trial configuration ``signoff/pelister_ctm_125_lp_spare_trial.toml``
keeps the base layers, ports, pins, pin order and outline of the 1.4 DEF,
and ran every check that does not rest on the bench, with the bench.
Its first full run stopped at the goals check, because the locked power
and area goals have no figures in an ``--only`` run, so the goals were left
out of the list. A later run of the 14 checks other than drc and lvs on
this layout passed every one, and gatesim passed alone.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 18 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  crossings    13 of 13 items passed, 109 s
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  frozen       5 of 5 items passed, 154 s
   PASS  bench        19 of 19 items passed, 880 s
   PASS  rtl          6 of 6 items passed, 932 s
   PASS  electrical   28 of 28 items passed, 980 s
   PASS  slack        63 of 63 items passed, 980 s
   PASS  routing      6 of 6 items passed, 2399 s
   PASS  constrained  26 of 26 items passed, 2513 s
   PASS  clocks       27 of 27 items passed, 2514 s
   SIGNOFF PARTIAL pelister_ctm_125_lp-spare-trial (not signed off): 14 passed
   PASS  gatesim      24 of 24 items passed, 699 s

The frozen figures are cells_added 0, cells_moved 0, cells_removed 0 and
cells_resized 0. Sign-off's worst slack is unchanged by the change
(+0.253 ns setup, +0.057 ns hold), and SHIFT setup moves from +16.596 to
+16.590 ns. A run with drc and lvs was started once the machine had no
other sign-off, and stopped when the run of record's sign-offs began
beside it, so that no two design rule checks would overlap. The design
rule and LVS checks then ran once run 81's design rule check had ended,
with only run 80's project scripts beside them, and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 145 s
   PASS  lvs          11 of 11 items passed, 1447 s
   PASS  drc          3 of 3 items passed, 3087 s

So every check of the trial's list passed on the trial layout, in two runs
and gatesim alone, with cells_added 0. The clusters lacked no cell type or
count, so the mix stayed as released.
