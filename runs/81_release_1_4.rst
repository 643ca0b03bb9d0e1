===================
Run 81: release 1.4
===================

``signoff run signoff/pelister_ctm_125_lp_spare.toml -j 5 --release --out
build/signoff/sp125-release`` ran on run 80's clean build of commit 03e8df4,
started at 18:32 once release 1.1's sign-off in run 80 had ended, beside
run 80's sign-off of 1.4, so that two sign-offs ran at a time. It took
4,895 s and gave the verdict below, with nothing open.

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS pelister_ctm_125_lp-spare: 33 passed; not applicable: levels

Its figures equal run 78's and run 80's: setup +0.253 ns, hold +0.057 ns,
45.69 mW on the whole workload, cell area 817,316 um2, and every record,
rebuilt, frozen, fault, DRC and LVS item passed.
