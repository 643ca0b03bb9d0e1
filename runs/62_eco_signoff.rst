===================================
Run 62: first whole sign-off of 1.1
===================================

The 1.1 configuration (``signoff/pelister_ctm_eco.toml``) was run whole on
the layout of the fourth ECO attempt (run 60), from the tree of commit
f69d0fb with the make rule and bench patch that the next commits hold
(25ae671, 2c6540b), on 8 jobs, in 50 min. The faults were not yet listed, and runs/signoff.csv had no row
for 1.1, so the record check could not pass. Every other check passed::

   PASS  frozen       8 of 8 items passed, 289 s
           note: placement: frozen.except allows 215 changes
           note: logic: frozen.except allows 48 changes
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  slack        63 of 63 items passed, 504 s
   PASS  gatesim      24 of 24 items passed, 1177 s
   PASS  drc          3 of 3 items passed, 3008 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pelister_ctm-eco: run once with --record, and commit it
   SIGNOFF FAIL pelister_ctm-eco (not signed off): 31 passed; failed: record; not applicable: levels, faults

The figures of 1.1 against run 33 (1.0) are given below.

.. table:: Release 1.1 against 1.0

   ===============================  ===============  ===============
   Figure                           1.0 (run 33)     1.1 (run 62)
   ===============================  ===============  ===============
   setup slack, slow (ns)           +1.332           +1.332
   hold slack, fast (ns)            +0.032           +0.032
   setup slack, SHIFT, slow (ns)    +16.400          +16.392
   logic cells                      31,365           31,516
   cells added / removed / moved    n/a              251 / 215 / 0
   nets rerouted (sign-off)         n/a              750
   static IR drop, VDD              0.055%           0.055%
   power on the workload (mW)       50.0             50.05
   router and DRC violations        0 and 0          0 and 0
   ===============================  ===============  ===============

The worst paths of 1.0 are untouched, so both worst slacks are 1.0's. The
paths into the counters have +2.034 ns of setup and +0.292 ns of hold
(run 60). Sign-off counts 750 nets rerouted against the ECO's 322, because
the detailed router also moved wires of untouched neighbours. No clock tree
cell changed, and the clock report on the 1.1 layout gives 0 misses with
means within 4 ps of 1.0's (sys_clk 2.658 ns, scan_clk skew 0.276 ns in
SHIFT). Every 1.1 project script passed on the same build: the floorplan
and scan check (51.97%, 8 chains of 943 or 944), the clock report, the scan
flush on the ECO netlist, the four-state run, the mux test (354 cases,
shortest phase 5.208 ns), the long test (18.9 million samples, 789 s) and
the trial integration on the 1.1 views.

A separate ``--only faults`` run then passed 22 of 22 in 11 min 27 s on 8
jobs. A whole ``--record`` run of the 1.1 configuration on the same layout
at commit a61af38, with the faults listed, wrote the 1.1 rows of
runs/signoff.csv (commit b032094) in 56 min::

   PASS  faults       22 of 22 items passed, 723 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pelister_ctm-eco: 32 passed; not applicable: levels, record
