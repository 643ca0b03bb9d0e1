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
     - reference model lead check (make model), frames (in-place rewrite
       with the egress paced at the input rate), long test at N = 2048,
       which passes from reset through the first in-place rewrite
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
     - scheduler Murphi model and its variant without the mask, every
       bench run (the SDRAM model fails on an illegal command or timing),
       pick assertions in the queue and scheduler
   * - R4
     - Switch from wide to strip with the select changing at 20 ns. ing_clk
       is high from 41.67 to 51.67 ns, then low for 0.42 ns.
     - serious
     - Glitch-free mux, each side enabling its gate only once the other's
       is closed, with its flops reset through synchronizers on each sample
       clock. The cross-coupled form was replaced by a single ownership
       token after case L1.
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
     - reset_cfg (FUNC_W, during an egress stall)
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
     - floorplan check (a channel of 100 to 140 um between facing
       macros), the FIFO channel built at 121 um, placement picture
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

The plan was reviewed a second time after the fixes above, in the same
way. The four findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - egr_ready held low in mid-traffic with both egress tiles full. The
       reads of the next tile, waiting for buffer space, fill the queue
       that the ingest writes share, no write can be queued and the FIFO
       overflows.
     - serious
     - The reads of an egress tile are queued only after a completely free
       tile has been reserved for them, so no read waits in the queue for
       buffer space.
     - reset_cfg (a long egress stall in mid-traffic), workload
   * - S2
     - rst_ing_n or a stop at line 100 of N = 256. The half aperture is
       never completed, so the egress waits for lines that never come, or
       the next frame's lines fill it out of place.
     - serious
     - The half aperture is closed with its valid line count, and the egress
       outputs zero lines for the rest of it. The next frame starts at line
       0 of a new half aperture.
     - reset_ing, registers (stop in mid half aperture)
   * - S3
     - rst_sys_n asserted asynchronously between clock edges. Flops of the
       sys_clk and cfg_clk domains change away from their edges while their
       clocks run on, so paths into flops that are not reset, and the PHY
       and compressor registers at the ports, see setup and hold broken.
     - serious
     - rst_sys_n and rst_cfg_n are synchronized on assertion and release,
       and those domains use synchronous resets.
     - bench check that sys_clk and cfg_clk domain outputs change only at
       their clock edges during a reset, sign-off timing of every reset path
   * - S4
     - Working copies in each domain that uses them. After rst_sys_n alone
       the sys_clk domain holds the reset N while the ingest keeps the old
       N, so lines are cut at the wrong length.
     - serious
     - One set of working copies, in the sys_clk domain, read as static
       values by the ingest side. rst_sys_n resets them with config_valid =
       0, and nothing is accepted until a new apply. rst_ing_n does not
       touch them.
     - reset_sys and reset_ing, each with a geometry other than the default

3. Review of the signed-off layout
==================================

