==========================
Run 70: release 1.2 (PASS)
==========================

The grade's configuration was run with the release bars::

   signoff run signoff/pelister_ctm_125.toml -j 6 --release --out build/signoff/g125-release

It ran on the project's working build at commit 282b385 (whose sources,
constraints, configuration and record equal those of 02bec3b; only the
documents and the path-class script, which sign-off does not read,
differed), side by side with run 69 to save an hour, and not on
run 69's clean build. The two builds hold the same grade
layout: each was made by the same committed scripts, each rebuilt check
held its views to the same files in ``handoff/1.2``, and every recorded
figure of both lay within the record (17 of 17 in this run). It gave::

   PASS  faults       40 of 40 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pelister_ctm_125: 33 passed; not applicable: levels

Nothing was open, and no pending row exists. The run notes that the kit's
extra rules were not run, because the block has over 10,000 cells.
