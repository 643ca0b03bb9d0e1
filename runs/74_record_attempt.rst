============================================================
Run 74: a run of record stopped by the memory of the machine
============================================================

``make -j 2 signoff`` was started from a clean clone of commit 70d9b93
with an empty build folder. It built the four releases in 25 minutes, and
the views of releases 1.2 and 1.3 came out equal, file by file, to
``handoff/1.2`` and ``handoff/1.3``. Its four sign-off runs then went side
by side, beside the sign-off of run 73 on the working build. When their
design rule checks overlapped (each runs up to seven KLayout processes of
0.7 to 4.5 GB), the machine's 47 GB ran out. The kernel killed 1.2's
sign-off run::

   Out of memory: Killed process 28826 (python3) ... anon-rss:6073612kB
   make[1]: *** [Makefile:257: g125-signoff-run] Killed

A kill command meant for run 73, whose command line was the same, stopped
1.3's sign-off run of this clone as well (``Error 143``). The runs of 1.0
and 1.1 had passed every check up to their design rule checks when the
whole run was stopped. Every check of the four runs that ended had
passed.

``make signoff`` now runs the sign-off configurations two at a time
(commit 9d69e99), and the run of record is run 75.
