=========================================
Run 71: where release 1.2 draws its power
=========================================

Release 1.2 draws 61.99 mW on the workload at 8 ns. This run splits that
figure by the sign-off's groups, by unit, by clock and by register bank,
over the whole workload run and over the steady window, so that the levers
of release 1.3 can be chosen from it. Every figure was taken on the routed
layout of release 1.2 (``build/g125``) in FUNC_S at the typical corner
(1.20 V, 25 C) with extracted wires, from the run named workload at 8 ns,
by the sign-off's own power check. No layout was rebuilt.

1. Steady window
================

The steady window starts at the first egress sample and ends with the run.
The first egress sample is the first rising edge of sys_clk at which
egr_valid and egr_ready are both 1. ``tests/window/run.sh`` finds it with a
harness around the unchanged testbench, built as the checks inside the
block are built, and runs the workload as sign-off runs it (``+test=workload
+period_ns=8``, seed 1, which is also the bench's default seed). It printed::

   window: first egress sample at 2313852.000 ns, run ends at 5584532.000 ns
   window: 262144 egress samples

The end of the run equals sign-off's workload_ns of 5,584,532 ns. The window
is therefore 3,270,680 ns long, 58.6% of the run.

2. Power over the whole run and the window
==========================================

``scripts/power_window.sh`` writes a configuration under
``build/power_window`` that includes ``signoff/pelister_ctm_125.toml`` and
adds only a ``[power]`` table with ``from_ns``, validates it, and runs
``signoff run CONFIG --only power`` into a folder of its own. The including
file may add the table, and the included name stays, so no copy of the
configuration was needed. The whole run uses the same script with no
``[power]`` table. Both were run side by side on the same layout and files.

.. table:: Power check runs of release 1.2

   ===========  ================  ==================================  ========  ======  =========
   Run          from_ns           Output folder                       Power     Cores   Time
   ===========  ================  ==================================  ========  ======  =========
   whole run    none              build/signoff/g125-power-whole      61.99 mW  3       345 s
   window       2313852           build/signoff/g125-power-window     64.47 mW  1       500 s
   ===========  ================  ==================================  ========  ======  =========

The whole run repeats run 68's 61.99 mW, and every group and instance
figure below is equal to run 68's. The window draws 4.0% more than the
whole run, mostly because the egress buffer macros are accessed throughout
it (9.26 mW against 7.14 mW).
Release 1.3 must therefore draw at most 52.7 mW over the whole run and at
most 54.80 mW (85% of 64.47 mW) over the window.

The sign-off's groups are given below in mW. Each group holds its own
leakage.

.. table:: Power by group (mW)

   =============  ========  =========  =======  ======  ========  =========  =======  ======
   Group          Whole run                             Window
   -------------  ------------------------------------  ------------------------------------
   \              internal  switching  leakage  total   internal  switching  leakage  total
   =============  ========  =========  =======  ======  ========  =========  =======  ======
   clock             3.020     10.781    0.001  13.802     3.020     10.781    0.001  13.802
   sequential       34.915      0.684    0.005  35.605    34.662      0.748    0.005  35.416
   combinational     1.507      3.607    0.004   5.119     1.633      3.971    0.004   5.608
   macro             7.449      0.013    0.004   7.466     9.625      0.015    0.004   9.644
   all              46.892     15.086    0.014  61.992    48.940     15.516    0.014  64.470
   =============  ========  =========  =======  ======  ========  =========  =======  ======

3. Power by unit
================

A unit is the instance name without its leaf. A unit above 5% of the total
(u_sdram_ctrl, u_egress_buffer, u_ingest_fifo) is split one level further.
The netlist is flat, and synthesis names its gates by number, so every
combinational cell stands under its kind (flow buffers, hold cells, or logic
without a unit name) and the units below hold their registers and macros
alone. The largest units are listed below.

.. table:: Largest units (mW)

   ====================================  =====  =========  ==========  ======
   Unit                                  Cells  Registers  Whole run   Window
   ====================================  =====  =========  ==========  ======
   u_sdram_ctrl.u_queue                   3970       3970      17.859  17.510
   clock tree cells of the flow           1359          0      13.467  13.467
   u_egress_buffer.ram0 to ram3 (four)    1088        256       7.143   9.260
   u_read_path                             471        471       2.944   2.953
   repair buffers of the flow             9108          0       2.455   2.639
   u_ingest_fifo.ram0 to ram3 (four)      1172        136       2.158   2.234
   u_addr_gen                              440        440       2.202   2.215
   u_ingest_fifo                           408        408       1.915   1.926
   u_egress_buffer                         406        406       1.896   1.901
   logic without a unit name             23692          0       1.602   1.854
   u_ingest_port                           248        248       1.222   1.225
   u_sdram_ctrl.u_scheduler                167        167       0.934   0.956
   u_sdram_ctrl.u_dfi_port                 118        118       0.896   0.907
   u_regfile                               304        304       0.819   0.820
   hold cells of the flow                 2339          0       0.727   0.734
   u_ingest_fifo.u_desc_fifo               164        164       0.659   0.661
   ====================================  =====  =========  ==========  ======

The command queue alone draws 27% of the window's power, nearly all of it
in its registers.

4. Clock network
================

``scripts/clock_members.tcl`` loads the routed DEF, the typical Liberty and
SPEF and the mode's constraints (``grade125/constraints/func_s.sdc``) into
the timer, as the power check's clock script does, and lists each cell
whose output carries a clock, each register and SRAM clock pin with its
clock, and the pin's slew. It found the same 1,578 clock cells as the
sign-off's clock group. Chain cells are those named ``clk_<domain>_delay_<n>``
by the tree step and the insertion trim. Clock gates are the kit's latch
gates, and in FUNC_S only the ingest mux's strip gate carries a clock.

A sink pin's internal power is estimated from its Liberty ``internal_power``
tables at the typical corner. Each state's rise and fall energy is read at
the pin's measured slew (interpolated, or the nearest table point outside
it) and weighted by the probability of the state's ``when`` condition, taken
from the activity's duty of each named pin as if the pins were independent.
The sum is multiplied by the pin's clock rate in the activity. The switching
column of a sink row is its pin capacitance times V² times the clock rate,
which the sign-off already counts in the tree cells' switching.

