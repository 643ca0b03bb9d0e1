======================================================
Run 86: the project's simulations in the new simulator
======================================================

The project's own simulations (the bench runner, the clock mux cases, the
long test, the steady-window run and the scan shift flush) were moved onto
the simulator that ``tools/README.rst`` names for simulation, with every
simulator command in ``tools/simulate.sh`` (commits af54ee1 and b164e1a).
Each step ran on release 1.4's source and routed netlist with the new
simulator and with the open tool that ran it before, on the same input.

.. table:: Each step in both simulators, release 1.4

   ==================  ===============================  ======================================
   Step                New simulator                    Before
   ==================  ===============================  ======================================
   bench runs          12 passed, 62.6 s (compiled)     12 passed, 32.4 s (Verilator)
   clock mux cases     354 passed, 604 s (four states)  354 passed, 153 s (Verilator)
   long test           pass, 1,047 s (compiled)         pass, 784 s (Verilator)
   steady window       first sample 2,314,364 ns        first sample 2,313,852 ns (Verilator)
   scan shift flush    pass, 4 s, the kit's models      pass, 41 s (Yosys models, Icarus)
   ==================  ===============================  ======================================

The bench runs' verdicts agree, and seven of them end a few cycles from
the old counts (for example registers at 339,874 against 339,866 cycles);
the workload takes 698,066 cycles and 2.000 cycles a sample in both. The
mux cases give the same summary in every case (shortest phase 5.208 ns,
no overlap), the long test the same 54,567,614 cycles and 18,880,946
samples, and the scan flush the same chains of 957 and 958 flops.

Failures
========

Two steps failed in the new simulator, and ``tools/logs/`` keeps the lines
of each:

- The clock mux cases in its compiled program: 262 of the 354 cases
  failed with ``ERROR bench (202460000): ing_clk restarted on smp_clk_s
  edge 18 after rst_ing_n, expected 19``, also with its option that follows
  Verilator's scheduling. The bench counts smp_clk_s edges in one process
  and reads the count in another at the same time step, and the compiled
  program runs the reader first. The four-state form passes every case and
  stands in (``tools/logs/mux_poppy.txt``); a case that prints no phase
  summary now fails.
- The steady-window run: both forms put the first egress sample at
  2,314,364 ns, 512 ns (64 sys_clk cycles) after Verilator's 2,313,852 ns.
  The sign-off's power check runs the workload in Verilator and takes this
  start, so the window must come from the same simulator; Verilator stands
  in for this step (``tools/logs/window_poppy.txt``).

Each check was seen to fail on a bad input: a netlist with one chain cut
(``chains not traced``), a clock gate with its test enable tied low (SCAN
FAIL, chain 1 shows X), a mux case without its phase summary (FAIL), and
an unknown bench run name (FAIL in the bench runner and the window run).

On release 1.5's layout of record every one of these steps passed: the mux
cases in 686 s, the long test in 1,119 s, the scan flush in 7 s (run 84).
The check inside the block (``tests/inside/run.sh``) still calls Verilator,
since a locked patch of the grade writes it.
