=====================
Run 34: release 1.0
=====================

After the run of record (run 33), the sign-off command was run with its
release bars in the same clean clone of commit 8b7d23a and on the same
build, ``signoff run signoff/pelister_ctm.toml --release`` on 6 threads
(22 min 29 s). At a release nothing may stand open, and the run's figures
are compared with ``runs/signoff.csv``, which run 33 had just written.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 4 s
   PASS  bench        18 of 18 items passed, 112 s
   PASS  slack        63 of 63 items passed, 549 s
   PASS  drc          3 of 3 items passed, 1035 s
   PASS  clocks       27 of 27 items passed, 1091 s
   PASS  ir           2 of 2 items passed, 1232 s
   PASS  mutants      2 of 2 items passed, 1344 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_sample=2 synth_cells=34741 die_area_um2=5.6454e+06 core_area_um2=5.5378e+06 cell_area_um2=8.098e+05 wire_length_um=2.8372e+06 power_mw=50.031 period_ns=10 setup_slack_ns=1.3322 hold_slack_ns=0.032299 timed_endpoints=47982 exceptions=23 excepted_endpoints=748 max_delays_ns=10
   SIGNOFF PASS pelister_ctm: 31 passed; not applicable: frozen, levels, faults

Every figure equals run 33's. The hand-off files of the release are those
committed in ``handoff/``, which both runs proved equal to the views just
built. Nothing stands in ``signoff/pending``.

Not checked by this run: the project's own scripts, which ran in run 33 on
the same build.
