==========================================
Run 66: the grade's layout and its closure
==========================================

The grade's patched source (the FIFO read over two cycles and the 125 MHz
reset timing) was synthesized with the grade's constraints and placed and
routed in ``build/g125`` by the block's scripts on 1.0's floorplan, with
the macros and regions where 1.0 has them. ``make g125-views`` runs every
stage, and ``scripts/path_classes.tcl`` lists the paths under 0.3 ns at
each stage. Two layouts were made.

First layout (commit 7999451)
=============================

Synthesis gave 35,109 cells (32,209 logic cells with 2,898 buffers, 7,565
registers). The placement with ideal clocks left 74 endpoints under 0.3 ns,
the worst ``egr_ready`` into the egress buffer at -0.407 ns, and after the
trees and repair only two classes stayed under 0.3 ns: the egress macro
read at +0.254 ns and the scan_in crossing into the ingest clock mux at
+0.048 ns. Global route had one overflow (Metal2) and +0.088 ns of setup
on estimated wires. The router left no violation, and the flow's own
routed timing gave +0.097 ns of setup (FUNC_S and FUNC_W, slow) and
+0.038 ns of hold (SHIFT, fast). The scheduler's paths out of the command
queue's free list, which missed by up to 0.541 ns on the 1.1 layout (run
65), closed by synthesis and repair at 8 ns, so no RTL retiming was made.

A first sign-off run on that layout, before the grade's bench existed,
found three faults in the layout and its constraints::

   FAIL  electrical   27 of 28 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]
   FAIL  clocks       24 of 27 items passed
           fail slew/FUNC_S/typ_1p20V_25C: 156.76 ps (at most 150), u_read_path.port_data[63]$_DFF_P_/CLK; 7 of 7569 pins over
   FAIL  exceptions   2 of 3 items passed

- Setup repair behind the tree had removed 1,340 buffers, the scan_in[2]
  port buffer among them. The grade now holds every signal port's buffer
  dont-touch through repair (354 buffers).
- The leaf that takes FIFO macro 0's B_CLK stood 479 um from the pin and
  was driven by an inverter of drive 4. Each leaf that takes an SRAM clock
  pin now gets an inverter of drive 8 (12 leaves).
- The multicycle had been written in a loop, which the hand-off SDC writer
  could not carry with its reason, and the file changed during that run.
  It is now one command per macro with its reason, and the hand-off SDCs
  carry it.

The block's flow is unchanged by these fixes: both are set by variables
that only the grade's make passes, and each is part of its stage's
signature.

Second layout (commit d62a8cc)
==============================

The second layout was built twice, in two build folders, and gave the same
netlist and DEF byte for byte. Its sign-off on every layout and timing
check (a copy of the grade's configuration pointed at the second folder,
with the bench left out) passed, DRC still running when this record was
written::

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed

.. table:: Timing of the second layout (ns)

   ===================================  ==========  ==========
   Figure                               Flow        Sign-off
   ===================================  ==========  ==========
   setup, FUNC_S and FUNC_W, slow       +0.018      +0.113
   hold, FUNC_S and FUNC_W, fast        +0.038      +0.036
   hold, SHIFT, fast                    +0.032      n/a
   setup, SHIFT, slow                   +16.479     n/a
   ===================================  ==========  ==========

The worst setup paths run from ``u_sdram_ctrl.u_queue.free_onehot`` to
``u_scheduler.data_lower`` and ``data_upper`` (67 endpoints within 0.05 ns
of the worst in the flow's timing). The worst hold path is scan_in[4] into
the first flop of its chain.

The project's scripts on the second layout all passed: the floorplan and
scan check (utilisation 52.16%), the clock report at three corners (0
misses; sys_clk 2.680 ns with a skew of 0.186 ns, the SRAM clock pins
included; cfg_clk 2.675 ns; ing_clk 2.986 and 2.976 ns, 0.010 ns apart;
scan_clk skew 0.264 ns), the scan flush on all eight chains, the abstract
comparison with 1.0's (3,033 lines, 366 pins equal, and the moved-pin
fault failing), and the longest path of each crossing and reset bound.

.. table:: Longest path under each 8.0 ns bound, FUNC_S, slow, extracted

   ======================  ============  ==========
   Bound                   Arrival (ns)  Slack (ns)
   ======================  ============  ==========
   ing_clk to sys_clk      5.050         +2.613
   sys_clk to ing_clk      3.183         +4.478
   ing_clk to cfg_clk      2.141         +5.537
   sys_clk to smp_clk_s    7.532         +0.137
   smp_clk_s to smp_clk_w  0.668         +6.989
   smp_clk_w to smp_clk_s  0.526         +7.152
   smp_clk_s to sys_clk    1.601         +6.085
   smp_clk_w to sys_clk    1.458         +6.070
   rst_sys_n               0.562         +7.110
   rst_cfg_n               0.946         +6.721
   rst_ing_n               1.528         +6.218
   ======================  ============  ==========

The tightest bound is scan_in's path into the first flop of chain 0 in the
ingest clock mux, timed against sys_clk with the 4.0 ns budget of the scan
ports in function.
