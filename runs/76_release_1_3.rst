===============================
Run 76: the release run of 1.3
===============================

``signoff run signoff/pelister_ctm_125_lp.toml -j 5 --release`` ran on run
75's clean build, with the clone at commit 6a409d1, which adds release
1.3's recorded figures to ``runs/signoff.csv`` and changes no built file.
It took 90 minutes and ended::

   PASS  faults       40 of 40 items passed
   PASS  record       17 of 17 items passed
   figures: bench_cycles_per_sample=2 synth_cells=26124 die_area_um2=5.6454e+06
     core_area_um2=5.5378e+06 cell_area_um2=8.0399e+05 wire_length_um=2.4803e+06
     power_mw=45.521 period_ns=8 setup_slack_ns=0.058764 hold_slack_ns=0.072921
     timed_endpoints=49494 exceptions=31 excepted_endpoints=1260 max_delays_ns=8
     multicycles=3
   SIGNOFF PASS pelister_ctm_125_lp: 33 passed; not applicable: levels

Every check passed with the release bars and nothing was open: the locked
limits and the power goal (45.52 mW against at most 52.7 mW), the rebuilt
views of ``handoff/1.3`` (15 of 15), the frozen ports, pins, pin order and
outline of 1.0 (4 of 4), DRC and LVS, slack in FUNC_S, FUNC_W and SHIFT at
three corners (63 of 63), the clocks (27 of 27), the mutants (27 of 30 and
20 of 20) and the 40 faults. Release 1.3 is signed off.
