=====================================================
Run 73: sign-off of release 1.3's first routed layout
=====================================================

The whole sign-off configuration of release 1.3 was run on its first
routed layout (``build/lp125`` of commit cc8b844, before the post-route
setup and hold repair of run 72), with the hand-off views of that layout in
``handoff/1.3`` at the time. It ran beside the other work of run 72, for
96 minutes, and was stopped before its design rule check, mutants and
faults had ended, when the machine ran short of memory. Every check that
ended passed but one::

   FAIL  slack        62 of 63 items passed
           fail hold/SHIFT/fast_1p32V_m40C: -0.017297 ns (at least 0),
           scan_in[0] to u_clock_reset.u_ing_mux.settle_count[2]$_DFFE_PP0P_/SCD

The passing checks were rebuilt (15 of 15), lock, size, design, structure,
equiv, crossings, placement, grid, antenna, frozen (4 of 4), routing (6 of
6, 2,753 s with the decap cells), coverage, lvs (11 of 11), parasitics,
electrical (28 of 28), corners, power, rtl, exceptions, constrained,
clocks (27 of 27), sdc, macros, bench (19 of 19), ir and gatesim (24 of
24). The hold miss is the one that the post-route hold repair of run 72
removes, and sign-off's slack check on the repaired layout gave +0.073 ns.
Every setup item passed here, although the flow's own extraction read
-0.206 ns on the free-slot paths of this layout, so sign-off reads those
paths at least 0.2 ns better; the setup repair of run 72 stays as margin.

The power check gave the figures below (FUNC_S, typical, extracted wires,
the workload run over its whole length), beside release 1.2's of run 69.

.. table:: Whole-run power of the first routed layout (mW)

   ===========  ===========  ===========
   Part         Release 1.2  Release 1.3
   ===========  ===========  ===========
   internal     46.892       35.435
   switching    15.086        9.941
   leakage       0.014        0.145
   total        61.992       45.521
   ===========  ===========  ===========

The leakage rose by the 167,517 decap cells of that layout (0.8 nW each for a decap_8 at
the typical corner). The steady-window figure of the same layout,
``make lp125-power-window``, was 48.56 mW against release 1.2's 64.47 mW,
75.3%.

Not checked in this run: drc, mutants, faults and the goals. They are
checked in the run of record (run 75).
