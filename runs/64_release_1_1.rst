============================
Run 64: release run of 1.1
============================

``signoff run signoff/pelister_ctm_eco.toml --release`` was run on the
build of run 63 (clean clone of commit b032094), on 4 jobs and at a lower
priority while run 63's sign-off runs and scripts went on, in 63 min. It
gave **SIGNOFF PASS** with the release bars, 33 checks passing, the record
of runs/signoff.csv (16 of 16 figures within 2%) and the 22 faults
included, and nothing open::

   PASS  faults       22 of 22 items passed, 815 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pelister_ctm-eco: 33 passed; not applicable: levels

The release note of the DRC check is the one of release 1.0: the kit's
extra rules are not run on a release of over 10,000 cells. Release 1.0's
own release run is run 34, and run 63 passed its configuration again on the
same inputs.
