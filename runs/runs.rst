====
Runs
====

Each run that decided something has a record in this folder. Timing is at the
slow corner with 5% OCV unless the record says otherwise. Hold before the
clock tree is shown for completeness only. Runs 41, 42, 50 and 60 give the
flow's own routed timing with its extraction, one session for each mode and
corner; the sign-off runs give the sign-off command's. Runs 60 to 64 are
of release 1.1, runs 65 to 70 of release 1.2, the 125 MHz grade, timed at
8 ns, runs 71 to 76 of release 1.3, the grade at lower power, runs 77 to
81 of release 1.4, the grade with spare cells, and runs 82 and later of
release 1.5, its first metal-only revision, and runs 87 to 90 of release
1.6, the grade laid out anew with three mends. Run 89 is the run of record
of the six releases in service, and its row gives release 1.6's figures. Run 82's timing is the
metal-only stage's own extraction.

.. table:: Runs

   ===  ========  ================  =========  ========  ========  =========  =====  ============
   Run  Commit    Stage reached     WNS (ns)   TNS (ns)  Hold      Overflow   DRC    Area
   ===  ========  ================  =========  ========  ========  =========  =====  ============
   01   9e8e851   synthesis         n/a        n/a       n/a       n/a        n/a    31,124 cells
   02   7c8a646   detail placement  +1.37      0.00      -0.49     n/a        n/a    51.7% of L
   03   f7c918f   bench, long test  n/a        n/a       n/a       n/a        n/a    n/a
   10   f7c918f   detail placement  +1.22      0.00      -0.42     n/a        n/a    51.1% of L
   11   f7c918f   clock tree        see 11     0.00      see 11    n/a        n/a    n/a
   12   f7c918f   clock tree        +1.32      0.00      +0.10     n/a        n/a    51.6% of L
   13   f7c918f   clock tree        n/a        n/a       n/a       n/a        n/a    55.0% to 51.6%
   20   f7c918f   global route      n/a        n/a       n/a       55,514     n/a    n/a
   21   f7c918f   detail route      n/a        n/a       n/a       2          37     n/a
   22   f7c918f   GDS               +1.374     0.00      +0.022    2          0      803,815 um2
   30   a5072cd   sign-off          +1.368     0.00      +0.012    6          0      804,663 um2
   31   06876ac   sign-off (PASS)   +1.368     0.00      +0.012    6          0      804,663 um2
   40   4fb277c   clock ECO         +1.322     0.00      -0.001    n/a        0      n/a
   32   4fb277c   sign-off (PASS)   +1.368     0.00      +0.012    6          0      804,677 um2
   50   c67846c   views, trial top  +1.304     0.00      +0.010    n/a        n/a    n/a
   41   e6cf9fc   sign-off (slew)   +1.383     0.00      +0.051    n/a        n/a    n/a
   42   9d4a8d1   clock report      +1.335     0.00      +0.025    2          0      n/a
   43   0cfa0aa   mutants, 2 draws  n/a        n/a       n/a       n/a        n/a    n/a
   33   8b7d23a   sign-off (PASS)   +1.332     0.00      +0.032    2          0      809,805 um2
   34   8b7d23a   release (PASS)    +1.332     0.00      +0.032    2          0      809,805 um2
   60   f69d0fb   1.1 ECO, views    +1.335     0.00      +0.025    n/a        0      251 cells added
   61   2c6540b   1.1 bench         n/a        n/a       n/a       n/a        n/a    n/a
   62   f69d0fb   1.1 sign-off      +1.332     0.00      +0.032    n/a        0      810,249 um2
   63   b032094   1.0 and 1.1 PASS  +1.332     0.00      +0.032    n/a        0      810,249 um2
   64   b032094   1.1 release PASS  +1.332     0.00      +0.032    n/a        0      810,249 um2
   65   6340da0   1.1 layout, 8 ns  -0.605     -109.554  n/a       n/a        n/a    n/a
   66   d62a8cc   1.2 layout        +0.018     0.00      +0.032    1          0      818,997 um2
   67   59e4788   1.2 bench         n/a        n/a       n/a       n/a        n/a    n/a
   68   8d8e946   1.2 sign-off      +0.113     0.00      +0.036    n/a        0      818,997 um2
   69   02bec3b   three PASS        +0.113     0.00      +0.036    n/a        0      818,997 um2
   70   282b385   1.2 release PASS  +0.113     0.00      +0.036    n/a        0      818,997 um2
   71   0715e66   1.2 power split   n/a        n/a       n/a       n/a        n/a    n/a
   72   70d9b93   1.3 layout        +0.012     0.00      +0.066    1          0      803,990 um2
   73   cc8b844   1.3 sign-off      n/a        n/a       -0.017    n/a        n/a    803,924 um2
   74   70d9b93   stopped (memory)  n/a        n/a       n/a       n/a        n/a    n/a
   75   9d69e99   run of record     +0.059     0.00      +0.073    n/a        0      803,990 um2
   76   6a409d1   1.3 release PASS  +0.059     0.00      +0.073    n/a        0      803,990 um2
   77   980e8bc   1.4 layout        +0.157     0.00      +0.049    1          0      817,316 um2
   78   03e8df4   1.4 sign-off      +0.253     0.00      +0.057    n/a        0      817,316 um2
   79   5c15237   metal-only trial  +0.253     0.00      +0.057    n/a        0      cells_added 0
   80   03e8df4   run of record     +0.253     0.00      +0.057    n/a        0      817,316 um2
   81   03e8df4   1.4 release PASS  +0.253     0.00      +0.057    n/a        0      817,316 um2
   82   b8f9327   1.5 layout        +0.154     0.00      +0.049    n/a        0      cells_added 0
   83   82ffad4   1.5 sign-off      n/a        n/a       n/a       n/a        0      cells_added 2
   84   9f616b3   1.5 sign-off      +0.248     0.00      +0.057    n/a        0      817,316 um2
   85   b5a07c4   five of six PASS  +0.248     0.00      +0.057    n/a        0      817,316 um2
   86   b164e1a   simulator steps   n/a        n/a       n/a       n/a        n/a    n/a
   87   fab25ce   1.6 layout        +0.249     0.00      +0.084    1          0      822,086 um2
   88   6135a28   1.6 sign-off      +0.249     0.00      +0.084    n/a        0      822,086 um2
   89   7f7c6a5   run of record     +0.249     0.00      +0.084    n/a        0      822,086 um2
   90   7f7c6a5   1.6 release PASS  +0.249     0.00      +0.084    n/a        0      822,086 um2
   ===  ========  ================  =========  ========  ========  =========  =====  ============
