============================
Pelister-CTM design review
============================

The plan was reviewed before design work by reviewers who had not written
it, from the requirements and the plan alone. Each finding below was shown
with a concrete failing case. The plan was corrected as stated, and each
finding is covered by a bench run, a project script, a model run or a
sign-off check. Bench runs are named by their ``+test`` argument.

1. Review of the plan
=====================

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - N = 2048 with the egress starting a page only when h+2 begins. Line 0
       of h+2 waits for the 8,192 reads of word group 0, which the two-tile
       egress buffer lets issue only after about 12,300 samples have left.
       The 4,096-sample FIFO is full at cycle 8,192.
     - serious
     - The egress starts a page once its last write is enqueued, and the
       ingest trails the reads by at least one word group. The lead is
       derived in the specification.
     - reference model lead check (make model), long N = 2048 test,
       egress_stall
   * - R2
     - A frame ends with h = 2 and 3 unread and the next frame starts
       100 us later. Writing it without reads overwrites h = 2.
     - serious
     - Page sequence, parity and layouts run on across frames. ing_frame
       only marks the output and counters.
     - frames
   * - R3
     - READ of entry e5 issues in cycle 100 and the vectors used in cycle
       101 still hold e5, which issues again. Likewise a second ACTIVE can
       follow an ACTIVE to the same bank.
     - serious
     - The entry picked in the previous cycle is masked and its bank counts
       as busy.
     - scheduler Murphi model and its variant without the mask, workload
       and backpressure (the bench's SDRAM model fails on an illegal
       command)
   * - R4
     - Switch from wide to strip with the select changing at 20 ns. ing_clk
       is high from 41.67 to 51.67 ns, then low for 0.42 ns.
     - serious
     - Cross-coupled glitch-free mux, each enable waiting for the other
       side's to fall, with its flops reset through synchronizers on each
       sample clock.
     - mux test in both directions over a sweep of phase offsets
   * - R5
     - Write pointer 1000, read pointer 990, rst_ing_n alone. The Gray value
       changes in four bits and the read side sees 7,202 words. rst_sys_n
       alone makes 990 sent samples readable again.
     - serious
     - A reset of either side clears both sides by handshake, the write
       side is released last and the ingest restarts at the next ing_frame.
     - reset_ing, reset_sys
   * - R6
     - One overflow of 100 samples shifts every later line by 100 bins,
       because lines are found by counting samples.
     - serious
     - A descriptor FIFO (sample count, frame flag) beside the data FIFO,
       and a cut line is filled with zeros.
     - overflow
   * - R7
     - rst_cfg_n in FUNC_W mid-traffic returns the ingest select, N and the
       SDRAM timing to their defaults during a burst.
     - serious
     - Working copies loaded by apply at a frame boundary with the ingest
       stopped, not reset by rst_cfg_n.
     - reset_cfg
   * - R8
     - Each half aperture is read once, where the reference paper reads
       both pages in every state.
     - serious, no change
     - With overlap every sample leaves twice, which would need the egress
       to carry one sample every cycle with no gap. The required rates are
       one sample every two cycles at both ends.
     - workload (throughput figure)
   * - R9
     - Ingest registers clocked 3.0 ns after the pin fail hold by about
       3 ns against a minimum input delay of 0.
     - serious, no change
     - The ingest delays are fixed offsets from the sample clock pin, so
       the minimum equals the maximum and ing_clk's insertion delay of
       3.0 ns stays under the 3.6 ns offset.
     - sign-off timing in FUNC_S and FUNC_W at both corners, clock tree
       report
   * - R10
     - Delay chains ahead of the glitch-free mux make scan_clk reach the mux
       synchronizers 1.7 ns away from the ing_clk sinks in SHIFT.
     - serious
     - Each chain sits after its root's shift-mode mux, none ahead of the
       glitch-free mux, and the mux synchronizers get a matching branch
       delay.
     - clock tree report in SHIFT, FUNC_S and FUNC_W
   * - R11
     - A 40 um FIFO pin channel cannot hold 128 capture flops, hold cells on
       232 SRAM inputs and about 1,000 tie cells (33,000 um2).
     - minor
     - Pin channels of about 120 um with their halos.
     - floorplan check, placement picture
   * - R12
     - The cell estimate left out about 1,100 hold cells and up to 1,800 tie
       cells.
     - minor
     - The estimate counts them, and QUEUE_DEPTH is set within 16 to 48 at
       trial synthesis.
     - trial synthesis record
   * - R13
     - The 5.208 ns phases of 96 MHz leave 8 ps against the 5.2 ns rule,
       while slow-corner cells rise 35 to 38 ps slower than they fall.
     - minor
     - The specification states where the phase is measured, and the
       sign-off pulse-width check holds the sinks, with cells of opposite
       skew paired on the ing_clk path where needed.
     - mux test, sign-off pulse width in FUNC_S

2. Second review
================

The fixes of the first review were reviewed again and four more cases were
found. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - egr_ready held low with both egress tiles full. Reads of the next
       tile fill every queue entry while they wait for buffer space, no
       ingest write can be queued, and the FIFO overflows.
     - serious
     - A free egress tile is reserved before any of its reads is queued, so
       no read waits in the queue for buffer space.
     - message Murphi model (liveness), egress_stall, backpressure
   * - S2
     - rst_ing_n or a stop at line 100 of N = 256. The egress waits for
       lines that never come, or outputs 156 lines left from the page's
       previous use.
     - serious
     - The half aperture is closed with valid_lines = 100 and read out
       whole, with zero samples for the lines beyond.
     - reset_ing, stop_restart, short_lines
   * - S3
     - rst_sys_n asserted asynchronously while the controller drives a
       command. The DFI and egress outputs change within the cycle, and the
       PHY or the compressor captures half of a command.
     - serious
     - rst_sys_n and rst_cfg_n are asserted and released through
       synchronizers of their domains, and those domains use synchronous
       resets.
     - reset_sys, reset_cfg
   * - S4
     - Working copies in several domains. rst_sys_n alone resets N in the
       sys_clk domain while the ingest keeps the old N, so lines are cut at
       the wrong length.
     - serious
     - One set of working copies in the sys_clk domain, reset by rst_sys_n
       with config_valid = 0. Nothing is accepted until a new apply.
     - reset_sys, reset_cfg, registers
