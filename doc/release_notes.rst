==============================
Pelister-CTM release notes
==============================

Pelister-CTM is one flat block, ``pelister_ctm``, in IHP SG13G2 on an
L-shaped outline of 2,910 by 1,940 um with eight SRAM macros. Every release
keeps the outline, ports, pins and pin order of release 1.0. Releases 1.0
and 1.1 run sys_clk at 10.0 ns, and releases 1.2 to 1.6 are the 125 MHz
grade at 8.0 ns, each of which replaces the one before. The function is
given in the Pelister-CTM specification, the ports and registers in the
Pelister-CTM interface document, and what the chip changes for each
release in the Pelister-CTM chip integration notes.

The releases, their sign-off configurations and the runs that signed them
off are given below. A run of record is ``make signoff`` from an empty
build folder, and a release run is ``signoff run`` with ``--release``.

=======  ==========================================  ======================  ================  ===========
Release  Configuration                               Made as                 Run of record     Release run
=======  ==========================================  ======================  ================  ===========
1.0      ``signoff/pelister_ctm.toml``               new layout              run 33 (8b7d23a)  run 34
1.1      ``signoff/pelister_ctm_eco.toml``           ECO on 1.0              run 63 (b032094)  run 64
1.2      ``signoff/pelister_ctm_125.toml``           new layout              run 69 (02bec3b)  run 70
1.3      ``signoff/pelister_ctm_125_lp.toml``        new layout              run 75 (9d69e99)  run 76
1.4      ``signoff/pelister_ctm_125_lp_spare.toml``  new layout from 1.3's   run 80 (03e8df4)  run 81
                                                     netlist
1.5      ``signoff/pelister_ctm_125_lp_mf.toml``     metal-only change on    none, replaced    none
                                                     1.4's layout            by 1.6
1.6      ``signoff/pelister_ctm_125_lp_rv.toml``     new layout              run 89 (7f7c6a5)  run 90
=======  ==========================================  ======================  ================  ===========

1. Release 1.0
==============

Release 1.0 is the block at 100 MHz (slow corner, 1.08 V, 125 C). It is the
layout of commit 8b7d23a, at which its run of record (run 33) was made from
an empty build folder. The routed layout is shown below, with the egress
macros on the west side and the ingest FIFO macros under the notch.

.. image:: images/layout.png
   :width: 600
   :alt: Routed pelister_ctm: egress macros west, ingest FIFO macros under the notch

The RTL was frozen at commit f7c918f. A review of the signed-off layout
then changed it twice (design review, cases L1 and L2). The ingest clock
mux passes one ownership token, so its two gates can never be enabled
together, and read beats that no READ expects are dropped and counted in
STRAY_BEATS. The other findings of that review (hold margin, mutant
survivors, utilisation and placement, the pending cell-limit row) were
fixed in the flow, the bench and the checks, as the design review lists.

1.1 Hand-off files
------------------

The hand-off files, where each is built and whether it is committed, are
given below. ``make views`` builds every one of them from the routed
database, and ``make handoff`` copies the committed ones into
``handoff/``. The sign-off check of rebuilt views proves each committed
file equal to the one just built.

=====================================  ===============================  =========
File                                   Built in                         Committed
=====================================  ===============================  =========
GDS (``6_final.gds``)                  ``build/flow``                   no
abstract (``pelister_ctm.lef``)        ``build/flow/views``             yes
timing models, FUNC_S and FUNC_W at    ``build/flow/views``             yes
slow, typical and fast (``.lib``)
netlist (``pelister_ctm.v``)           ``build/flow/views``             no
SPEF, slow, typical and fast           ``build/flow/views``             no
SDC of each mode, stand-alone          ``build/flow/views``             yes
pin table of each edge and notch face  ``build/flow/views``             yes
=====================================  ===============================  =========

The chip integration notes give the abstract, clocks, resets, port
budgets, what each model covers and which SDC goes with it, every exception
with its reason, the PHY's obligations, scan and the known limits.

1.2 Sign-off
------------

Run 33 is the run of record of release 1.0. After it, ``signoff run
signoff/pelister_ctm.toml --release`` on the same clean clone and build
(run 34) gave **SIGNOFF PASS** with the release bars, 31 checks passing,
the record of run 33 included, and nothing open. Run 63 repeated the
figures of run 33 (Section 2.3), and runs 69, 75 and 80 passed release
1.0 again beside the releases that followed (Sections 3.5, 4.4 and 5.3).

Closed for 1.0 are every target in the README's table of results, the six
findings of the layout review, the hand-off set with its pin order and
stand-alone SDCs, and the trial integration of the views in a small top
(run 50 and the ``integration`` script of run 33).

1.3 Open items and known weaknesses
-----------------------------------

The weaknesses of release 1.0 are listed below.

- A sample clock that stops high while it carries ing_clk holds ing_clk
  high until it runs again, because a clock gate holds its state while its
  clock is high. The recovery of the specification (Section 4.1.1) needs
  the stopped clock to rest low, and smp_clk_s must run for it.
- An extra read beat that arrives while a later READ is outstanding cannot
  be told from that READ's first beat. STRAY_BEATS counts only beats with
  no READ outstanding, and the PHY must keep to four beats per READ.
- The timing models leave out exceptions with -through or -to, which only
  the internal crossings use, so a model may be tighter than the block.
- The hand-off SPEF comes from the router's extractor with the sign-off
  rules. It reads 2.4% more capacitance than the sign-off extraction, and
  the two agree within 7 ps of slack on this layout.
- The static IR figure feeds the grid at every TopMetal1 strap, as the
  chip's TopMetal2 will. The chip's own drop to the straps adds to it.
- Mutant survivors that no bench run reaches in its time are listed with
  their reasons in the specification (Section 7.4).
- The rows are filled with plain fill cells only. No decoupling cells are
  placed, so the supply relies on the chip's own decoupling.
- Only the static IR drop is analysed. The dynamic (switching) IR drop is
  not.