The routed layout that first passed sign-off was reviewed as a whole: the
documents, the constraints, the flow scripts, the run records, the layout
and congestion pictures and the worst paths. The six findings are listed
below. The first two changed the RTL after its freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - rst_sys_n asserted 8 to 24 ns before the release of rst_ing_n while
       the mux switches to wide. Each side samples the select on its own,
       the strip side sees strip and the wide side still sees wide, and
       both gates open for 16.4 ns. ing_clk carries the OR of the two
       sample clocks, with a low phase of 0.779 ns.
     - high
     - One ownership token. The strip side holds it after reset and is the
       only side that reads the select. It grants the token a cycle after
       its own gate has closed, and takes it back only after the wide side
       has acknowledged and withdrawn. The recovery from a stopped sample
       clock (both resets, the stopped clock resting low) is specified.
     - mux test: 354 cases, with rst_sys_n swept from 60 ns before to
       160 ns after the release of rst_ing_n in both directions and 14
       stopped-clock recoveries. The overlap check fails in 9 cases on the
       old RTL.
   * - L2
     - One read beat from the PHY with no READ outstanding, or one in
       flight at rst_sys_n. It is written at a stale tag and pops the tag
       FIFO early, so every later tile is misplaced until the next reset.
     - medium
     - A beat is taken only while a READ is outstanding. Any other beat is
       dropped without touching the tag FIFO and counted in the new
       register STRAY_BEATS (0x44).
     - stray (mid-traffic, during and after rst_sys_n), reference model
       with its stray fault case
   * - L3
     - Sign-off's worst hold slack was +12 ps at the fast corner, and the
       hand-off views' own timing read -1 ps, so a chip timed flat with
       the handed SPEF would show a miss. The flow extracted with cut
       resistances a tenth of the technology's, read the constraints
       before the parasitics, and repaired hold at global route with a
       30 ps margin, which the SRAM inputs lost once extracted.
     - medium
     - The extraction takes the technology's cut resistances, every view
       is written in a session of one mode and one corner with the
       parasitics read first, hold is repaired with a margin of 80 ps at
       global route, and every SRAM input under 250 ps of hold there gets
       a delay cell. A removal check still under the margin after the
       trees gets a delay cell ahead of its reset pin.
     - sign-off slack in every mode at three corners, run 33: worst hold
       +0.032 ns at the fast corner (was +0.012), the wide enable's removal
       check +0.224 ns, the views' own timing +0.025 ns (was -0.001)
   * - L4
     - Four mutants survived and 26 of 30 was exactly the bar, so an
       edit that moved the draw could fail the check.
     - medium
     - A test for each survivor where its effect reaches a port, and a
       second draw answered the same way. The design was not changed.
     - the bench runs (stray, dropped and new checks in reset_ing,
       overflow, scan and registers). Default draw 28 of 30 and 20 of 20
       (run 33), seed 2 26 of 30 and 19 of 20. The remaining survivors and
       their reasons stand in the specification (Section 7.4)
   * - L5
     - The floorplan check accepted 44% to 54% against the 52% target.
       The plan put the address generator, register file and clock unit in
       the west upper part, but the layout had all logic in one central
       column and the axi\_ pins packed at 850 to 900 um.
     - medium
     - Utilisation is held to 52% +- 1 point on the routed layout. Pins
       are placed by script from ordered lists. The specification
       (Section 6.2) describes the placement as built, after two other
       placements gained nothing after the trees.
     - floorplan check on the routed layout, 51.96% in run 33 (fails on
       an outline 200 um wider), pin-order item (fails on two swapped pins,
       a fault case of CI)
   * - L6
     - A pending row stood for the cell limit of the locked limits, under
       which nothing failed.
     - low
     - Row removed. The size target is the logic cell count against about
       31,000.
     - run 33, with no pending row

4. Review of the release 1.1 change
===================================