.. table:: Clock network over the window (mW)

   =========  ===========================  =====  ========  =========  ======
   Clock      Part                         Cells  Internal  Switching  Total
   =========  ===========================  =====  ========  =========  ======
   sys_clk    tree buffers and inverters    1203     2.571      9.698  12.269
   sys_clk    delay chain                     26     0.018      0.057   0.074
   sys_clk    root mux                         1     0.003      0.002   0.005
   sys_clk    register clock pins           6764    29.602      3.577  33.179
   sys_clk    SRAM clock pins                  8     5.824      0.005   5.830
   cfg_clk    tree buffers and inverters      53     0.100      0.202   0.303
   cfg_clk    delay chain                     50     0.016      0.029   0.046
   cfg_clk    root mux                         1     0.002      0.001   0.002
   cfg_clk    register clock pins            306     0.825      0.081   0.906
   ing_clk    tree buffers and inverters      90     0.217      0.629   0.847
   ing_clk    delay chain                     38     0.019      0.040   0.059
   ing_clk    root mux and mux output          2     0.004      0.002   0.006
   ing_clk    register clock pins            479     1.791      0.194   1.986
   ing_clk    SRAM clock pins                  4     0.627      0.002   0.629
   smp_clk_s  tree buffers and inverters       6     0.014      0.020   0.034
   smp_clk_s  delay chain                     48     0.025      0.055   0.080
   smp_clk_s  clock gate (strip)               1     0.003      0.001   0.004
   smp_clk_s  root mux                         1     0.002      0.002   0.005
   smp_clk_s  register clock pins             13     0.053      0.005   0.058
   smp_clk_w  tree buffers and inverters       7     0.007      0.008   0.015
   smp_clk_w  delay chain                     50     0.016      0.036   0.052
   smp_clk_w  root mux                         1     0.002      0.001   0.003
   smp_clk_w  register clock pins              7     0.017      0.002   0.019
   =========  ===========================  =====  ========  =========  ======

The register and SRAM clock pin rows are estimates. The tree, chain, gate
and mux rows are the sign-off's instance figures, and they add up to its
clock group of 13.80 mW. Over the whole run the figures are the same but
for the sinks, whose register pins draw 32.76 mW and SRAM pins 4.28 mW.

The sys_clk tree draws 12.27 mW, of which 9.70 mW is switching, and 3.58 mW
of that charges the registers' own clock pins. The delay chains draw
0.31 mW on all clocks together (0.5% of the total). The register clock pins draw an estimated 32.29 mW of the
sequential group's 35.42 mW over the window (32.76 of 35.61 mW over the
whole run), so only about 3.1 mW of the sequential group is data-related.
The clock group and the register clock pins together draw 72% of the
window's power (75% of the whole run's), whether or not a register loads.

