===================================================
Run 41: first sign-off after the review's RTL fixes
===================================================

The layout was rebuilt from an empty build folder at commit e6cf9fc, with
the token-passing mux, the stray-beat counter and the extraction at the
technology's cut resistances, and the sign-off command was started on it.
Synthesis gave 31,373 logic cells (31,242 before the two RTL changes).

Every check that ran passed except one. The DRC was stopped after 35
minutes, because the fix below needed a new layout.

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 359 s
   FAIL  electrical   25 of 28 items passed, 445 s
           fail slew/FUNC_S/slow_1p08V_125C: 2 pins over; worst _30237_/A 3.26 ns (at most 2.507), _30236_/Y 3.237 ns (at most 2.507)
   PASS  slack        63 of 63 items passed, 450 s
   PASS  clocks       27 of 27 items passed, 1233 s
   PASS  mutants      2 of 2 items passed, 1958 s

The failing net runs from an a22oi_1 of the egress read select at
(59.5, 302.4) um to an and2_1 at (61.4, 756.0) um, 450 um of wire behind
the weakest drive of the library. The routing estimate had passed it, and
the extracted wires with the technology's cut resistances read 30% over
the slow corner's limit. The repair at global route now takes a slew
margin of 30% and a load margin of 20% (commit 9d4a8d1).

The mutants on this bench, before its new tests, left the same four
survivors as run 32 (26 of 30 and 20 of 20).

The flow's own routed timing, one session for each mode and corner, is
given below.

.. table:: Routed slack in ns (flow timing, run 41)

   ========  =======  ==========  ==========
   Mode      Corner   setup WNS   hold WNS
   ========  =======  ==========  ==========
   FUNC_S    slow     +1.383      +0.198
   FUNC_S    fast     +3.640      +0.051
   SHIFT     slow     +16.680     +0.198
   SHIFT     fast     +17.987     +0.047
   ========  =======  ==========  ==========

Not run: DRC (stopped), the project's scripts, and the record. The lock
check read N/A in this build folder, which stood outside the project's
usual place.
