======================================
Run 61: the 1.1 bench, faults, mutants
======================================

Release 1.1 adds the counters run to the bench (the twelfth run that the
design check allows), through ``eco/counters_tb.patch``. It works from the
pins only, with no state forced. N = 256, 485,092 sys_clk cycles.

- STRAY_BEATS: 65,534 stray beats during the first half aperture read
  0xFFFE, one more reads 0xFFFF and five more still 0xFFFF. A write of 0
  with no strobe reads 0, and seven beats later it reads 7. A clear in a
  run of 40 back-to-back beats leaves the 26 beats after it.
- ECC_CORRECTED and ECC_UNCORRECTABLE: single and double errors alternate
  on every read beat of two half apertures and 64 lines of a third, with
  the same three reads at the limit.
- Each write clears only its own counter, and the other two keep their
  values. Writes to 0x26, 0x2A, 0x46 (unaligned), 0x2C to 0x40, STATUS and
  0x48 clear nothing, and FRAMES and APERTURES_IN still read 3.
- A clear is met by events at every sys_clk edge from two before the
  response's edge to one after, and the count read afterwards must equal
  the bench's own model of the counter (10 events after each ECC clear).

The SDRAM model now corrupts a word on its first read after a write only,
so that masked beats are never corrupted. The ecc run still passes with 72
single and 24 double errors.

On the 1.0 RTL
==============

The patched bench on the unpatched RTL fails the counters run at its first
saturation check::

   ERROR bench (659025000): STRAY_BEATS held at its limit: register 44 reads 00000004, expected 0000ffff
   ERROR bench (659225000): STRAY_BEATS after a write of 0 with no strobe: register 44 reads 00000004, expected 00000000
   ERROR bench (660385000): STRAY_BEATS cleared in a run of stray beats: register 44 reads 00000033, expected 0000001a

With ``+keep_going`` it gives 25 errors, the ECC counters' included
(``ECC_CORRECTED after three errors more: register 24 reads 00000002,
expected 0000ffff``).

Bench, faults and mutants
=========================

All twelve runs pass on the 1.1 RTL in 37.8 s of wall time (counters
5.4 s, workload 9.0 s). The figures of sign-off's checks on the 1.1
configuration are given below.

.. table:: Bench checks of release 1.1

   ======================  ==============================  ================================
   Check                   Result                          Note
   ======================  ==============================  ================================
   bench                   19 of 19                        12 runs
   coverage                99.265% lines, 98.469% branch   no uncovered line in the change
   mutants, default        28 of 30, 20 of 20              the two survivors of 1.0
   mutants, seed 2         26 of 30, 19 of 20              survivors as in 1.0
   faults                  22 of 22                        686 s on 8 jobs
   ======================  ==============================  ================================

Each of the 22 faults edits one added line of ``eco/counters_rtl.patch``
and fails the counters run. Their first failing checks are given below.

.. table:: First failing check of each fault

   ===============================================  ==================================================
   Faults                                           First failing check
   ===============================================  ==================================================
   limit at 0xFFFE                                  STRAY_BEATS at its limit reads 0xFFFE
   saturation compare removed (3)                   held at its limit, or after three errors more
   clear holds the count, unconnected, at another   after a write to the counter, or after a write of
   address or wired to another counter (12)         0 with no strobe
   clear taken on unaligned writes (2)              after writes to other addresses
   event wins over the clear (3)                    cleared in a run of beats (0x15 for 0xA)
   clear after the write response                   cleared in a run of beats (8 for 10)
   ===============================================  ==================================================

The reference model gains the saturating counter and the clear decode, and
``model/run.sh`` on the 1.1 tree passes in 197 s, with the wrap fault case
failing as it must (``counter reads 0x0000 past its limit``).

Not checked here: the model's reset of the counters is approximate, which
the counters run does not need, since it has no reset after its start. The
clear-meets-event check relies on back-to-back read beats and fails if none
of 20 tries meets a run.