2. Release 1.1
==============

Release 1.1 makes ECC_CORRECTED, ECC_UNCORRECTABLE and STRAY_BEATS hold at
0xFFFF instead of wrapping, and a write of any value to one of them clears
it. Software that reads them at a low rate and takes differences then never
loses a burst, and can restart a count without a reset. The interface
document gives the registers (Sections 5.1, 5.6 and 6), and the chip
integration notes give what the change means for the chip (Section 11).
Release 1.1 is the layout of commit b032094.

2.1 Functional ECO
------------------

The 1.0 RTL, bench and scripts stay as released and rebuild the 1.0
layout. The change is a set of patches in ``eco/`` (RTL, bench with a
twelfth run, reference model) that ``make eco-src`` applies to a copy, and
a functional ECO (``eco/counters.tcl``) on the final 1.0 database. The
patched RTL is synthesized with the 1.0 script. The ECO adds the fan-in of
the 48 counter registers (236 gates that no net of the 1.0 layout
computes), rewires their D pins and removes the 1.0 gates left without a
load. It then sizes and places only the new cells in free rows beside their
registers, routes the touched nets, refills and writes the GDS.

The results of the ECO are given below. No port, pin, register or clock
tree cell changed. Runs 60 to 62 record how the ECO reached these figures
(sizing, and two equivalence failures of shared nets).

=============================================  ==========================  ===
Figure                                         Value                       Run
=============================================  ==========================  ===
cells added                                    251                         63
cells removed                                  215                         63
cells moved                                    0                           63
nets rerouted                                  322, and 750 by sign-off's  63
                                               count, which includes
                                               neighbours that the router
                                               moved
worst setup slack                              +1.332 ns, as in 1.0        63
worst hold slack                               +0.032 ns, as in 1.0        63
setup slack of the paths into the counters     +2.034 ns                   60
hold slack of the paths into the counters      +0.292 ns                   60
=============================================  ==========================  ===

2.2 Sign-off configuration
--------------------------

Release 1.1 is judged by its own configuration,
``signoff/pelister_ctm_eco.toml``, with the locked limits, the same modes
and checks, and the resynthesized netlist as its synthesis netlist. Its
frozen table holds ports, pins, pin order, outline, clock tree, placement
and logic to the 1.0 layout, with only the counters' registers and the
removed gates excepted. Its goals allow at most 472 cells added and none
moved, and it has 22 faults, one for each added line of the RTL patch.

2.3 Sign-off
------------

``make signoff``, run once from a clean clone of commit b032094 with an
empty build folder (run 63, 90 minutes), built the 1.0 layout and the 1.1
ECO on it. Both configurations gave **SIGNOFF PASS** in FUNC_S, FUNC_W and
SHIFT at the slow, typical and fast corners, 1.0 with 31 checks and 1.1
with 33. These include DRC, LVS, the locked limits, the rebuilt hand-off
views, 1.1's frozen table, the faults (22 of 22), the goals and the record.
Release 1.0 was first signed off by run 33 at commit 8b7d23a, whose
figures run 63 repeats.

Every project script of both releases passed in the same run. These are
listed below.

- the floorplan and scan check on each routed layout, and after the trees
  for 1.0
- the clock report on each routed layout at three corners (0 misses)
- the scan flush through all eight chains of each netlist
- the four-state reset run
- the ing_clk mux test (354 cases) and the long test at N = 2048 on each
  RTL
- the trial integration on each release's views

``signoff run signoff/pelister_ctm_eco.toml --release`` on the same build
(run 64) gave **SIGNOFF PASS** with nothing open. ``runs/signoff.csv``
holds the recorded figures of each configuration.

2.4 Hand-off files
------------------

The hand-off files of 1.1 are given below.

=====================================  ===============================  =========================
File                                   Built in                         Committed
=====================================  ===============================  =========================
GDS (``6_final.gds``)                  ``build/eco``                    no
timing models, FUNC_S and FUNC_W at    ``build/eco/views``              ``handoff/1.1/``
slow, typical and fast (``.lib``)
netlist and SPEF                       ``build/eco/views``              no
abstract, SDCs, pin tables             ``build/eco/views``              equal to 1.0's in
                                                                        ``handoff/``
=====================================  ===============================  =========================

2.5 Closed and open items
-------------------------

Closed for 1.1 are the change with its bench run, model and faults, the
ECO with the goals of the change, the project scripts on 1.1's own layout,
netlist and RTL, the 1.1 views with the unchanged ones proved equal to
1.0's, the trial integration on the 1.1 views, and the review cases M1 to
M8 of the design review.

The items below are open for 1.1, beyond those of release 1.0 (Section
1.3).

- The ingest counters still wrap, because a clear into ing_clk needs a new
  synchronizer.
- The counters' clear is applied at two sys_clk edges, so up to two events
  that meet it are lost, as the interface document specifies.
- The timing models move by up to 68 ps at the slow corner (scan_out[2]),
  so a chip that integrated 1.0 must take the 1.1 models.

The weaknesses of 1.0 hold for 1.1 as well, the fill without decoupling
cells and the unanalysed dynamic IR drop among them.

3. Release 1.2
==============

Release 1.2 is the 125 MHz grade, for a processor whose compressors and
SDRAM run at 125 MHz. It has the function and registers of release 1.1
with sys_clk at 8.0 ns and cfg_clk at 16.0 ns, and the outline, ports, pins
and pin order of release 1.0, so the chip can take it in place of either.
The specification gives the grade (Section 8), the interface document what
software sees differently (Sections 1.1, 4.1 and 5.5), and the chip
integration notes what the chip changes (Section 12).

3.1 Implementation
------------------