The counter change of release 1.1 was worked through as concrete cases
before and during its ECO. The cases are listed below. M1 to M5 were set
out before the work, and M6 to M8 were found during the ECO.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A counter that saturates at 0xFFFF stays there until rst_sys_n, so
       the software loses every later event unless it resets the whole
       sys_clk domain.
     - high
     - A write of any value to the counter's address clears it, decoded in
       the register file and timed into sys_clk. A clear wins over an event
       in the same cycle.
     - counters run: each counter cleared at 0xFFFF (once with data 0 and
       no strobe), read 0 and counting again (run 61); the faults that
       drop, disconnect or misdirect each clear
   * - M2
     - The unchanged counters (the ingest counters, FRAMES and the aperture
       counts) still wrap, but a bench test of their wrap needs 65,536
       events each, which no run reaches in its time, so an ECO that
       touched their logic by mistake would pass the bench.
     - medium
     - The 1.1 sign-off holds the logic of every register of 1.0 but the
       three counters to the 1.0 layout, with the removed gates listed.
     - frozen check of the 1.1 configuration (logic, placement and clock
       tree with 0 changes outside the listed names; runs 62 and 63)
   * - M3
     - The random mutant draw over the whole design seldom lands on the
       few lines of the change, so a wrong limit or a misdecoded clear
       could survive without a mutant ever testing it.
     - medium
     - One fault of the 1.1 configuration for each added line: 22 in all.
     - faults check, 22 of 22 (run 61 and the 1.1 sign-off runs)
   * - M4
     - The project scripts of make signoff read the 1.0 database, netlist
       and RTL, so a 1.1 layout with a broken chain, a moved clock or a
       mux fault in the patched tree would pass them.
     - medium
     - A second set of scripts runs on 1.1's own inputs: the floorplan and
       scan check on the ECO's DEF, the clock report on its extracted
       wires at three corners, the scan flush on its netlist, and the
       four-state, mux and long runs on the patched RTL.
     - make signoff (run 63): every 1.1 script passes, clock report 0
       misses
   * - M5
     - 1.1 views written over 1.0's in the same folder would change what
       1.0's rebuilt check compares, and a 1.1 check against its own fresh
       files proves nothing about the views that should not change.
     - medium
     - The 1.1 views are built in their own folder and the changed models
       committed in handoff/1.1, out of reach of 1.0's globs. The 1.1
       configuration holds its models to the files just built and its
       abstract, pin tables and SDCs to 1.0's committed files.
     - rebuilt checks of both configurations (run 63): 15 of 15 each
   * - M6
     - The ECO shared nets by their names in the synthesized 1.0 netlist.
       The layout's repair had left 172 nets under the name of their
       complement, and the ECO netlist failed equivalence on 33 counter
       registers.
     - high
     - The ECO shares only nets of the netlist written from the 1.0
       layout itself.
     - equivalence of the 1.1 sign-off, and the gate-level ecc run (run 60)
   * - M7
     - A net of the wrapping counter and one of the saturating counter
       agree on every random word unless the count is full, so random
       simulation paired them and equivalence failed on 5 registers.
     - high
     - No net that reads a changed register is shared: the counters'
       next-state logic is built anew from their outputs.
     - equivalence of the 1.1 sign-off, 6 of 6 (runs 60, 62 and 63)
   * - M8
     - The hand-off SDC takes the register nearest its clock's mean
       arrival as each budget's reference. The ECO moved the trees by
       about 1 ps, another register became the nearest, and the 1.1 SDCs
       differed from the 1.0 files although no budget had changed.
     - low
     - A later release keeps the released reference pin while it stays
       within 5 ps of the mean at every corner.
     - rebuilt check of the 1.1 configuration: the 1.1 SDCs equal the 1.0
       files (run 63)

5. Review of the release 1.2 plan
=================================

