============================
Run 88: release 1.6 sign-off
============================

Release 1.6's configuration ``signoff/pelister_ctm_125_lp_rv.toml`` was
run with ``--record`` on the layout of commit fab25ce (run 87) and the
bench of commit 6135a28, at six jobs, beside a local CI run. It gave
**SIGNOFF PASS** with 32 checks (levels and record not applicable) in
4,945 s and wrote its 15 figures to ``runs/signoff.csv``. The memory in
use peaked at 26.3 GB with two sign-offs and the CI run side by side.

.. code-block:: text

   PASS  faults       69 of 69 items passed, 1856 s
   PASS  mutants      2 of 2 items passed, 3084 s
   PASS  drc          3 of 3 items passed, 3044 s
   SIGNOFF PASS pelister_ctm_125_lp-rv: 32 passed; not applicable: levels, record

The whole report is in ``runs/excerpts/88_signoff_report.txt``.

First attempt
=============

A first run of the same configuration (``make rv125-signoff-record``)
started while the bench was still being written and was stopped. A
second, on the bench of 6135a28 but with 70 faults, passed every check
but its faults (31 checks, 3,870 s): the fault
``page_copy_while_accepting``, whose patch was taken out of the tree
during the run, could not be applied, and the other 69 failed the bench
as they must. That fault had survived the bench at every placement of
rst_sys_n tried (offsets of -3 to +3 edges), since a copy that loads while
the port accepts lags by one edge and differs only at the last accepting
edge, after which no sample is taken. It is listed as a line without a
fault of its own (specification, Section 12.5).

Figures
=======

.. table:: Release 1.6 against release 1.5

   ==========================================  ===============  ===============
   Figure                                      1.5 (run 84)     1.6 (run 88)
   ==========================================  ===============  ===============
   setup, FUNC_S and FUNC_W, slow              +0.248 ns        +0.249 ns
   hold, every mode, fast                      +0.057 ns        +0.084 ns
   SHIFT setup, slow                           +16.588 ns       +15.578 ns
   power on the workload                       45.70 mW         45.74 mW
   static IR drop                              0.137%           0.138%
   mutants, all and control                    27/30, 20/20     27/30, 20/20
   line and branch coverage                    99.3%, 98.3%     99.3%, 98.5%
   faults                                      59               69
   synthesized cells                           26,378           26,331
   cell area                                   817,316 um2      822,086 um2
   ==========================================  ===============  ===============

Project scripts
===============

Every script of release 1.4 ran on release 1.6's layout as ``rv125-*``
and passed: the floorplan and scan check, the spare check and its three
faults, the chain-end and gate faults, the clock report (no miss), the
scan flush, the four-state run, the mux test (shortest ing_clk phase 5.208
ns), the long and inside tests, the abstract comparison (equal without
antenna lines, 366 pins) and its fault, the max-delay report and its
fault, the decap tiles and the trial integration. The steady-window
comparison first failed on the windows' lengths alone (3,270,792 against
release 1.2's 3,270,680 ns), since 1.6's scheduler moves the first egress
sample 14 cycles later. It now accepts windows within 0.1% of each other
and passed at 48.767 mW, 0.7564 of release 1.2's 64.470 mW; it still
fails on windows 1% apart. The trial integration read the parasitics of
the second attempt, made from the same layout.

Unchecked
=========

No run of record of the releases in service has run since this change,
and release 1.6 has no release run.
