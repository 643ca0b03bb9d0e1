===================
Run 90: release 1.6
===================

``make rv125-signoff-release`` (``signoff run
signoff/pelister_ctm_125_lp_rv.toml -j 8 --release --out
build/signoff/rv125-release``) ran on run 89's clean build of commit
7f7c6a5, started at 09:19:56 UTC once release 1.1's sign-off in run 89 had
ended, beside run 89's sign-off of 1.0 and its script sets. It took
2,566 s and gave the verdict below, with nothing open.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  faults       69 of 69 items passed, 1101 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pelister_ctm_125_lp-rv: 33 passed; not applicable: levels

Its figures equal runs 88 and 89: setup +0.249 ns, hold +0.084 ns, 45.74 mW
on the whole workload, cell area 822,086 um2, and every record, rebuilt,
frozen, fault, DRC and LVS item passed. The whole report, with note lines
cut to 160 characters, is in ``runs/excerpts/90_release_report.txt``.

A first start at 09:19:21 was stopped after 35 s, when its lock check
reported that no locked limits lay beside the clone; the run above
started with them there.