The cases below were worked through against the released design, its run
records and the SRAM models before the grade's RTL and constraints were
written. Each is a failing case of the grade as first planned (the FIFO
macros' read clocks scheduled early, 1.0's crossing and reset bounds, the
grade's abstract held to 1.0's file), with its fix and the test or run that
covers it. Runs 65 to 70 are those of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - At 8 ns the FIFO read misses by about 0.6 ns. 1.0's macro clock pin
       at 2.84 ns and its capture flops at 2.46 ns are derated arrivals.
       Without the 5% derates they are 2.705 and 2.59 ns, inside the
       nominal spread of sys_clk, so a macro clock 0.6 ns earlier puts
       sys_clk's skew at 0.63 to 0.8 ns against the 0.6 ns target.
     - serious
     - The FIFO read is a two-cycle path by design (G5), with the macro
       clocks balanced with the rest of sys_clk.
     - the grade's slow-corner setup from B_DOUT to the capture flops
       (run 68, +6.369 ns), and the clock report's sys_clk skew with the
       macro clock pins included (0.186 ns at the slow corner on the
       second layout of run 66, 0 misses)
   * - G2
     - The crossing and reset bounds are the shortest period of the block,
       10 ns in 1.0. A Gray read pointer that steps every 8 ns, with bits
       that may take 10 ns to reach the ing_clk synchronizer, can be
       sampled as a mix of two codes (0101, 0100, 1100 seen as 1101). The
       fill count then reads low and a push overwrites an unread sample.
     - serious
     - Every crossing and reset bound is 8.0 ns in the grade's
       constraints, and the grade's locked limits hold max_delay_ns at
       8.0.
     - the constrained and slack checks of the grade's sign-off (run 68,
       constrained 26 of 26 and slack 63 of 63 passed), and the report of
       the longest path under each maximum delay (``make g125-max-delay``,
       run 66). The tightest is scan_in into the first flop of chain 0 at
       +0.137 ns, and every other bound has at least 2.6 ns.
   * - G3
     - With 1.1's reset values, an apply after rst_cfg_n runs the SDRAM
       at 16 ns for t_rcd and t_rp (20 ns needed), 40 ns for t_ras (50),
       56 ns for t_rc and t_rfc (70) and a 160 us initialisation (200).
       The 1.1 bench runs the workload with 1.0's cycle values, and its
       SDRAM model checks only the cycles it is given, so the grade's
       throughput figure would repeat 1.0's.
     - serious
     - The grade's reset values are the cycles of the default timing at
       8 ns (specification, Section 8.2). The grade's bench runs at an
       8 ns sys_clk with them, and its SDRAM model checks every rule in
       nanoseconds from the measured period.
     - the workload at 8 ns, printing the throughput figure (run 67,
       2.000), the SDRAM model failing a run with 1.1's cycle values at
       8 ns (run 67), and the registers run reading the new reset values
       (run 67)
   * - G4
     - The committed abstract carries 3,021 antenna lines from 1.0's
       routing (egr_ready: Metal5 partial metal area 40.579 um2, gate area
       0.2132 um2). Any new route changes them, so a rebuilt check against
       1.0's abstract fails, and forcing a match would hand the chip stale
       antenna data.
     - serious
     - The grade commits its own abstract in handoff/1.2. Its frozen table
       keeps ports, pins, pin order and outline against the final 1.0
       layout, and its pin tables are held to 1.0's files.
     - the frozen and rebuilt checks of the grade (run 68 and run 69,
       frozen 4 of 4 and rebuilt 15 of 15 passed), the
       comparison of the two abstracts without antenna lines (empty in
       run 66, 3,033 lines and 366 pins) with its moved-pin fault (fails,
       run 66), and the trial integration with the grade's abstract (run
       69, PASS)
   * - G5
     - With the read enable held for two cycles the macro reads again at
       the middle edge, and that read's output is still changing at the
       capture edge, which the multicycle hides. Consecutive samples share
       a macro in 1.0's mapping, so the drain falls to 0.5 samples a
       cycle, the offered rate, and every queue stall stays as lag and
       pushes the figure above 2.0.
     - serious
     - Samples are interleaved over the four macros by the low address
       bits. Each read enable is asserted for one cycle and never at two
       consecutive edges, the capture flops load exactly two edges after
       the read, and the multicycle (setup 2, hold 1) runs from B_CLK to
       those capture flops alone.
     - assertions on both rules in the checks inside the block
       (``make g125-inside``, run 67: 84,096 reads of each macro in the
       workload, 0 violations), sign-off timing under the exception (run
       68), and the throughput figure at 8 ns (run 67)

Smaller points were taken into the plan as well. The refresh interval is
rounded down, not up. cfg_clk takes the waveform {0 8}. In FUNC_W the
ingest is bounded by its 60 MHz sample clock. The utilisation window leaves
about 49,000 um2 for sizing. The grade's patches stay out of eco/, whose
wildcard would put them into the 1.1 build.

6. Review of the release 1.3 plan
=================================

