====
Runs
====

Each run that decided something has a record in this folder. Timing is at the
slow corner with 5% OCV unless the record says otherwise; hold before the
clock tree is shown for completeness only.

.. table:: Runs

   ===  ========  ================  =========  ========  ========  ========  =====  ==========
   Run  Commit    Stage reached     WNS (ns)   TNS (ns)  Hold      Overflow  DRC    Area
   ===  ========  ================  =========  ========  ========  ========  =====  ==========
   01   9e8e851   synthesis         n/a        n/a       n/a       n/a       n/a    31,124 cells
   02   7c8a646   detail placement  +1.37      0.00      -0.49     n/a       n/a    51.7% of L
   ===  ========  ================  =========  ========  ========  ========  =====  ==========
