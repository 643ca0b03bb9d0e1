==============================================
Run 75: the run of record of the four releases
==============================================

``make -j 2 signoff`` ran from a clean clone of commit 9d69e99 with an
empty build folder, from 07:34 to 11:37 (243 minutes). It built the
four releases in 14 minutes, ran the four sign-off configurations two at a
time (07:48 to 10:46), and then every project script of each release. The builds of
releases 1.2 and 1.3 gave their committed views file by file, and the
sign-off's rebuilt checks held all four releases to theirs (15 of 15 each).

.. table:: Sign-off runs of run 75

   ====================  ===============  ======  =============================================
   Configuration         Verdict          Checks  Minutes
   ====================  ===============  ======  =============================================
   pelister_ctm          SIGNOFF PASS     31      45
   pelister_ctm_125_lp   SIGNOFF FAIL     32      104, failed record alone
   pelister_ctm_125      SIGNOFF PASS     33      75
   pelister_ctm-eco      SIGNOFF PASS     33      74
   ====================  ===============  ======  =============================================

Release 1.3's configuration passed every check but ``record``::

   SIGNOFF FAIL pelister_ctm_125_lp (not signed off): 32 passed; failed: record; not applicable: levels
     runs/signoff.csv has no row for pelister_ctm_125_lp: run once with --record, and commit it

Its figures had never been recorded. ``signoff run
signoff/pelister_ctm_125_lp.toml --record --only
bench,size,placement,exceptions,constrained,sdc,slack,power,routing`` on
the same build (51 minutes) wrote its 15 figures, which commit 6a409d1
holds, and the release run (run 76) on the same build checks them. The
run's other figures of release 1.3 are given below.

.. table:: Release 1.3 in run 75

   ======================================  =============================================
   Figure                                  Value
   ======================================  =============================================
   setup slack, FUNC_S and FUNC_W, slow    +0.059 ns (scan_in[0] into settle_count[2])
   hold slack, fast                        +0.073 ns (SHIFT, the same path)
   setup slack, SHIFT, slow                +16.200 ns
   power on the workload, whole run        45.52 mW (release 1.2: 61.99 mW)
   static IR drop                          0.120% (1.44 mV)
   logic cells, cell area                  24,486, 803,990 um2
   mutants, all and control                27 of 30, 20 of 20
   line and branch coverage                99.3%, 98.3%
   faults                                  40 of 40
   DRC, router violations                  0, 0
   ======================================  =============================================

The mutant draw of release 1.3 left the survivors of release 1.2's draw
(numbers 0, 25 and 29): bit 3 of the queue's same-row bank compare and the
test enable of the wide mux gate stuck at 0 are 1.0's survivors
(specification, Section 7.4), and ram1's capture_load inverted is caught by
the checks inside the block, which ran in this run (``make
lp125-inside``).

Project scripts
===============

Every project script of releases 1.0, 1.1 and 1.2 passed ("scripts
passed", "1.1 scripts passed", "1.2 scripts passed"). Of release 1.3's
scripts one failed::

   DECAP CAPACITANCE FAIL: /work/rec14/build/lp125/decap lies inside the repository
   1.3 scripts failed: lp125-decap-tiles

The capacitance script refused any folder inside the checkout, and a clean
clone keeps its build folder there (a working copy links it elsewhere).
The script now takes the checkout's own build folder (commit 9af0d66), and
``make lp125-decap-tiles`` passed on the same build afterwards (below). Every
other script of release 1.3 passed, with the figures below.

.. table:: Project scripts of release 1.3 in run 75

   ==============================================  ==================================================
   Script                                          Result
   ==============================================  ==================================================
   floorplan, scan and clock gate check, routed    11 passed: 51.84%, 8 chains, 474 gates on scan_en
   clock gate check, two fault cases               both fail, as they must
   clock report, three corners, gated sinks        0 misses: sys_clk 2.638 ns, skew 0.229 ns (3,690
                                                   gated sinks), cfg_clk 2.668 ns, ing_clk 2.994 and
                                                   2.982 ns (0.011 apart), scan_clk skew 0.367 ns
   scan flush, eight chains                        PASS, 63 s
   four-state reset run                            PASS
   mux test                                        PASS, 5.208 ns phase
   long test, N = 2048 at 8 ns                     PASS, 813 s
   checks inside the block                         PASS: 84,096 FIFO reads a macro, 0 violations
   trial integration with the 1.3 views            PASS
   abstract against 1.0's                          equal without antenna lines (3,033 lines, 366
                                                   pins); fails on a moved pin, as it must
   longest path under each bound                   PASS, tightest +0.012 ns (scan_in into the ingest
                                                   clock mux, flow's extraction); fails at 0.5 ns
   steady-window power, 1.3 against 1.2            PASS: 48.56 mW against 64.47 mW, ratio 0.7532,
                                                   bound 0.85; fails against 0.5, as it must
   decap tiles                                     failed (see above), passed at 9af0d66
   ==============================================  ==================================================

The steady window of both releases starts at 2,313,852 ns, the first
egress sample of each (``tests/window/run.sh``), and the comparison took
the sign-off's power check on each release's layout over that window.

The decap estimate, made by ``make lp125-decap-tiles`` on run 75's build at
commit 9af0d66, found 160,021 sg13g2_decap_8 and 7,457 sg13g2_decap_4 (5,810 pF at the
typical corner) in 97.59% of the free site area, against 259.45 pC drawn
per sys_clk period by the standard cells over the steady window. Its
worst tile is a single row at (110, 311) um beside the egress macros' pins,
filled with ties and buffers and holding no decap. Among tiles of at least
half a tile of rows the worst is (910, 1711) um, whose 4.99 pF would droop
582 mV if it alone gave that tile's 2.90 pC, a bound that leaves out the
charge that the grid supplies within the cycle.

The make run had been started at commit 9d69e99. Before its scripts began,
the clone was brought to commit 6a409d1 for the record, so the scripts ran
with that commit's files. The two commits differ in the floorplan check's
window at placement for release 1.3 (which no script of ``make signoff``
uses), a make rule for the layout picture, run records, documents and
``runs/signoff.csv``, and in nothing that any stage or view is built from.

Excerpts
========

The clock report of release 1.3 at the slow corner (``make
lp125-clock-report``, extracted wires; columns: sinks, gated sinks, mean,
skew, first, last)::

   func_s  slow  cfg_clk       306      0     2.668     0.016     2.659     2.675
   func_s  slow  ing_clk       483      0     2.994     0.078     2.963     3.042
   func_s  slow  sys_clk      6772   3690     2.638     0.229     2.520     2.749
   func_w  slow  ing_clk       483      0     2.982     0.078     2.952     3.030
   shift   slow  scan_clk     7581   3690     2.971     0.367     2.804     3.171
   ing_clk insertion differs by 0.011 ns between func_s and func_w at the slow corner
   clock report: 0 misses

The worst setup path of the sign-off (FUNC_S, slow), and the worst hold
path (SHIFT, fast), which is the same input::

   Startpoint: scan_in[0] (input port clocked by sys_clk)
   Endpoint: u_clock_reset.u_ing_mux.settle_count[2]$_DFFE_PP0P_
      7.6569   data required time
     -7.5981   data arrival time
      0.0588   slack (MET)
   hold/SHIFT/fast_1p32V_m40C  0.0729  scan_in[0] to settle_count[2]/SCD
   next setup: 0.1972  free_onehot[14] to u_sdram_ctrl.u_scheduler.data_upper[17]
