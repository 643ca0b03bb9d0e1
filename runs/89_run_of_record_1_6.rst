==========================================
Run 89: run of record of the six releases
==========================================

``make -j 2 signoff`` ran once from a clean clone of commit 7f7c6a5 with an
empty build folder, started at 06:08 UTC on a machine with no other run of
the project, and built the six releases in service (1.0 to 1.4 and 1.6),
ran their six sign-off configurations in two lanes and every project
script of each. Every sign-off gave **SIGNOFF PASS**, its record check
included, every project script passed (81 in all), and the run ended with
status 0 after 17,648 s (294 minutes). The most memory in use at once,
sampled every 15 s, was 37.8 GB of 47 GB, with two sign-offs and one
release's scripts side by side.

.. code-block:: text

   SIGNOFF PASS pelister_ctm_125_lp: 32 passed; not applicable: lock, levels
   SIGNOFF PASS pelister_ctm_125_lp-rv: 32 passed; not applicable: lock, levels
   SIGNOFF PASS pelister_ctm_125: 32 passed; not applicable: lock, levels
   SIGNOFF PASS pelister_ctm_125_lp-spare: 32 passed; not applicable: lock, levels
   SIGNOFF PASS pelister_ctm-eco: 32 passed; not applicable: lock, levels
   SIGNOFF PASS pelister_ctm: 30 passed; not applicable: lock, frozen, levels, faults

The lock check was not applicable in these six runs: the clone had no
locked limits beside it, so the sign-off command compared nothing. The
same limits were compared in the working tree before the run (``signoff
lock``, LOCK PASS) and by release 1.6's release run on this build (run 90,
lock 2 of 2 passed). The log lines of the verdicts, lanes and script sets
are in ``runs/excerpts/89_run_of_record.txt``.

Figures
=======

Each release's sign-off figures equal its recorded row in
``runs/signoff.csv`` (record check passed in each): release 1.6 setup
+0.249 ns, hold +0.084 ns, 45.74 mW, cell area 822,086 um2; 1.4 +0.253 ns,
+0.057 ns, 45.69 mW; 1.3 +0.059 ns, +0.073 ns, 45.52 mW; 1.2 +0.113 ns,
+0.036 ns, 61.99 mW; 1.1 +1.332 ns, +0.032 ns, 50.05 mW. Release 1.6's
routed DEF built in this run is byte-equal to the one built for run 87
(MD5 edba8ba5). Release 1.6's clock report gave 0 misses with the figures
of run 87 (sys_clk 2.693 ns, cfg_clk 2.738 ns, ing_clk 2.987 and 2.978 ns,
worst skew 0.431 ns on scan_clk in SHIFT), and its steady-window
comparison 48.767 mW against release 1.2's 64.470 mW (0.7564, bound 0.85);
release 1.3's gave 48.560 mW (0.7532).

Timeline
========

.. table:: Phases of run 89 (UTC)

   ============================  ========  ========  ========
   Phase                         Start     End       Minutes
   ============================  ========  ========  ========
   six layouts and views         06:08     06:29     21
   release 1.2's window report   06:29     06:36     7
   sign-off of 1.3               06:29     07:44     75
   sign-off of 1.6               06:29     07:59     90
   scripts of 1.3                07:44     08:23     39
   sign-off of 1.2               07:44     08:31     47
   sign-off of 1.4               07:59     09:01     62
   scripts of 1.6                08:23     09:05     42
   sign-off of 1.1               08:31     09:10     38
   sign-off of 1.0               09:05     09:35     30
   scripts of 1.2                09:05     09:34     28
   scripts of 1.4                09:34     10:12     38
   scripts of 1.1                10:12     10:37     25
   scripts of 1.0                10:37     11:02     26
   ============================  ========  ========  ========

The script sets, one at a time under a lock, were the longest path: from
09:35 the sign-offs were done and only scripts ran. Release 1.0's sign-off
started 3.6 minutes after release 1.4's had ended, because the four job
slots of the run were held by release 1.1's sign-off, release 1.6's
scripts and two script sets waiting for the lock. ``make signoff`` now
gives those targets ten slots and runs each script set at one job (commit
feeb697), untried in a whole run.

Release run of 1.6
==================

Once release 1.1's sign-off had ended, release 1.6's release run (run 90)
started on this build at 09:19, beside the sign-off of 1.0 and the
scripts, so that two sign-offs ran at a time. The memory in use peaked at
27.6 GB from then on.
