=====================================
Run 85: run of record of six releases
=====================================

``make -j 2 signoff`` started at 01:19 UTC from a clean clone of commit
b5a07c4 with an empty build folder, on an idle machine ahead of other
work, with the six releases in two lanes of sign-offs (1.3, 1.2, 1.1 and
1.5, 1.4, 1.0), each release's scripts after its own sign-off under one
lock, and release 1.2's steady-window report made once at the start. A
sampler read the memory in use every 30 s.

State at the last entry of this record
======================================

.. table:: Phases of run 85 so far (UTC)

   ==========================  ========  ========  ========================================
   Phase                       Start     End       Result
   ==========================  ========  ========  ========================================
   six layouts and views       01:19     01:33     made; 1.5 by the metal-only stage
   1.2's window report         01:33     01:52     64.470 mW over the window
   sign-off of 1.3             01:33     02:46     **SIGNOFF PASS**, 33 checks
   sign-off of 1.5             01:33     03:32     **SIGNOFF PASS**, 33 checks, record 17
                                                   of 17 against run 84's figures
   scripts of 1.3              02:46     03:31     every script passed, the steady-window
                                                   comparison among them
   sign-off of 1.2             02:46     03:40     **SIGNOFF PASS**, 33 checks
   scripts of 1.5              03:32     04:26     every script passed: 1.5's spare use
                                                   check and faults, the mask list
                                                   (9 metal and via masks) and its fault,
                                                   window 0.7560 of 1.2's, integration
                                                   with the sign-off's parasitics
   sign-off of 1.4             03:32     04:45     **SIGNOFF PASS**, 33 checks, rebuilt 17
                                                   of 17 with the base-layer record of
                                                   the released 1.4
   sign-off of 1.0             04:45     running
   sign-off of 1.1             03:40     04:29     **SIGNOFF PASS**, 33 checks
   scripts of 1.2              04:26     running
   ==========================  ========  ========  ========================================

Release 1.5's sign-off gave the figures of run 84 again (setup +0.248 ns,
hold +0.057 ns, 45.697 mW, 26,378 synthesized cells), and its frozen check
held the layout built in this run to 1.4's layout built in this run, whose
base-layer record the rebuilt check of 1.4 held to the committed record of
the released 1.4. Release 1.3's scripts read release 1.2's window report,
made once before any comparison. The memory in use peaked at 37.5 GB so
far, with two sign-offs and one release's scripts side by side. Release 1.5's
faults take longest: 59 faults at five jobs, against 40 for the other
releases of the grade, and its sign-off took 119 minutes.

The run cannot end inside the session that started it: release 1.0's
sign-off started after 1.4's at 04:45 UTC, and it and the scripts of 1.2,
1.1, 1.4 and 1.0 end after the session's end, and any stop ends all
runs. The next run of record must
start at the beginning of a session. The release run of 1.5 follows it on
the same build.
