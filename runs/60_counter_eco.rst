==========================================
Run 60: the counter ECO on the 1.0 layout
==========================================

Release 1.1 makes ECC_CORRECTED, ECC_UNCORRECTABLE and STRAY_BEATS saturate
and clear on a write. The change is made on the final 1.0 database
(``build/flow/6_final.odb``, the layout whose DEF and GDS run 33 judged) by
``eco/counters.tcl``. The patched RTL is synthesized with the 1.0 script,
``eco/cone_patch.py`` lists the fan-in of the 48 counter registers, and the
ECO adds those gates, rewires the registers' D pins, removes the gates left
without a load, legalises only the new gates and routes the touched nets.
Four attempts were needed. Each was judged by the views' own timing and by
sign-off's equiv, frozen and gatesim checks.

Attempt 1: synthesis's sizes
============================

The patch was placed with the sizes that synthesis gave it, which know no
wires. The views' own timing then read +0.032 ns at the slow corner on the
uncorrectable counter's increment, with a 1.89 ns a21oi_1 and a 1.10 ns
nand2b_1 driving the 16 register inputs::

   0.85    4.74 ^ _46844_/Y (sg13g2_nor2_1)
   1.10    7.67 v eco_cell46393/Y (sg13g2_nand2b_1)
   1.89    9.56 ^ eco_cell46398/Y (sg13g2_a21oi_1)
   0.00   12.06 v u_read_path.ecc_uncorrectable_count[10]$_DFFE_PP_/D
           0.03   slack (MET)

Fix: the ECO marks every cell and net of 1.0 that the patch does not touch
as untouchable, and runs repair_design and repair_timing (setup margin
1.0 ns, hold margin 0.05 ns) in every mode at the slow and fast corners, so
that only the new gates are sized and buffered. The worst setup returned to
1.0's +1.335 ns.

Attempt 2: nets shared by name
==============================

The patch shared every net that the 1.0 synthesized netlist computed alike
(by random simulation of both netlists), named as in that netlist. Sign-off
failed equivalence on 33 of the 48 counter registers, and the gate-level
ecc run read ECC_CORRECTED as 0::

   fail registers: 33 of 7552 registers' next states differ from the synthesised netlist
   fail final/test=ecc: ERROR bench (1667085000): ECC_CORRECTED: register 24 reads 00000000, expected 00000048

Cause: a simulation of the netlist written from the 1.0 layout against the
1.0 synthesized netlist found 172 of 23,418 common nets complemented. The
layout's repair had taken inverter pairs apart and left nets under the name
of their complement. Fix: the cones are cut at nets of the layout's own
netlist, and no port's net takes new load.

Attempt 3: rare differences
===========================

Equivalence still failed on 5 registers, although a random simulation with
4,096 words found no difference. The wrapping 1.0 counter and the
saturating 1.1 counter compute nets that agree unless the count is full,
which random words reach about once in 2\ :sup:`16`. Biased words (four of
five segments leaning to 1 or to 0) found them, but a proof is needed, not
a better draw. Fix: no net that reads a changed register is shared, so the
counters' next-state logic is built anew from their outputs. The patch
shares only four nets, of the reset and the write decode.

Attempt 4
=========

Sign-off's equiv (6 of 6), frozen (8 of 8) and rebuilt (15 of 15) checks
passed on the result, and a full sign-off of the 1.1 configuration was
started on it (run 62). The figures of the four attempts are given below
(views' own timing, extracted, one session for each mode and corner).

.. table:: ECO attempts

   =========  =====  =======  =======  ==============  ==============  ===========
   Attempt    Patch  Added    Removed  Setup, slow     Hold, fast      Equivalence
   =========  =====  =======  =======  ==============  ==============  ===========
   1.0        n/a    n/a      n/a      +1.335 ns       +0.025 ns       n/a
   1          159    159      90       +0.032 ns       +0.027 ns       not run
   2          159    175      90       +1.335 ns       +0.025 ns       33 differ
   3          203    230      141      +1.335 ns       +0.025 ns       5 differ
   4          236    251      215      +1.335 ns       +0.025 ns       proved
   =========  =====  =======  =======  ==============  ==============  ===========

On attempt 4 the paths into the 48 counter registers have +2.034 ns of
setup at the slow corner and +0.292 ns of hold at the fast one, in FUNC_S
and FUNC_W alike. The ECO takes under a minute on 8 threads, and two runs
gave the same DEF byte for byte.