The grade is a new implementation, not an ECO. Its own patches in
``grade125/`` read the FIFO over two cycles, with consecutive samples
interleaved over the four macros, and reset the SDRAM timing registers to
the 125 MHz cycles. ``make g125-src`` applies them to a copy of the 1.1
source, and the copy is synthesized, placed and routed in ``build/g125``
with the grade's constraints (``grade125/constraints/``) on the floorplan
of 1.0. The 1.0 and 1.1 builds do not take them. The grade's configuration,
``signoff/pelister_ctm_125.toml``, includes its locked limits, which differ
from the block's in the two periods and in a maximum delay of 8.0 ns. Its
frozen table holds ports, pins, pin order and outline to the final 1.0
layout.

Timed with the grade's constraints, the 1.1 layout failed 306 endpoints,
the FIFO read by 0.605 ns and the scheduler's paths by up to 0.541 ns (run
65). The grade's layout meets them with 1.0's floorplan, macros and regions
unchanged (run 66). The FIFO read became a two-cycle path with its
multicycle, and synthesis and repair at 8 ns closed the scheduler's paths
without retiming.

A first sign-off of the layout found a port without its buffer and one
SRAM clock leaf over the clock slew limit. The grade's flow now holds every
port buffer through repair and drives each leaf that takes an SRAM clock
pin with an inverter of drive 8. Its abstract equals 1.0's without the
antenna lines (3,033 lines, 366 pins), and the same comparison fails on a
moved pin.

3.2 Bench
---------

The grade's bench runs at 8 ns with the grade's timing. Its SDRAM model
checks every timing in nanoseconds from the measured period, so 1.1's cycle
values fail at 8 ns (run 67). Sign-off's bench may use the block's pins
only, so the two rules of the FIFO read (no macro read at two consecutive
edges, capture exactly two edges after the read) are asserted in a wrapper
that looks inside the block, ``make g125-inside``. Of the 40 faults of the
grade's patches, 26 fail the bench and 14 fail those inside checks.

3.3 Hand-off files
------------------

The hand-off files of 1.2 are given below.

=====================================  ===============================  =========================
File                                   Built in                         Committed
=====================================  ===============================  =========================
GDS (``6_final.gds``)                  ``build/g125``                   no
abstract (``pelister_ctm.lef``)        ``build/g125/views``             ``handoff/1.2/``
timing models, FUNC_S and FUNC_W at    ``build/g125/views``             ``handoff/1.2/``
slow, typical and fast (``.lib``)
SDC of each mode, stand-alone          ``build/g125/views``             ``handoff/1.2/``
netlist and SPEF                       ``build/g125/views``             no
pin tables                             ``build/g125/views``             equal to 1.0's in
                                                                        ``handoff/``
=====================================  ===============================  =========================

3.4 Make targets
----------------

The make targets of the grade are listed below.

=============================  =================================================
Command                        Does
=============================  =================================================
``make g125-src``              the grade's source in ``build/g125/src``: the
                               1.0 tree with the patches of ``eco/`` and
                               ``grade125/``
``make g125-STAGE``            any stage of the flow on the grade, for example
                               ``make g125-flow-place`` or ``make g125-route``
``make g125-bench``            the grade's bench and the faults of its patches
``make g125-inside``           every bench run at 8 ns with the checks inside
                               the block
``make g125-views``            the grade's layout to GDS and its hand-off views
``make g125-handoff``          copies the grade's abstract, models and SDCs
                               into ``handoff/1.2/``
``make g125-signoff-run``      the grade's whole sign-off run
``make g125-signoff-record``   the same, renewing the grade's record
``make g125-signoff-release``  the grade's release run
``make g125-signoff-scripts``  the project scripts on the grade: floorplan and
                               scan check, clock report, scan flush,
                               four-state reset run, mux test, long test, the
                               checks inside the block, trial integration, the
                               abstract comparison and the longest path under
                               each maximum delay, each comparison with its
                               fault
=============================  =================================================

3.5 Sign-off
------------

The run of record of the grade is run 69. ``make -j 2 signoff``, run from
a clean clone of commit 02bec3b with an empty build folder (119 minutes),
built the three releases and gave **SIGNOFF PASS** for all three
configurations (1.0 with 31 checks, 1.1 with 33, 1.2 with 33, its 40
faults included). Every project script of the three releases passed. For
1.2 these are the floorplan and scan check, the clock report (0 misses),
the scan flush, the four-state run, the mux test (354 cases), the long
test (789 s), the checks inside the block, the trial integration, the
abstract comparison and the bounds report, each comparison with its fault.

The release run of the grade is run 70, ``signoff run
signoff/pelister_ctm_125.toml --release``, which gave **SIGNOFF PASS**
with 33 checks and nothing open. It ran beside run 69 on the project's
working build rather than on run 69's clean build. Both builds held their
views to the same committed files and their figures to the same record.

3.6 Closed and open items
-------------------------

Closed for 1.2 are the path classes of the 1.1 layout at 8 ns (run 65),
the grade's layout with its clock report, scan flush, bounds and abstract
comparison (run 66), the bench at 8 ns with its checks inside the block,
faults and mutants (run 67), the grade's sign-off with its record (run 68)
and the run of record of the three releases (run 69).

The items below are open for 1.2, beyond those of releases 1.0 and 1.1
(Sections 1.3 and 2.5).

- The rules of the two-cycle FIFO read are asserted only in the checks
  inside the block, which sign-off's bench cannot hold. A capture at the
  wrong edge gives the same values at the pins in a simulation without
  delays, so 14 faults and one survivor of the mutant draw (ram1's
  capture_load inverted) are caught there and not by sign-off's bench.
  The other two survivors of the grade's draw are 1.0's (specification,
  Section 7.4).
- The working copies of the timing reset to the grade's values, but every
  apply replaces them before they are used, so only the checks inside the
  block see them.
