=======================================
Run 78: release 1.4 sign-off and record
=======================================

``make sp125-signoff-record`` (``signoff run
signoff/pelister_ctm_125_lp_spare.toml -j 8 --record``) ran on the layout
of run 77 (commit 980e8bc, views committed in 53da5c0) and wrote release
1.4's 15 figures to ``runs/signoff.csv`` (commit 03e8df4). Two earlier runs
were stopped when the layout under them changed, the second once its
clock report had missed the insertion target (run 77).

.. code-block:: text

   SIGNOFF PASS pelister_ctm_125_lp-spare: 32 passed; not applicable: levels, record
   figures: bench_cycles_per_sample=2 synth_cells=26124 die_area_um2=5.6454e+06 core_area_um2=5.5378e+06
            cell_area_um2=8.1732e+05 wire_length_um=2.4922e+06 power_mw=45.688 period_ns=8
            setup_slack_ns=0.25306 hold_slack_ns=0.057018 timed_endpoints=49791 exceptions=31
            excepted_endpoints=1260 max_delays_ns=8 multicycles=3

Every check passed, the 40 faults, DRC, LVS, the frozen ports, pins, pin
order and outline against 1.0's final DEF, and the rebuilt pin tables,
abstract, models, SDCs and spare table (16 of 16) among them. The record
check has no rows to compare on a run that writes them.

Worst paths
===========

The worst paths of the sign-off's slack check are given below. The scan
ports no longer bind, and the worst setup path is the command queue's
free-slot path into the scheduler, which was +0.197 ns in release 1.3.

.. code-block:: text

   setup/FUNC_S/slow_1p08V_125C  0.25306 ns, u_sdram_ctrl.u_queue.free_onehot[21]$_DFF_P_/Q to u_sdram_ctrl.u_scheduler.data_upper[24]$_DFF_P_/D
   hold/FUNC_S/fast_1p32V_m40C   0.057018 ns, u_read_path.buf_wr_addr[8]$_DFF_P_/Q to u_egress_buffer.ram0.macro/A_ADDR[8]
   setup/SHIFT/slow_1p08V_125C   16.596 ns, scan_lockup_7_421/Q to u_ingest_fifo.write_gray_held[0]$_DFF_P_/SCD
   hold/SHIFT/fast_1p32V_m40C    0.057039 ns, u_read_path.buf_wr_addr[8]$_DFF_P_/Q to u_egress_buffer.ram0.macro/A_ADDR[8]

The hold margin of +0.057 ns lies on an egress SRAM address, which release
1.3 held at more than its +0.073 ns worst path.

Clock report
============

``make sp125-clock-report`` on the routed layout with extracted wires at
three corners counts the spare sinks beside the gated ones. The slow-corner
rows are given below.

.. code-block:: text

   mode    corner clock       sinks  gated  spare  mean(ns)  skew(ns)     first      last
   func_s  slow  cfg_clk       311      0      4     2.702     0.014     2.695     2.709
   func_s  slow  ing_clk       491      0      8     3.064     0.094     3.035     3.130
   func_s  slow  smp_clk_s      13      0      0     2.686     0.009     2.685     2.694
   func_s  slow  smp_clk_w       7      0      0     2.741     0.005     2.737     2.742
   func_s  slow  sys_clk      6858   3691     84     2.673     0.183     2.563     2.746
   shift   slow  scan_clk     7680   3691     96     2.949     0.290     2.833     3.123
   ing_clk insertion differs by 0.007 ns between func_s and func_w at the slow corner
   clock report: 0 misses

Spare check
===========

``make sp125-check-spares`` on the routed DEF gave the lines below, and
``make sp125-check-spare-faults`` failed on each of its three faults.

.. code-block:: text

   PASS spare-cells: 1152 spares in 48 clusters, each type at its mix count, every gate and tie on its named cell
   PASS tie-loads: 336 tie cells with at most 7 loads (limit 7), each on spare inputs of its own cluster, and every cluster's spare ties without a load
   PASS spare-inputs: 1440 tied inputs each on a tie of its level in its own cluster, 96 diodes open
   PASS spare-outputs: 624 spare gates, no output with a load
   PASS spare-clocks: every spare register on a domain tree without a gate: 84 on sys, 8 on ing, 4 on cfg
   PASS spare-chains: every spare register in one of 8 chains (959 958 957 958 958 957 958 963 elements), its Q on the next scan input alone
   PASS near-share: 97.4% of 38185 logic cells within 150 um, at least 95% wanted, 95th percentile 140.6 um
   PASS far-limit: farthest logic cell 282.5 um from a whole cluster's centre, limit 300 um, 0 beyond
   spares: 13 passed, 0 failed
   FAIL spare-inputs: 1 fault, such as spare_0_a21oi_2_0/B1 floats
   FAIL spare-registers: 1 fault, such as spare_0_sdfrbpq_1_0 is sg13g2_sdfrbpq_2, not the mix's sg13g2_sdfrbpq_1
   FAIL spare-outputs: 1 fault, such as spare_0_a21oi_2_0/Y drives remap12202/A

Power and area
==============

The power of release 1.4 against 1.3's and 1.2's is given below, by the
sign-off's power check (FUNC_S, typical, extracted wires, the workload at
8 ns). ``make sp125-power-compare`` found the steady window at 75.58% of
release 1.2's (bound 85%), and its fault case at 50% failed.

.. table:: Power of the grade's releases

   ========================  ==============  ==============  ==============
   Figure                    Release 1.2     Release 1.3     Release 1.4
   ========================  ==============  ==============  ==============
   whole run (power_mw)      61.99 mW        45.52 mW        45.69 mW
   steady window             64.47 mW        48.56 mW        48.73 mW
   ========================  ==============  ==============  ==============

The spares add 0.17 mW: the 96 spare registers' clock pins and their share
of the trees. The cell area is 817,316 um2 against 1.3's 803,990 um2, of
which the spares take 17,070 um2, and the routed utilisation is 52.12%.
``make sp125-decap-tiles`` gives 159,205 decap_8 and 7,447 decap_4 cells
(5,781 pF), 97.71% of the free site area (1.3: 97.6%). Its worst
half-full tile would droop 542 mV if its decap alone supplied one period's
charge, a bound that ignores the grid, against 582 mV in release 1.3.

Static IR drop is 0.137% on VDD and 0.050% on VSS. Mutants caught 27 of 30
and 20 of 20, and coverage is 99.27% of lines and 98.31% of branches, as
for release 1.3.

Scripts
=======

Every project script of release 1.4 passed on this layout: the floorplan,
scan, chain-end and clock gate check with its fault cases, the spare check
and its three faults, the clock report, the scan flush through all eight
chains, the four-state run, the mux test, the long test, the checks inside
the block, the trial integration, the abstract comparison, the bounds
report with its fault case, the steady-window comparison with its fault
case and the decap tiles.