5. Registers that load rarely
=============================

The Q toggle rate of each register comes from the power check's activity,
per sys_clk cycle of 8 ns, also for the registers on other clocks. A bank is one register of the RTL, or one entry of an
array (the command queue's entries are taken from ``entry_valid``, 104
flops each with the valid, hit and free bits). The banks below are grouped
by use. Their clock pin column is the Liberty estimate of Section 4.

.. table:: Banks by Q toggle rate over the window

   ===========================================  =====  =====  ======  ======  ============  ==========
   Banks                                        Banks  Bits   Mean    Max     Power (mW)    Clock pins
   ===========================================  =====  =====  ======  ======  ============  ==========
   u_sdram_ctrl.u_queue entries 3 to 36            34   3536  0.0029  0.0222        15.444      15.284
   u_sdram_ctrl.u_queue entries 0 to 2              3    312  0.0304  0.1289         1.393       1.311
   u_read_path.tag_memory[0] to [15]               16    256  0.0011  0.0031         1.220       1.213
   event counters (ingest, read path, egress)      18    251  0.0082  0.4999         1.157       1.138
   u_ingest_fifo.u_desc_fifo.entries[0] to [7]      8    128  0.0000  0.0000         0.528       0.528
   u_regfile, synchronizers aside                  17    176  0.0000  0.0010         0.475       0.475
   u_control working copies                        21     84  0.0000  0.0000         0.450       0.449
   u_scheduler.row_lower and row_upper              2     74  0.0121  0.0867         0.404       0.394
   u_addr_gen.u_write_seq.buffer_data[0], [1]       2    128  0.0625  0.0635         0.595       0.519
   ===========================================  =====  =====  ======  ======  ============  ==========

Entries 3 to 36 of the command queue change on fewer than 3 cycles in 1,000
on average, and entries 0 to 2 take most of the traffic. Those
34 entries hold 3,536 flops whose clock pins draw about 15.3 mW, 24% of the
window's power. By unit, 90% of the queue's registers, 67% of the read
path's, and all of the register file's, the control unit's and the
descriptor FIFO's toggle at most once in 100 cycles. The data path
registers (write buffer, write data, queue input) toggle once in 8 to 16
cycles.

6. What was run
===============

The commands below were run from the checkout, in this order::

   WINDOW_SOURCE=build/g125/src tests/window/run.sh
   scripts/power_window.sh signoff/pelister_ctm_125.toml whole build/signoff/g125-power-whole 3
   scripts/power_window.sh signoff/pelister_ctm_125.toml 2313852 build/signoff/g125-power-window 1
   MEMBERS_DEF=build/g125/6_final.def MEMBERS_SPEF=build/g125/views/pelister_ctm_typ.spef \
     MEMBERS_SDC=grade125/constraints/func_s.sdc MEMBERS_OUT=build/power_window/g125_members.txt \
     openroad -no_splash -no_init -threads 1 -exit scripts/clock_members.tcl
   scripts/power_split.py build/signoff/g125-power-whole --members build/power_window/g125_members.txt
   scripts/power_split.py build/signoff/g125-power-window --members build/power_window/g125_members.txt

Their times are given below. The two power checks ran side by side.

.. table:: Times of run 71

   ==========================================  ======
   Step                                        Time
   ==========================================  ======
   window harness, build and run               87 s
   window harness, run alone                   7 s
   power check, whole run (3 cores)            345 s
   power check, window (1 core)                500 s
   clock members in the timer                  34 s
   power split, each output folder             4 s
   ==========================================  ======

Each check was seen to fail. The window harness printed ``WINDOW FAIL`` for
a source tree that does not exist (build failed), for ``+test=scan`` (no
egress sample before the run ends at 3,468 ns) and for ``+test=no_such_run``
(bench failed). ``power_split.py`` printed ``POWER SPLIT FAIL`` for a folder
without ``report.json``, for a folder whose report holds no power check,
for a ``clocks.log`` with an unreadable line, and for a report whose clock
group was raised by 1%.

7. What is not checked
======================

The clock-pin figures are estimates from Liberty and not the timer's own.
The state weights take the pins as independent, which undercounts the SRAM
writes, since their write and read enables are exclusive. A Q toggle rate
counts changes of data, not loads, so a register that loads the same value
shows none. Registers that synthesis mapped without an enable (``$_DFF_``
in their names), the synchronizers and the ingest counters among them, have
no common enable for a gate to use. Combinational cells could not
be put under their units. Glitches are left out, as in the sign-off.