- The margins are thin, with +0.113 ns of setup at the slow corner (the
  command queue's free list into the scheduler) and +0.036 ns of hold at
  the fast corner (scan_in[4] into its chain). The scan_in crossing into
  the ingest clock mux has +0.137 ns under its 8.0 ns bound.
- The SDRAM model checks refresh as a debt of more than eight intervals,
  not gap by gap. Two timing sets keep a CAS latency of 2, which no data
  sheet figure checks at 8 ns. The workload's latency hold (21 cycles) and
  the reset_ing release edge (26) are measured at 8 ns only.
- The new refresh check applies REFRESH = 512 only. A REFRESH of 0 is never
  applied, and its bound (24 to 33 refreshes in 32 intervals) would pass
  an interval off by a few cycles.
- ID reads the same in all three releases.
- The power on the workload is 62.0 mW, 24% above 1.0's, close to the
  ratio of the clock frequencies.
- The fill has no decoupling cells and the dynamic IR drop is not analysed,
  as in 1.0 and 1.1. Both weigh more at 125 MHz.

4. Release 1.3
==============

Release 1.3 replaces release 1.2 as the 125 MHz grade and draws about a
quarter less power. Its RTL, bench, SDRAM timing, constraints, clocks, port
budgets, outline, ports, pins and pin order are release 1.2's, so the chip
takes it in place of release 1.2 with new timing models and power figures.
The specification gives the release (Section 9) and the chip integration
notes what the chip changes (Section 13).

4.1 Clock gates and decap
-------------------------

Run 71 took release 1.2's power apart on the workload at 8 ns. The register
clock pins draw 32.3 of the 35.4 mW sequential group over the steady
window whether a register loads or not, and entries 3 to 36 of the command
queue, whose bits change about once in 350 cycles, take 15.3 mW of it.
Release 1.3 therefore gates those entries and the read path's tag memory.
Synthesis puts 474 integrated clock gates (sg13g2_slgcp_1) on 3,690
register bits, from the bank list ``lp125/clock_gates.txt``, with the RTL
unchanged and the netlist proved equal to it (``make lp125-flow-equiv`` and
sign-off's equivalence and RTL checks).

Each gate drives at most eight registers and takes scan_en on its test
enable. The clock and reset unit keeps exactly the mux's two gates, and the
trees behind the gates are built before the domain trees, which balance
them (run 72). No RTL line changes, so no fault or check inside the block
was added for power, and the configuration runs the grade's 40 faults.
Decap cells fill 97.6% of the free sites ahead of detailed routing, and the
two post-route steps clear the decap around each cell they add (run 72).

Every flow change is behind a variable that only release 1.3's build sets
and that is part of the stage signatures (``FLOW_CLOCK_GATES``,
``FLOW_DECAP``, ``FLOW_ECO_SETUP``, ``FLOW_ECO_HOLD``), and releases 1.0 to
1.2 rebuild their committed views unchanged in run 75.

4.2 Power
---------

The power of the two releases, each figure from the sign-off's power check
(FUNC_S, typical, extracted wires, the workload run at 8 ns), is given
below. The steady window runs from the first egress sample (2,313,852 ns
in both releases) to the end of the run, where the ingest and the egress
both stream.

=====================================  ===============  ===============  =============
Figure                                 Release 1.2      Release 1.3      Bound
=====================================  ===============  ===============  =============
whole run (power_mw)                   61.99 (run 69)   45.52 (run 75)   at most 52.7
steady window                          64.47 (run 75)   48.56 (run 75)   85% of 1.2's
=====================================  ===============  ===============  =============

The power split over the whole run, by the sign-off's groups, is given
below in mW.

===============  ======================  ======================
Group            Release 1.2 (run 69)    Release 1.3 (run 75)
===============  ======================  ======================
clock            13.80                   12.07
sequential       35.60                   20.95
combinational     5.12                    5.03
macro             7.47                    7.47
all              61.99                   45.52
internal         46.89                   35.44
switching        15.09                    9.94
leakage           0.014                   0.144
===============  ======================  ======================

The sequential group falls by 14.7 mW, since 3,690 register clock pins see
no edge while their gate is shut, and the clock group by 1.7 mW, since the
domain trees now drive 474 gates in place of 3,690 registers. Leakage rises
by that of the decap cells. Run 71 gives the split of release 1.2 by unit,
clock and bank, and ``scripts/power_split.py`` gives the same tables for
any sign-off run.

4.3 Hand-off files and make targets
-----------------------------------

The hand-off files of 1.3 are those of 1.2, built in ``build/lp125/views``
and committed under ``handoff/1.3/``. The make targets of release 1.3 are
those of the grade with the prefix ``lp125-`` (``make lp125-src``,
``lp125-STAGE``, ``lp125-bench``, ``lp125-inside``, ``lp125-views``,
``lp125-handoff``, ``lp125-signoff-run``, ``lp125-signoff-record``,
``lp125-signoff-release`` and ``lp125-signoff-scripts``), with those below
added.

================================  =================================================
Command                           Does
================================  =================================================
``make lp125-ci``                 placement, the floorplan, scan and clock gate
                                  checks and the equivalence of the placed,
                                  gated netlist, for continuous integration
``make lp125-check-gate-faults``  the clock gate check with a third gate in the
                                  clock and reset unit and with a cut test
                                  enable, each of which must fail
``make lp125-power-compare``      the steady-window power of releases 1.2 and
                                  1.3 by the sign-off's power check, and 1.3
                                  against 85% of 1.2 (``-fault`` against 50%,
                                  which must fail)
``make lp125-decap-tiles``        the decap capacitance of each cell in the
                                  circuit simulator and the per-tile estimate
================================  =================================================

4.4 Sign-off
------------

The run of record of release 1.3 is run 75, ``make -j 2 signoff`` from a
clean clone of commit 9d69e99 with an empty build folder, which built the
four releases and ran the four configurations and every project script of
each. It gave **SIGNOFF PASS** for releases 1.0 (31 checks), 1.1 (33) and
1.2 (33). For release 1.3 every check but ``record`` passed (32 checks, its
40 faults, DRC and LVS included), since ``runs/signoff.csv`` had no row for
it yet. A ``--record`` run of the figure checks on the same build wrote its
15 figures (commit 6a409d1).

Every project script of releases 1.0, 1.1 and 1.2 passed in run 75, and
every one of release 1.3 but the decap tiles. Their capacitance script
refused a build folder inside the checkout, where a clean clone keeps it.
The script was fixed (commit 9af0d66), and ``make lp125-decap-tiles`` then
passed on the same build. The scripts of 1.3 that passed are the
floorplan, scan and clock gate check with its two fault cases, the clock
report (0 misses), the scan flush through all eight chains, the four-state
run, the mux test (5.208 ns), the long test (813 s), the checks inside the
block, the trial integration, the abstract comparison, the bounds report
(tightest +0.012 ns by the flow's extraction, scan_in into the ingest clock
mux) and the steady-window comparison with its fault case.

The release run of release 1.3 is run 76, ``signoff run
signoff/pelister_ctm_125_lp.toml --release`` on run 75's clean build at
commit 6a409d1, which gave **SIGNOFF PASS** with 33 checks and nothing
open. The commits after 6a409d1 up to 714ed03 change documents, run
records, CI, the floorplan check's placed-stage window of release 1.3, the
recorded figures and the decap capacitance script's folder check, and no
built file.

4.5 Closed and open items
-------------------------

Closed for 1.3 are the power split of release 1.2 (run 71), the gated and
decoupled layout with its closure (run 72), the sign-off of its first
layout (run 73), the run of record of the four releases (run 75) and the
release run (run 76).

The items below are open for 1.3, beyond those of release 1.2 (Section
3.6).

- The decap tile estimate (``make lp125-decap-tiles``) has no pass bar, and
  the dynamic drop is still not analysed by a tool. Its worst tile is a
  single row beside the egress macros' pins, filled with tie cells and
  buffers, which holds no decap. Among tiles of at least half a tile of
  rows the worst would droop 582 mV if its decap alone supplied one
  period's charge, a bound that ignores the grid.
- The logic cell count is 24,486, below the size target of about 31,000,
  because gating removed about 7,700 hold-multiplexer cells. The cell area
  and utilisation (51.84%) stay in their window, and no logic was added.
- The margins stay thin, with +0.059 ns of setup at the slow corner and
  +0.073 ns of hold in SHIFT at the fast corner. Both lie on scan_in[0]
  into the first flop of chain 0 in the ingest clock mux, whose hold repair
  after routing spends the setup side. The queue's free-slot path into the
  scheduler has +0.197 ns.
- The decap tiles of ``make signoff`` failed in run 75 on a path check of
  the capacitance script. The fixed target passed on the same build, but
  had not run inside a whole ``make signoff`` until run 80, in which it
  passed (Section 5.3).
- The bank list names registers by their synthesized names and bit ranges,
  so a change of the queue's depth or field order needs a new list.
  Synthesis left the timing working copies of the control unit ungated.
- The grade's open items hold for 1.3 as well, the checks inside the block
  for the FIFO read among them.

5. Release 1.4
==============

Release 1.4 replaces release 1.3 as the 125 MHz grade, with spare cells in
its base layers, so that a later functional change can be made in the
metal and via layers alone. Its RTL, clock gate list, synthesized netlist,
constraints, clocks, port budgets, targets, outline, ports, pins and pin
order are release 1.3's, so the chip takes it in place of release 1.3 with
new timing models and power figures. The specification gives the release
(Section 10) and the chip integration notes what the chip changes (Section
14).

5.1 Spare cells
---------------

The layout is built anew from release 1.3's synthesized netlist (run 77).
After the first global placement, 48 clusters of 24 spare cells each
(1,152 cells, 17,070 um2, mix in ``sp125/spares.txt``) are set on a grid
over the rows where the logic lies, the macro channels included, and
fixed. Each cluster has its own tie cells, at most seven loads each, and
one spare tielo and tiehi. Spare gates and ties are dont_touch, and the two
spare scan registers of each cluster sit on the nearest domain's tree and
in a chain of that domain. Every chain now begins and ends on a sys_clk
flop beside its scan ports, so no port path meets a sample clock. The scan
ports' worst slack rises from +0.012 to +2.351 ns of setup and from +0.066
to +0.125 ns of hold (run 77, ``make scan-ports``).

The spares on the routed layout, from ``make sp125-check-spares``, are
given below by cell.

====================  =====  ====================  =====
Cell                  Count  Cell                  Count
====================  =====  ====================  =====
sg13g2_inv_2          96     sg13g2_dlygate4sd3_1  48
sg13g2_nand2_2        96     sg13g2_mux2_2         96
sg13g2_nor2_2         96     sg13g2_sdfrbpq_1      96
sg13g2_a21oi_2        48     sg13g2_antennanp      96
sg13g2_o21ai_1        48     sg13g2_tielo          240
sg13g2_xor2_1         48     sg13g2_tiehi          96
sg13g2_buf_4          48     all                   1,152
====================  =====  ====================  =====

Of the 38,185 logic cells, 97.4% lie within 150 um of a whole cluster
(rule 95%, 95th percentile 140.6 um), and the farthest lies 282.5 um away
(rule 300 um). The spare table ``handoff/1.4/spares.tsv`` gives each
spare's cell, cluster, place, clock, chain and position, and the sign-off's
rebuilt check holds it to the built one. The routed layout is shown below
with each spare cluster boxed.

.. image:: images/layout_14.png
   :width: 600
   :alt: Routed release 1.4 with each spare cluster boxed

Every flow change is behind a variable that only release 1.4's build sets
and that is part of the stage signatures (``FLOW_SPARES``,
``FLOW_CHAIN_ENDS``, ``FLOW_CLOCK_ROUNDS``), and release 1.3's placement
rebuilt with the new scripts equals the one before them (run 77).

5.2 Make targets
----------------

The make targets of release 1.4 are those of release 1.3 with the prefix
``sp125-``, with those below added.

======================================  =================================================
Command                                 Does
======================================  =================================================
``make sp125-ci``                       placement, the floorplan, scan and chain-end
                                        check, the spare check with its three faults, the
                                        chain-end fault and the equivalence of the placed
                                        netlist, for continuous integration
``make sp125-check-spares``             the spare check on the routed layout
``make sp125-check-spare-faults``       the spare check with a floating spare input, a
                                        resized spare register and a loaded spare output,
                                        each of which must fail
``make sp125-check-chain-end-fault``    the chain-end check with chain 0 begun on a
                                        sample clock flop, which must fail
``make scan-ports``                     the scan ports' worst setup and hold slack in
                                        every mode (``SCAN_PORTS_LEVEL=lp125`` or
                                        ``sp125``)
``make metal-route``, ``metal-gds``     the metal-only change of ``sp125/trial/`` on a
                                        copy of the routed 1.4 layout (``metal-fault``
                                        moves a taken spare, and the step must stop)
``make metal-signoff-run``              the trial's sign-off, never beside another
                                        sign-off's design rule check
======================================  =================================================

5.3 Sign-off
------------

Release 1.4's sign-off (run 78, ``make sp125-signoff-record`` on the
layout of commit 980e8bc) gave **SIGNOFF PASS** with 32 checks and wrote
its 15 figures to ``runs/signoff.csv`` (commit 03e8df4). The checks
include its 40 faults, DRC, LVS, the frozen ports, pins, pin order and
outline, and the rebuilt pin tables, abstract, models, SDCs and spare
table. Setup is +0.253 ns (the queue's free-slot path) and hold +0.057 ns
(an egress SRAM address at the fast corner). The power is 45.69 mW over
the whole run and 48.73 mW over the steady window, 75.58% of release
1.2's, and the spares add 0.17 mW. Every project script of release 1.4
passed on that layout (run 78).

The run of record of the five releases is run 80. ``make -j 2 signoff``
from a clean clone of commit 03e8df4 with an empty build folder (274
minutes, at most 33.6 GB in use) built the five releases and gave
**SIGNOFF PASS** for all five configurations, 1.0 with 31 checks and 1.1,
1.2, 1.3 and 1.4 with 33 each. Release 1.4's record check against the
figures of run 78 is among them. Every project script of 1.0, 1.1, 1.2 and
1.4 passed in that run, and every one of 1.3 but its steady-window
comparison. That comparison stopped because 1.4's comparison measured
release 1.2's window in the same folder at the same time. The make rules
were fixed (commit 811dc56), and the comparison then ran alone on the same
build and passed (run 80, 48.56 against 64.47 mW, 75.32%).

The release run of release 1.4 is run 81, ``--release`` on run 80's clean
build, which gave **SIGNOFF PASS** with 33 checks and nothing open. The
commits after 03e8df4 up to 308f8ba change documents, run records, the
metal-only trial with its make rules and sign-off (run 79), the order in
which ``make signoff`` starts its sign-off runs and the measurement of
1.2's window that the comparisons share, and no built file of the five
releases.

5.4 Metal-only change trial
---------------------------

The metal-only change flow (specification, Section 10.3) was tried once on
a copy of the 1.4 layout (run 79). A trial change of 24 gates and two
registers, one on cfg_clk and one on sys_clk, took 30 spare gates and two
spare registers in six clusters, rerouted 78 nets, and added, moved and
resized no cell. Its sign-off, which keeps 1.4's base layers, passed every
check that does not rest on the bench, the bench, DRC and LVS included.
The clusters lacked no cell type or count, so the mix stayed as released.

5.5 Open items
--------------

The items below are open for 1.4, beyond those of release 1.3 (Section
4.5).

- The trial change reached six clusters and wires of up to 412 um, since a
  cluster holds one a21oi, one o21ai and two nand2 and the register file's
  cone maps mostly onto those. Three nand2, two a21oi and two o21ai a
  cluster would fit the same change into three or four clusters by an
  estimate, for about 2,350 um2 more. The mix was not changed, because the
  trial needed nothing that the clusters lack.
- The metal-only step's repairs by metal hop, spare diode, spare buffer,
  the gated-bank register and the register that resets to 1 were not needed
  by the trial and are untried on a layout. The spare delay gate was tried
  only with a raised hold margin. Setup is checked and not repaired.
- The trial's REFRESH_URGENT flag is never set in a bench run and is
  proved only by the equivalence and RTL checks.
- The hold margin is thin, at +0.057 ns on an egress SRAM address at the
  fast corner.
- The run of record (run 80) missed one script. Release 1.3's
  steady-window comparison stopped when 1.4's comparison measured release
  1.2's window in the same folder at the same time. It passed when run
  alone on the same build, and the make rules now measure that window once
  (commit 811dc56). In run 89, the first whole ``make signoff`` to end
  with the fix, every comparison passed on the one window report.
- In run 80 ``make signoff`` started 1.0's and 1.3's sign-offs first and
  1.4's last, against the plan of 1.4 and 1.3 first, because the sources of
  1.4 were still being made when the first slots opened and make filled
  them with later runs. ``make signoff`` now makes every source ready
  before the sign-off runs, which then start in the order given (commit
  db273fe); in run 89 1.3's and 1.6's started first, as planned.

6. Release 1.5
==============

Release 1.5 replaces release 1.4 as the 125 MHz grade. It is the first
metal-only revision: release 1.4's routed layout changed in the metal and
via layers alone, on 1.4's spare cells, so that a chip with the 1.4 base
masks takes it with new metal masks only (specification, Section 11). The
layout of record was made from commit 9f616b3 and signed off in run 84.

6.1 The change
--------------

A clear of ECC_CORRECTED, ECC_UNCORRECTABLE or STRAY_BEATS acts at one
sys_clk edge, the first of the write's cfg_clk cycle, and an event at that
edge is counted after it, so a read after a clear returns the events from
the clear edge on. STATUS bit 29 (start_error) and bit 31 (stop_error) are
set by a start or stop that the sys_clk domain sees and does not take, and
cleared by the next command of their kind that is taken and by rst_sys_n;
STATUS bit 30 reads 1 in release 1.5, by which software tells it from 1.4.
The RTL, model, bench and test patches are in ``mf125/``, with 19 faults
on the RTL patch's lines of logic. The bench runs each case of the clear
table and of the flags inside its twelve sign-off runs, with rst_sys_n and
rst_cfg_n alone in mid-traffic.

6.2 The metal-only change
-------------------------

The cone step on the real patch, by the trial's rules, found 28 changed
registers by random words (23 counter bits escaped it) and 221 gates with
every counter bit named (run 82). The stage therefore gained three edits:
the change names its changed registers and moves (``mf125/change.txt``),
the loads of each counter's clear net move onto a spare that adds the
first-edge term, and bit 0 of each counter keeps its cone with one term for
its event. The patched netlist is proved equal to the resynthesized one by
the equivalence tool before the layout step. The revision took 79 spare
gates, 3 spare registers and 3 spare buffers (for fanout), moved 18 loads
of three nets and rerouted 173 nets, with no cell added, removed, resized
or moved. Its first layout missed setup at three patch ends by up to 1.304
ns, which the spare order and a smaller function for bit 0 mended (run 82),
and its first sign-off counted two spare ties that the stage had wired as
added cells, which the stage no longer takes (run 83). ``handoff/1.5/
spares.tsv`` gives each spare's use. The routed layout is shown below, with
each cluster boxed and each taken spare in red.

.. image:: images/layout_15.png
   :width: 600
   :alt: Routed release 1.5 with each spare cluster boxed and each taken spare marked

6.3 Base layers and masks
-------------------------

The base-layer records ``handoff/1.4/base_layers.txt`` and
``handoff/1.5/base_layers.txt`` hold a digest of each GDS layer and of
every cell's master, place and orientation. Between them the digests of
Metal1 to Metal5 and Via1 to Via4 differ, and every other layer and the
placement of all 223,578 cells are equal: those nine are the masks that the
chip orders. 1.4's configuration holds its record to the rebuilt layout by
a rebuilt entry, and 1.5's holds its own.

6.4 Make targets
----------------

The make targets of release 1.5 are those of release 1.4 with the prefix
``mf125-``, with those below added or changed.

======================================  =================================================
Command                                 Does
======================================  =================================================
``make mf125-estimate``                 the cone step on the real patch by the trial's
                                        rules, random words and every bit named
``make mf125-patch``                    the changed cones with the change's list and
                                        moves, mapped onto the spare types
``make mf125-equiv``                    the patched netlist against the resynthesized
                                        one, by the equivalence tool
``make mf125-route``, ``mf125-gds``     the metal-only change on a copy of the routed 1.4
                                        layout, and its GDS
``make mf125-check-spares``             the spare use check of 1.5's rules, and
                                        ``mf125-check-spare-faults`` its two faults
``make mf125-masks``                    the layers whose digest differs from 1.4's, and
                                        ``mf125-masks-fault`` its fault
``make mf125-ci``                       the revision's bench, for continuous integration
``make doc/images/layout_15.png``       the picture with the taken spares marked
======================================  =================================================

6.5 Sign-off
------------

Release 1.5's sign-off (run 84, ``make mf125-signoff-record`` on the
layout of commit 9f616b3) gave **SIGNOFF PASS** with 32 checks in 4,611 s
and wrote its 15 figures to ``runs/signoff.csv``. The checks include the
bench, gatesim, coverage and mutants on the patched RTL, the 59 faults,
equivalence with the resynthesized netlist, the rtl check with the patched
RTL, DRC, LVS, the frozen base layers, ports, pins, pin order and outline
against 1.4's DEF, the goals on cells added, removed, resized and moved
(all 0), and the rebuilt pin tables, models, SDCs, base-layer record and
spare table. Setup is +0.248 ns (the queue's free-slot path, +0.253 ns in
1.4), hold +0.057 ns (an egress SRAM address at the fast corner), and SHIFT
setup +16.588 ns. The power is 45.70 mW over the whole run and 48.74 mW
over the steady window, 75.60% of release 1.2's. Every project script of
release 1.4 passed on the 1.5 layout, with 1.5's spare use check and its
two faults, the mask list and its fault, and the trial integration with
the sign-off's parasitics (run 84). The first sign-off of the revision (run
83) counted two spare ties that the stage had wired as added cells; the
stage now takes a held level only from a tie that already drives a net.

