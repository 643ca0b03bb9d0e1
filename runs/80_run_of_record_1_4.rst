==========================================
Run 80: run of record of the five releases
==========================================

``make -j 2 signoff`` ran once from a clean clone of commit 03e8df4 with an
empty build folder, started at 15:37 on a machine with no other run of the
project, and built the five releases, ran their five sign-off
configurations two at a time and every project script of each. Every
sign-off gave **SIGNOFF PASS**, its record check included. Every project
script passed but one of release 1.3's, the steady-window comparison, so
the run ended with status 2 after 16,441 s (274 minutes). The most memory
in use at once, sampled every 15 s, was 33.6 GB of 47 GB.

.. code-block:: text

   SIGNOFF PASS pelister_ctm: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS pelister_ctm_125_lp: 33 passed; not applicable: levels
   SIGNOFF PASS pelister_ctm_125: 33 passed; not applicable: levels
   SIGNOFF PASS pelister_ctm-eco: 33 passed; not applicable: levels
   SIGNOFF PASS pelister_ctm_125_lp-spare: 33 passed; not applicable: levels

Release 1.4's record check found each of its 15 figures equal to the row
that run 78 wrote (setup +0.25306 ns, hold +0.057018 ns, power 45.688 mW,
cell area 817,316 um2), and the rebuilt check found the pin tables, the
abstract, the six models, the three SDCs and the spare table equal to the
committed files. Releases 1.0 to 1.3 rebuilt their committed views
unchanged with the scripts of release 1.4 (rebuilt 15 of 15 each).

Timeline
========

The times of each phase, from the folders of the run, are given below.

.. table:: Phases of run 80

   ==========================  ========  ========  ========
   Phase                       Start     End       Minutes
   ==========================  ========  ========  ========
   five layouts and views      15:37     15:52     15
   sign-off of 1.0             15:52     16:36     44
   sign-off of 1.3             15:52     17:28     95
   sign-off of 1.2             16:36     17:46     70
   sign-off of 1.1             17:28     18:29     61
   sign-off of 1.4             17:46     19:18     92
   project scripts             19:18     20:12     54
   ==========================  ========  ========  ========

The plan was to start 1.4 and 1.3 first. ``make`` started 1.0 and 1.3
instead, and 1.4 last, because 1.4's sign-off target still waited on the
recipe that makes its source ready when the first slots opened, and make
filled them with later targets. ``make signoff`` now makes every source
ready before the sign-off runs (commit db273fe), so that those have no
prerequisite left and start in the order given, which a small make file
of five timed targets confirmed. No whole ``make signoff`` has run with
that change.

Project scripts
===============

Every script of releases 1.0, 1.1, 1.2 and 1.4 passed, 62 in all with
those of 1.3: among them the floorplan, scan and chain-end check of each
routed layout, the spare check and its three faults, the clock reports
(0 misses), the scan flush of every netlist, the four-state runs, the mux
tests, the long tests, the checks inside the block, the trial
integrations, the abstract comparisons, the bounds reports, the
steady-window comparison of 1.4 (75.58% of 1.2's) and the decap tiles.
Release 1.3's steady-window comparison failed:

.. code-block:: text

   power window: signoff run build/power_window/pelister_ctm_125_from_2313852.toml --only power --out build/signoff/g125-power-window -j 3
   SIGNOFF ERROR: another run is using build/signoff/g125-power-window; give another --out
   make[2]: *** [Makefile:496: g125-power-window] Error 1
   1.3 scripts failed: lp125-power-compare

The comparisons of 1.3 and 1.4 both measure release 1.2's window first,
and with the scripts of the releases side by side the two measurements
started together in one folder, so the second stopped. The comparison of
1.4 used the first one's report and passed. Release 1.2's window is now
measured once into a report file that both comparisons read, made before
the scripts (commit 811dc56). ``make lp125-power-compare`` then ran alone
on run 80's build, with the result below. This is a miss of the run of
record, which no whole ``make signoff`` has yet repeated without it.

.. code-block:: text

   before 64.470 mW over 3270680 ns (power check pass)
   after  48.560 mW over 3270680 ns (power check pass)
   ratio  0.7532, bound 0.8500 (54.799 mW)
   power compare: PASS