The cases below were worked through against the released design's RTL,
flow scripts, constraints, bench and run records, and the kit's Liberty and
LEF, before the flow changes of release 1.3 were written. Each is a failing
case of release 1.3 as first planned (power measured over the whole run
alone, clock gates added by source patches, most free sites filled with
decap before routing, and no area budget), with its fix as built and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Each command queue entry loads its 101 bits under its own free-slot
       enable, so it earns a gate. The scan stitch traces a flop's domain
       back through buffers and inverters only and stops with an error at
       a gate, so the flow stops after global placement.
       Nothing ties a gate's test enable to scan_en, so in SHIFT an entry
       whose enable is low holds its flops and the flush fails. The tree
       step lists only the chain-end nets, so a gated net gets no tree. One
       gate then drives 101 clock pins (about 0.28 pF, against the gate's
       0.3 pF and the kit's fanout limit of 8), and its own delay of 0.29
       to 0.36 ns at the slow corner lands unbalanced on the 0.264 ns
       skew of scan_clk in SHIFT on the 1.2 layout, against 0.6 ns.
     - serious
     - Behind the release's own flow variable, a gate drives at most eight
       registers, the stitch traces through a gate, and the scan
       replacement step ties every gate's test enable to scan_en. The trees
       behind the gates are built first and the domain trees after them,
       so that each domain tree balances the gated sinks with the others.
     - the scan flush of the 1.3 netlist through all eight chains
       (``make lp125-scan-flush``), the clock report at three corners with
       the gated sinks (``make lp125-clock-report``, 0 misses, sys_clk skew
       0.229 ns, scan_clk skew 0.367 ns in SHIFT), and the electrical and
       clocks checks of the sign-off (run 75)
   * - P2
     - The block's synthesis bars sg13g2_lgcp_1 and sg13g2_slgcp_1, and
       naming a barred cell as the clock gate is an error. The synthesis and
       stitch scripts are in the stage signatures of releases 1.0, 1.1 and
       1.2, so changing them for 1.3 would rebuild and change the released
       layouts.
     - serious
     - Every flow change of 1.3 is behind a variable that only its build
       sets and that is part of the stage signatures (FLOW_CLOCK_GATES,
       FLOW_DECAP, FLOW_ECO_SETUP and FLOW_ECO_HOLD), as the port-buffer
       hold and SRAM leaf drive of 1.2 are. With them unset, releases 1.0
       to 1.2 rebuild unchanged.
     - the rebuilt checks of 1.0, 1.1 and 1.2 in the run of record (run 75)
   * - P3
     - The settle counter of the ingest mux loads only while the mux
       settles, so it would earn a gate. The tree step keeps every
       slgcp cell on a sample-clock root ahead of the mux branch chain, and
       the functional constraints take every slgcp_1 under u_clock_reset
       as a mux gate. A third gate there can receive the FUNC_W case
       analysis or the ing_clk definition, and the flops behind it miss in
       SHIFT the delay that matches them to ing_clk, which brings back the
       spread of R10.
     - serious
     - The clock and reset unit is never gated. The floorplan check finds
       exactly the mux's two gates in the unit and every other gate on
       scan_en.
     - the clock gate check on the routed layout
       (``make lp125-check-routed``) with its two fault cases, a third gate
       in the unit and a cut test enable, both failing
       (``make lp125-check-gate-faults``), the mux test (``make lp125-mux``)
       and the constrained check of the sign-off in FUNC_S and FUNC_W
       (run 75)
   * - P4
     - The kit has no enable flop, so each held bit has a hold multiplexer
       (sg13g2_mux2_1, 18.1 um2). Gating all 3,737 queue bits removes about
       67,800 um2 and adds back about 4,000 um2 of gates and leaf buffers.
       On the 4.747 mm2 core the utilisation falls from 52.16% to about
       50.8%, below the floor of 51%, with the outline frozen, decap not
       counted and no logic to be added for size.
     - serious
     - Banks are chosen by the power that each bit saves (run 71's
       toggle rates) and their area is checked at placement and after the
       tree. Entries 3 to 36 of the queue are gated, since entries 0 to 2
       carry most of the traffic, together with the tag memory of the
       read path (474 gates for 3,690 bits). Synthesis removes about
       64,000 um2 of hold logic net of the gates, and the trees behind the
       gates and the repairs after them add most of it back, so the routed
       cell area is about 15,000 um2 below release 1.2's.
     - the floorplan check of the routed 1.3 layout
       (``make lp125-check-routed``, 51.84% against the window of 51.0% to
       53.0%)
   * - P5
     - The workload writes half aperture 0 before any egress and ends once
       half aperture 1 has left. The read path, ECC decoder, egress buffers
       and stream idle for the initialisation and about 262,000 cycles, a
       third of the run, which a chip streaming both ways never has. Gating
       them could meet 15% over the whole run without saving that much in
       operation.
     - serious
     - Both releases are also measured over the steady window, from the
       first egress sample (2,313,852 ns) to the end of the run
       (5,584,532 ns), and 1.3 must draw at most 85% of 1.2 there. The
       locked goal of 52.7 mW stays on the whole run, with no power table
       in the configuration.
     - power_mw of the sign-off against the locked goal (45.52 mW, run 75), and the
       steady-window measurement of both releases (run 75,
       ``make lp125-power-compare``, 48.56 mW against 64.47 mW, 75.3%),
       with its fault case at 50% failing
       (``make lp125-power-compare-fault``)
   * - P6
     - Decap cells are spacer cells like fill. After the trees, repair,
       hold cells and antenna diodes are added (1,836 cells in one earlier
       run), and the post-route ECO steps lock every existing cell and
       legalize only new ones. A gap below four sites takes no buffer, and
       a decap cell moved or placed after routing lands beside routed
       Metal1 and breaks rule M1.b.
     - serious
     - Decap cells fill the gaps of four sites or more ahead of detailed
       routing, and plain fill cells follow routing. The clock insertion
       trim and the repair after routing remove the decap cells within
       10 um and two rows of each cell that they add or resize before they
       legalize it. No decap cell is placed beside routed wires.
     - the DRC and routing checks of the sign-off on the 1.3 layout
       (run 75), and the recorded share of the free site area in decap
       (97.6%)
   * - P7
     - A line that only saves power, such as a macro enable dropped in
       idle cycles or an isolated operand, changes nothing at the pins.
       Its fault passes the bench, so the faults check fails, and the
       power goal cannot catch it without a layout.
     - serious
     - Release 1.3 saves power in the netlist alone and has no RTL patch,
       so no line of it only saves power at the RTL and no such fault
       exists. The check inside the block that such a line would need was
       not built.
     - the faults check of the 1.3 configuration, which runs the grade's
       40 faults (run 75)

Smaller points were taken into the plan as well. The delay chains already
sit on the trunks, so there is no tree lever. The enables of the clock
gates are checked at every corner by the slack check of the sign-off
(gating checks). The per-tile decap estimate uses the steady window, leaves
the macros out and has no pass bar.

7. Review of the release 1.4 plan
=================================

The cases below were worked through against the released design's flow
scripts, scan stitch, constraints and run records, and the kit's Liberty
and LEF, before the flow changes of release 1.4 were written. Each is a
failing case of release 1.4 as first planned (one tielo and one tiehi a
cluster as spares, every spare kept by dont_touch, a trial judged by five
checks, and a run of record of the releases in force only), with its fix
as built and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A cluster's cells have 30 inputs to tie, and one tielo and one
       tiehi drive 16 loads at most at the Liberty fanout limit of 8, so
       about 14 inputs a cluster break the limit in the electrical check
       or stay untied. The plan also undercounted the cells of a cluster.
     - serious
     - Each cluster has tie cells of its own for its tied inputs, at most
       seven loads each (four tielo and one tiehi), and one further tielo
       and tiehi as spares, 24 cells and 355.6 um2 a cluster. The cluster
       count follows from the distance rule (48 clusters, 1,152 cells,
       17,070 um2).
     - the spare check on the routed layout (``make sp125-check-spares``,
       336 tie cells, at most 7 loads), the electrical check of the 1.4
       sign-off (run 78), and the floorplan check of the routed layout
       (``make sp125-check-routed``, 52.12%)
   * - S2
     - A dont_touch flop stops the tree builder, and the scan_en tree must
       rewire each spare register's scan enable. Once stitched, each spare
       register's output drives the next scan input, so the rule that no
       spare output has a load fails on every one of them.
     - serious
     - Spare gates and ties are dont_touch, and spare registers are not.
       They are held by their fixed places and the spare table, sit on
       their nearest domain's tree, and may drive only the next scan input
       of their chain.
     - the 1.4 tree step and the clock report with 96 spare sinks
       (``make sp125-clock-report``, 0 misses), and the spare check with
       its three fault cases, a floating spare input, a resized spare
       register and a spare gate given a load, each failing
       (``make sp125-check-spare-faults``)
   * - S3
     - The flow clears antenna faults only by inserting diodes, a base-layer
       freeze forbids new cells, and rerouted nets are known to break
       antenna rules again. The trial's check list (frozen, equivalence,
       DRC, LVS, slack) left out antenna, routing, electrical, clocks,
       structure, crossings and rtl, so a trial could pass where the same
       change as a release would fail.
     - serious
     - Two spare diodes a cluster and an antenna repair by layer hop or
       spare diode. The trial configuration keeps the base layers
       (cells_added 0) and runs every check that does not rest on the
       bench, and the bench, which the trial change leaves valid.
     - the trial's run record (run 79)
   * - S4
     - The plan signed off only the releases in force and held 1.2 and 1.3
       to a list of digests, because five sign-offs were taken to run too
       long. Run 75's 243 minutes for four scale to about 5.2 hours for
       five at two at a time, and a digest list written from a new build
       would only repeat the rebuilt check.
     - serious
     - ``make signoff`` signs off all five releases two at a time, 1.4 and
       1.3 first, and the run is started on an idle machine ahead of other
       work, with its wall time and peak memory recorded.
     - the run of record from a clean clone (run 80)