The run of record of the six releases was started as run 85, ``make -j 2
signoff`` from a clean clone of commit b5a07c4 with an empty build folder,
on an idle machine. Releases 1.3, 1.5, 1.2, 1.1 and 1.4 had **SIGNOFF
PASS** in it, with every script of 1.3 and 1.5; the run ended with the
session that started it, during release 1.0's sign-off, so it is not a
run of record.

6.6 Open items
--------------

The items below are open for 1.5, beyond those of release 1.4 (Section
5.5).

- Release 1.5 has no run of record and no release run. Release 1.6
  replaced it before either could run, and its make targets left the
  build (Section 7.4).
- The stage checks setup and does not repair it; 1.5 met setup by the
  order in which gates take spares and by the smaller function of bit 0.
  The delay-gate, layer-hop and spare-diode repairs were not needed and
  stay untried on a layout. The fanout repair by spare buffer was made
  three times.
- The taken gates lie up to 720.5 um from the cells they connect (median
  157 um), over the clusters of the register file and the read path.
- Four added lines of the RTL patch cannot be seen at the pins and have no
  fault of their own (specification, Section 11.4).
- Moves and kept cones are found on random and justified words; the
  equivalence proof before the layout step, not the words, is what holds
  them.

7. Release 1.6
==============

Release 1.6 replaces release 1.5 as the 125 MHz grade. It mends three
faults of release 1.5's RTL and is synthesized and laid out anew with
release 1.4's recipe (specification, Section 12). Its layout was made from
commit fab25ce, and its registers are release 1.5's.

