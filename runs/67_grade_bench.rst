================================================
Run 67: the grade's bench, checks inside, faults
================================================

The grade's bench is the 1.1 bench with ``grade125/bench.patch``, run at an
8 ns sys_clk and a 16 ns cfg_clk with the grade's reset timing. The
specification (Section 8.6) lists its changes. The figures below are from
the sign-off runs of the grade's configuration on commits ec5163c and
59e4788, from ``make g125-inside`` and from single runs of the bench.

Bench at 8 ns
=============

On the grade's source the locked 1.1 bench, run at 8 ns, passed the
workload (2.000 cycles per sample) and failed registers, reset_cfg and scan
on the old reset values, and overflow on its Gray-code rule for the dropped
count. With the grade's patch all twelve runs pass::

   PASS  bench        19 of 19 items passed
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_cycles_per_sample=2

The runs take longer than at 10 ns because every apply waits the full
200 us initialisation. The workload prints ``FIGURE cycles_per_sample
2.000`` with refresh and row changes included.

With 1.1's cycle values at 8 ns (``+timing=1.1``), the workload fails at
the first check of the SDRAM model::

   PRECHARGE ALL after CKE 160008.0 ns, below the data sheet's initialisation
   wait of 200000.0 ns at a measured 8.000 ns clock

and with ``+keep_going`` every minimum is missed (init 1, t_ras 28, t_rc 1,
t_rcd 30,224, t_rfc 862, t_rp 33,413, t_rrd 171, t_wr 2,213 times). The same
build passes at 10 ns and fails the refresh check at 12 ns ("40 refreshes
in 382.2 us, more than 8 behind the data sheet's t_refi of 7.8 us").

Checks inside the block
=======================

``make g125-inside`` runs the twelve runs at 8 ns in a wrapper that looks
inside the block. All twelve pass (1 min 40 s on four cores). In the
workload each of the four FIFO macros was read 84,096 times with no read
enable on two consecutive edges and every capture at the second edge after
its read (336,384 captures, 0 pipeline errors). The working copies of the
timing held the grade's values at every edge checked after a reset. The
first rule failed on a read enable held for two cycles ("ram0 read_enable
high at two consecutive read_clk edges"), the second on a capture taken on
the pending flag, one edge early ("ram0 capture flops read c580324c where
they should hold 00000000").

Faults
======

The grade's configuration holds 40 faults, one or more on each changed
line of its two RTL patches. Twenty-six fail the bench, among them the
macro chosen by the high bits on either side, the macros addressed by the
low bits, the held read enable, each pipeline tag one stage early or lost,
the write port captured, and each register reset value back to 1.1's.
Fourteen fail only the checks inside the block: four captures at the wrong
edge, a read-side reset that leaves the settle stage valid, and the nine
working copies of the timing back to 1.1's values. The faults check of
sign-off planted each in a copy of the project::

   PASS  faults       40 of 40 items passed, 1072 s

Mutants
=======

The sign-off mutant draw on commit ec5163c caught 26 of 30 and 20 of 20 of
the control mutants, with line and branch coverage of 99.3% and 98.3%. The
survivors, and what answers each, are given below.

.. table:: Survivors of the grade's draw

   ====  ===============================================  ==============================================
   No.   Survivor                                         Answer
   ====  ===============================================  ==============================================
   0     bit 3 of the queue's same-row bank compare       1.0's survivor (specification, Section 7.4)
   16    bit 9 of the refresh interval inverted in its    new check in the registers run (59e4788):
         compare with zero                                REFRESH = 512, 24 to 33 AUTO REFRESH in 32
                                                          intervals
   25    ram1's capture_load inverted                     the checks inside the block: the flops then
                                                          load at the edge after the read and hold at
                                                          the second, which the pins do not show
                                                          without delays
   29    test enable of the wide clock gate stuck at 0    1.0's survivor (specification, Section 7.4)
   ====  ===============================================  ==============================================

On a copy of the source with survivor 16 planted by hand, the registers
run fails. The design's own assertion ``a_no_lost_refresh`` stops it first;
with assertions off, the SDRAM model's refresh count fails it ("2
refreshes done after 0 intervals"); with ``+keep_going`` the new count
fails it too ("1365 AUTO REFRESH commands in 16384 cycles at an interval of
512, expected 24 to 33"). The unmutated copy passes with 32. The check adds
16,384 cycles to the registers run. In the run of record (run 69, commit
02bec3b) the same draw caught 27 of 30, survivor 16 now by the registers
run, and 20 of 20 control mutants; survivors 0, 25 and 29 remain, with the
answers above.

Long and mux tests
==================

The long test at N = 2048 with the grade's timing at 8 ns passed in 794 s
with 18,880,946 samples checked. The mux test at 8 ns passed all 354
cases. Both ran on a copy of the grade's source before commit 59e4788,
whose change touches only the registers run.
