=========================================
Run 84: sign-off of release 1.5, recorded
=========================================

``make mf125-signoff-record`` on the layout of commit 9f616b3 (the fix of
run 83) gave **SIGNOFF PASS** for ``pelister_ctm_125_lp-mf`` in 4,611 s,
with at most 23.2 GB in use, and wrote its 15 figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        19 of 19 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2696 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       59 of 59 items passed, 1905 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pelister_ctm_125_lp-mf: 32 passed; not applicable: levels, record

.. table:: Sign-off figures of release 1.5 against release 1.4 (run 78)

   ===================================  ======================  ======================
   Figure                               Release 1.4             Release 1.5
   ===================================  ======================  ======================
   setup, FUNC_S and FUNC_W, slow       +0.253 ns               +0.248 ns, the free-slot
                                                                path of the queue
   hold, every mode, fast               +0.057 ns               +0.057 ns, an egress SRAM
                                                                address
   setup, SHIFT, slow                   +16.596 ns              +16.588 ns
   static IR drop, VDD                  0.137%                  0.137%
   mutants, all and control             27 of 30, 20 of 20      27 of 30, 20 of 20
   line and branch coverage             99.3%, 98.3%            99.3%, 98.3%
   power on the workload                45.69 mW                45.70 mW
   cell area                            817,316 um2             817,316 um2
   wire length                          2,492,160 um            2,529,600 um
   cells added, removed, resized,       n/a                     0, 0, 0, 0
   moved against 1.4
   ===================================  ======================  ======================

The frozen check held every cell, fill and decap included, to 1.4's final
DEF, and the ports, pins, pin order and outline; the goals held the four
cell figures at 0. The faults are the grade's 40 on release 1.5's source
and the revision's 19, each of which the bench or the check inside the
block failed. The equivalence check proved the routed netlist equal to the
resynthesized one, and the rtl check the synthesized netlist to the patched
RTL. Three mutants survive, as in releases 1.2 to 1.4.

Project scripts
===============

Every project script of release 1.4 ran on the 1.5 layout of record, with
1.5's own spare check in place of 1.4's, and passed:

.. code-block:: text

   mf125-check-routed           floorplan: 12 passed, 0 failed, 0 skipped
   mf125-check-spares           spare use: 3 passed, 0 failed (85 taken, 731 free)
   mf125-check-spare-faults     free spare wired off its tie, taken spare cut: each FAIL
   mf125-check-chain-end-fault  FAIL chain-ends, as it must
   mf125-check-gate-faults      FAIL clock-gates on both faults, as it must
   mf125-clock-report           clock report: 0 misses (sys_clk 2.679 ns, cfg_clk 2.706 ns)
   mf125-scan-flush             SCAN PASS, 8 chains, 1022 shift steps
   mf125-xreset                 xreset: 9328 checks, 0 outputs unknown, PASS
   mf125-inside                 INSIDE CHECK PASS
   mf125-mux                    MUX PASS: 354 cases, shortest ing_clk phase 5.208 ns
   mf125-long                   long test: PASS, 1118 s
   mf125-lef-compare            PASS, equal without antenna statements, 366 pins
   mf125-max-delay              PASS in FUNC_S and FUNC_W
   mf125-masks                  PASS, 9 metal and via digests differ
   mf125-power-compare          48.736 against 64.470 mW, ratio 0.7560, bound 0.8500
   mf125-decap-tiles            report written
   mf125-integration            integration: PASS, with the sign-off's parasitics

The fault cases of the max-delay report, the abstract comparison, the
power comparison and the mask list each failed as they must. The window
power of 48.736 mW is 75.60% of release 1.2's, as 1.4's 48.73 mW.

Excerpts of the worst setup and hold paths of the sign-off, of the clock
report and of the change list are in ``runs/excerpts/84_worst_paths.txt``,
``84_clock_report.txt`` and ``84_change_list.txt``, cut from the run's
reports and from the stage's ``metal_changes.txt`` and
``metal_spares.txt``.