7.1 The change
--------------

- A refresh at a debt of 4 or 5 waits until every row opened since the
  last one has served a READ or WRITE, and the bus direction counts only
  hits whose bank is ready. Release 1.5 and earlier stopped READ and WRITE
  for good at REFRESH 26 with TIMING0 0x0D090506 and TIMING1 0x02090403,
  and a stop never drained. Data keeps moving at a refresh_interval of at
  least t_rfc + max(t_rcd + max(t_wr, 4) + t_rp, t_ras + t_rp, t_rc).
- command_pending reads 0 during rst_sys_n until a command is written, then
  1 until the reset ends or rst_cfg_n is asserted, where release 1.5 and
  earlier showed a parity of the command writes (interface document,
  Section 6).
- The ingest port judges line lengths by its own copy of the page size,
  loaded only while it does not accept, so rst_sys_n alone no longer
  changes the line length under a line that the port still takes. The
  static crossing's reason and the constraints' comment say so, in
  ``signoff/pelister_ctm_125_lp_rv.toml`` and ``rv125/constraints``.

The RTL patch and 11 faults are in ``rv125/``, three of which put back
release 1.5's rule for one mended fault each. The bench runs a drain
with a refresh in nearly every row cycle and the page size across
rst_sys_n alone in the registers run, and command_pending in rst_sys_n in
the reset_sys run, and its SDRAM model checks in every run that no refresh
below a debt of 6 closes a row that has served no READ or WRITE
(specification, Section 12.6). Each fails on release 1.5's RTL.

