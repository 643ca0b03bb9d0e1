==================================================
Run 69: run of record of releases 1.0, 1.1 and 1.2
==================================================

``make -j 2 signoff`` was run once in a clean clone of commit 02bec3b
(``/work/rec12``), with an empty build folder. It synthesized, placed and
routed the block and the grade side by side, made the 1.1 ECO on the 1.0
layout, built the views of all three, ran the three sign-off
configurations side by side and then the project scripts of each. It
started at 02:27 and ended with exit status 0 after 7,149 s (119 min).

Sign-off
========

::

   SIGNOFF PASS pelister_ctm: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS pelister_ctm-eco: 33 passed; not applicable: levels
   PASS  faults       40 of 40 items passed, 1191 s
   SIGNOFF PASS pelister_ctm_125: 33 passed; not applicable: levels

Every figure of each configuration lay within its record in
``runs/signoff.csv``, and the rebuilt check held 15 of 15 files of each
release to their committed copies, so releases 1.0 and 1.1 came out
unchanged and the grade's views equal ``handoff/1.2``.

.. table:: Main figures of the three releases in run 69

   ==================================  ==============  ==============  ==============
   Figure                              1.0             1.1             1.2
   ==================================  ==============  ==============  ==============
   sys_clk period (ns)                 10.0            10.0            8.0
   setup slack, slow (ns)              +1.332          +1.332          +0.113
   hold slack, fast (ns)               +0.032          +0.032          +0.036
   cell area (um2)                     809,805         810,249         818,997
   power on the workload (mW)          50.03           50.05           61.99
   mutants, all                        28 of 30        28 of 30        27 of 30
   coverage, lines / branches          99.3% / 98.5%   99.3% / 98.5%   99.3% / 98.3%
   faults                              n/a             22 of 22        40 of 40
   ==================================  ==============  ==============  ==============

The grade's draw caught 27 of 30 mutants and 20 of 20 control mutants. Its
survivors are 1.0's same-row compare and wide clock gate test enable, and
ram1's capture_load inverted, which the checks inside the block catch (run
67).

Project scripts
===============

Every project script of the three releases passed (``scripts passed``,
``1.1 scripts passed``, ``1.2 scripts passed``). Those of the grade are
listed below.

.. table:: Project scripts of release 1.2 in run 69

   ===================================  ===========================================
   Script                               Result
   ===================================  ===========================================
   floorplan and scan check, routed     10 passed, 0 failed
   clock report, three corners          0 misses
   scan flush                           PASS, eight chains, 7,565 flops, 63 s
   four-state reset run                 9,328 checks, 0 outputs unknown
   mux test at 8 ns                     354 cases, shortest ing_clk phase 5.208 ns
   long test, N = 2048 at 8 ns          PASS, 789 s
   checks inside the block              INSIDE CHECK PASS, 12 runs
   trial integration, grade's views     PASS
   abstract against 1.0's               PASS, and FAIL on the moved pin
   longest path under each bound        PASS in both modes, and FAIL at 0.5 ns
   ===================================  ===========================================