Smaller points were taken into the plan as well. The chain ends need a
stitch order of their own, and every domain step of a chain must stay a
crossing that the functional constraints bound, which the stitch now
checks. The count of lockup latches changes from four to seven. The
metal-only repair rewires spares by script, since no repair command reuses
one. A changed bit of a gated bank needs an ungated register with its hold
multiplexer, so each cluster holds two mux2. Spare registers join the
buffered scan_en tree. The trial's sign-off never runs beside another
sign-off's design rule check. A register that resets to 1 costs two
inverters with the kit's reset-only scan flops, and the equivalence of the
placed netlist in continuous integration lets off the 96 spare registers,
which load only the chains.

8. Review of the release 1.5 plan
=================================

The cases below were worked through against release 1.4's metal-only
stage, its trial, the released layout's netlist and run records, and the
run of record's make file, before the stage's changes for release 1.5 were
written. Each is a failing case of release 1.5 as first planned (the clear
rebuilt in every counter bit by the trial's stage, changed registers found
by random words, scripts started beside the sign-offs, and the base layers
held to a 1.4 rebuilt in the same run), with its fix as built and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - At the second clear edge each of the 48 counter flops' data pins is
       0 in 1.4 and the count in 1.5, so all 48 next-state functions
       change. The stage rewires only changed registers' data pins and
       never an existing gate, so each bit's cone is rebuilt in spares:
       221 gates with every bit named by the trial's rules, and one clear
       net with 16 loads a counter that the fanout repair cannot buffer.
     - serious
     - The stage moves the loads of an existing net (the clear net nearest
       the root of its tree, one a counter) onto a spare that adds the
       first-edge term, and bit 0 of each counter keeps its cone and takes
       one term for the event. The cone step ran first on the real patch
       and gave the estimate.
     - the change list and run record (run 82: 3 moves of 18 loads, 35
       synthesized gates on 79 spare gates and 3 registers, 3 spare
       buffers), and the sign-off's equiv, electrical and frozen checks
       on 1.5 (run 83)
   * - T2
     - A clear needs the held address, data, write alignment and a 6-bit
       index together, a few words in 20,480, so random words found 25 of
       the 48 counter bits changed; the other 23 would keep the two-edge
       clear and fail the sign-off's equivalence with the resynthesized
       netlist.
     - serious
     - The change names its changed registers and its moves
       (``mf125/change.txt``); a register that differs and is not named
       stops the step. The moved nets are found by words that justify each
       candidate net to 1 and to 0. The patched netlist is proved equal to
       the resynthesized one by the equivalence tool before the layout
       step.
     - that proof in the 1.5 build (``make mf125-equiv``, exit 0, run 82),
       and the sign-off's equiv and rtl checks (run 83)
   * - T3
     - The trial integration read the sign-off's parasitics folder through
       a wildcard, so a script started when the views existed dropped the
       comparison with the sign-off's SPEF or failed on a half-written
       folder. Three steady-window comparisons would again measure release
       1.2's window in one folder at once, which failed run 80.
     - serious
     - ``make signoff`` runs the six sign-offs in two lanes, the longest
       first, and starts each release's scripts when its own sign-off has
       ended, one release's scripts at a time under a lock; release 1.2's
       window report is made once before any comparison reads it. Every
       trial integration is given its sign-off's parasitics folder and
       fails when a file of it is missing.
     - the run of record of six releases, with every script passing and
       its wall time and peak memory recorded
   * - T4
     - 1.5's frozen start is the 1.4 DEF rebuilt in the same run, 1.4's
       GDS is not committed, and 1.4's own frozen table holds only ports,
       pins, pin order and outline against 1.0. A rebuild that moved one
       decap cell by a site would pass both sign-offs, and 1.5's metal
       masks would not fit wafers made with the released 1.4 base masks.
     - serious
     - A record of the released 1.4 base layers (each GDS layer's digest,
       every cell's master, place and orientation with fill and decap) is
       committed in ``handoff/1.4`` and held by a rebuilt entry of 1.4's
       configuration; 1.5 has its own, and the layers whose digest differs
       from 1.4's are the masks that the chip orders.
     - the rebuilt checks of 1.4 and 1.5 in the run of record, a clean
       rebuild that gave both records byte for byte (run 82), and the mask
       list in the integration notes (nine metal and via masks)

Smaller points were taken into the plan as well. The interface's row for a
read taken at the clear edge changes, with the bench's two-edge clear model
of release 1.1. The specification says that a command written during
rst_sys_n or in the first two sys_clk cycles after it is dropped without a
flag, and what a start and a stop written together leave. 1.4's spare table
and spare check stay as released, and 1.5 has its own table with each
spare's use and a check of its own rules. The LEF is held by the abstract
comparison without antenna lines. Faults go on lines of logic, and four
added lines that the pins cannot show have none. A read followed by a clear
still loses the events between the read's capture and the clear edge,
which the interface states. ID reads the same in every release, and STATUS
bit 30 reads 1 in release 1.5.

9. Review of the release 1.6 change
===================================

The cases below were worked through against release 1.5's RTL, the
grade's constraints and sign-off configurations, and a trial of release
1.4's layout recipe on a new synthesis, before release 1.6 was laid out.
Each is a failing case of release 1.5 or of the recipe as it stood, with
its fix as built and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - TIMING0 0x0D090506, TIMING1 0x02090403, REFRESH 26, wide mode, full
       rate: a refresh starts at a debt of 4 a few cycles after the
       ACTIVEs that follow the previous one and blocks the scheduler
       through t_ras, so PRECHARGE ALL closes both rows unused; the bus
       stays in the read direction while the read hits wait for t_rcd.
       The DFI repeats AUTO REFRESH, ACTIVE, ACTIVE, PRECHARGE ALL for
       good and a stop never drains. In every release.
     - critical
     - A refresh at a debt of 4 or 5 waits until no row opened since the
       last one is unserved, and starts at once at 6. The direction rule
       counts only hits whose bank is ready. The least refresh_interval at
       which data keeps moving is given in the interface document.
     - refresh_drain and the SDRAM model's unserved-row check in every
       run; faults restore_refresh_rule, unserved_never_set,
       unserved_all_banks and forced_debt_missing
   * - R2
     - Three refused starts, then rst_sys_n alone: STATUS reads
       command_pending 1 with no command written in the reset, because the
       sys_clk domain clears its copy of the toggles. In every release.
     - minor
     - In reset the copy follows the toggles, cleared only while rst_cfg_n
       is asserted too, and a flag holds a command written in the reset
       until it ends.
     - pending_in_reset in the reset_sys run; faults
       restore_pending_parity and three on the flag
   * - R3
     - rst_sys_n alone with lines arriving: page_code returns to 3 at the
       edge that clears running, and the port judges its last two or three
       samples against another line length, so the ingest counters can
       gain or miss a count. The static crossing's reason was not true.
     - moderate
     - The port keeps its own copy of the page size, loaded only while it
       does not accept; the crossing's reason and the constraints' comment
       say so. Releases 1.0 to 1.5 keep the fault, and their reasons state
       it.
     - page_size_at_reset in the registers run; fault
       restore_page_from_control; the crossings check of release 1.6
   * - R4
     - Release 1.4's spare plan on a new synthesis: cells that global
       placement left over an ingest FIFO macro are legalised into the
       46 um channel beside it, where no cluster fits, 333.8 um from the
       nearest cluster; the hold repair at global route buffers two
       synchroniser first-stage nets, which fails the scan check.
     - serious
     - The plan takes logic over a macro at its nearest edge and each
       centre where a cluster can stand, within a plan distance of 220
       um; repair after the tree keeps off synchroniser stage nets. Both
       only for a level that asks, so release 1.4 rebuilds unchanged.
     - the spare and floorplan checks on release 1.6's placed and routed
       layout (run 87), and release 1.4's placement rebuilt with the same
       DEF

Smaller points were taken into the plan as well. The SDRAM model takes a
new refresh_interval when the interval in progress ends, as the design
does. The fault on the port copy's load condition could not be seen at the
pins and is listed without a fault of its own.