7.2 Layout
----------

The layout took two rules of its own after a trial on release 1.5's
source failed the spare check's far limit in a macro channel and the scan
check at two synchroniser stages (run 87): the spare plan on legal places
with a plan distance of 220 um, and repair kept off the nets between
synchroniser stages. It has 55 spare clusters (1,320 cells) and a
utilisation of 52.22%. The routed layout is shown below, with each
cluster boxed.

.. image:: images/layout_16.png
   :width: 600
   :alt: Routed release 1.6 with each spare cluster boxed

7.3 Hand-off files
------------------

``handoff/1.6/`` holds the abstract, the six timing models, the three
SDCs with 1.6's reference pins, the spare table and the base-layer record,
all from ``build/rv125`` (``make rv125-handoff``). The pin tables are
release 1.0's.

7.4 Make targets
----------------

The make targets of release 1.6 are those of release 1.4 with the prefix
``rv125-``, with ``rv125-ci`` (the bench, placement, floorplan, scan and
spare checks and the placed netlist's equivalence) in ``make ci``, and
``make doc/images/layout_16.png``. ``make signoff`` runs release 1.6 in
the lane that release 1.5 had. Release 1.5's targets and the metal-only
trial's are in ``mf125/release.mk``, which no make reads; they run with the
Makefile of commit fdc3e84, with the scripts of the metal-only stage that
stay in the tree (``tools/metal.mk``, ``scripts/metal_patch.py``,
``flow/metal_change.tcl``).

7.5 Sign-off
------------

Release 1.6's sign-off (run 88, ``signoff run`` with ``--record`` on the
layout of commit fab25ce and the bench of commit 6135a28) gave **SIGNOFF
PASS** with 32 checks in 4,945 s and wrote its 15 figures to
``runs/signoff.csv``. The checks include the bench, gatesim, coverage
(99.3% of lines, 98.5% of branches) and mutants (27 of 30, 20 of 20) on
the patched RTL, the 69 faults, DRC and LVS, the frozen ports, pins, pin
order and outline against 1.0's DEF, and the rebuilt pin tables, abstract,
models, SDCs, spare table and base-layer record. Setup is +0.249 ns, hold
+0.084 ns and SHIFT setup +15.578 ns; the power is 45.74 mW over the whole
run and the static IR drop 0.138%. Every project script of release 1.4
passed on the 1.6 layout (run 88): the floorplan and scan check, the spare
check and its faults, the chain-end and gate faults, the clock report (no
miss), the scan flush, the four-state run, the mux, long and inside tests,
the abstract comparison and its fault, the max-delay report and its
fault, the steady window at 48.77 mW (0.7564 of release 1.2's) and its
fault, the decap tiles, and the trial integration with the sign-off's
parasitics. An earlier attempt in run 88 passed every check but its
faults, where a fault patch taken out of the tree during the run could not
be applied; the other 69 faults failed the bench as they must.

The run of record (run 89, ``make -j 2 signoff`` from a clean clone of
commit 7f7c6a5 with an empty build folder) gave **SIGNOFF PASS** for the
six releases in service, 1.0 to 1.4 and 1.6, with every recorded figure
equal, and every project script of each passed, status 0 after 294
minutes. Release 1.6's layout built there is the DEF of run 87, byte for
byte. The sign-offs' lock check was not applicable in that clone, which
had no locked limits beside it. The release run on that build (run 90,
``make rv125-signoff-release``) gave **SIGNOFF PASS** with 33 checks,
lock included, in 2,566 s, with nothing open.

7.6 Open items
--------------

- ``make signoff`` now gives its lanes and script sets ten job slots,
  since in run 89 release 1.0's sign-off waited 3.6 minutes for a slot
  held by script sets waiting for their lock; no whole run has tried it.
- The port copy's load condition has no fault of its own: a copy that
  loads while the port accepts lags by one edge and shows only at the
  last accepting edge, after which no sample is taken. Three more added
  lines show only in the timing of DFI commands, and two have no effect
  that a two-state simulation shows (specification, Section 12.5).
- The farthest logic cell lies 296.0 um from a spare cluster, against the
  spare check's limit of 300 um: a repair buffer on a long net where no
  logic lay at global placement.
- The power comparison now accepts windows within 0.1% of each other's
  length, since 1.6's first egress sample comes 14 cycles later than
  1.2's.
- Release 1.6 has 55 spare clusters against 1.4's 48, and 4,770 um2 more
  cell area; utilisation is 52.22%.

