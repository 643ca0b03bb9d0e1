=================================================
Run 65: the 1.1 layout timed at the 125 MHz grade
=================================================

Before any change for release 1.2, the routed 1.1 layout (commit b032094,
``build/eco/6_final.odb`` with its slow-corner SPEF from the views) was
timed with the grade's constraints as first committed (6340da0: sys_clk
8.0 ns, cfg_clk 16.0 ns with waveform {0 8}, setup uncertainties 0.24 and
0.48 ns, crossing and reset bounds 8.0 ns, no FIFO multicycle yet) at the
slow corner with 5% OCV. ``scripts/path_classes.tcl`` groups every failing
endpoint by launching and capturing clock, start and end register::

   CLASS_DB=build/eco/6_final.odb CLASS_SPEF=build/eco/views/pelister_ctm_slow.spef \
     CLASS_SDC=grade125/constraints/func_s.sdc CLASS_OUT=... <router> -exit scripts/path_classes.tcl

FUNC_S and FUNC_W give the same list: 306 failing endpoints in 12 classes,
WNS -0.605 ns, TNS -109.554 ns. SHIFT is unchanged (+16.400 ns).

.. table:: Failing setup path classes of the 1.1 layout at 8 ns (FUNC_S, slow)

   =========  =====  ==========================================================================
   Worst ns   Count  Class (all sys_clk to sys_clk)
   =========  =====  ==========================================================================
   -0.605     128    FIFO macro B_CLK to its capture flops ``u_ingest_fifo.ram*.read_data``
   -0.541     8      ``u_sdram_ctrl.u_queue.free_onehot`` to ``u_scheduler.turn_count``
   -0.488     35     ``free_onehot`` to ``u_scheduler.data_upper``
   -0.484     35     ``free_onehot`` to ``u_scheduler.data_lower``
   -0.479     21     ``u_scheduler.data_upper`` to ``u_dfi_port.dfi_wrdata``
   -0.368     36     ``free_onehot`` to ``u_scheduler.row_upper``
   -0.339     36     ``free_onehot`` to ``u_scheduler.row_lower``
   -0.297     1      ``data_upper`` to ``dfi_address``
   -0.236     2      ``data_upper`` to ``data_lower``
   -0.231     1      ``data_upper`` to ``row_lower``
   -0.204     1      ``data_upper`` to ``row_upper``
   -0.182     2      ``data_upper`` to ``data_upper``
   =========  =====  ==========================================================================

No crossing or reset bound fails at 8.0 ns. The nearest other classes are
the egress macro read (+0.265 ns), ``egr_ready`` into the egress buffer and
stream (+0.160 ns) and the scan_in crossing into the ingest clock mux
(+0.050 ns).

What follows from it
====================

- The FIFO read misses by 0.605 ns, as the plan expects. It becomes a
  two-cycle path by design (interleaved macros, one-cycle read enable,
  capture exactly two edges later) with a multicycle of 2 for setup and 1
  for hold from each macro's B_CLK to its own capture flops.
- The scheduler's paths out of the command queue's free list were sized for
  10 ns. They are logic, so the first fix is synthesis and repair at the
  grade's period, before any retiming.
- The egress macro read (single-cycle, +0.265 ns on 1.0's tree) stays
  single-cycle with balanced clocks.
