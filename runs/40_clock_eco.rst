==========================================
Run 40: clock insertion trim after routing
==========================================

The delay chains of run 12 were sized against the placement estimate of
the tree's wires. The extracted wires of the routed layout are faster, and
the first whole sign-off layout missed its insertion targets at the slow
corner::

   func_s  slow  sys_clk      6737     2.563     0.149     2.494     2.643
   func_w  slow  ing_clk       483     2.885     0.141     2.857     2.998
   MISS func_s sys_clk insertion 2.563 ns, target 2.700 +- 0.100 ns
   MISS func_w ing_clk insertion 2.885 ns, target 3.000 +- 0.100 ns
   MISS func_w sys_clk insertion 2.563 ns, target 2.700 +- 0.100 ns

A clock stage now follows the detailed route (``flow/eco_clock.tcl``,
5_2_route.odb to 5_3_clock_eco.odb, then fill as before). It extracts the
routed wires, scales the capacitance by 1.12 for the slow corner as the
hand-off views do, and measures each domain's mean in FUNC_S, FUNC_W and
SHIFT at the same sinks as the clock report, SRAM clock pins included.
Inverter pairs are added between the last cell of a domain's delay chain
and its tree net. The ing_clk chain stands after its shift-mode mux, so no
delay goes ahead of the glitch-free mux. Only the new cells are legalized,
and only the nets they touch are rerouted, with an incremental global route
and a detailed route. Each round is extracted again, and rounds end once
every mean lies within half a pair of its target.

A pair added at the end of the chain gave 0.073 ns, where the chain's own
pairs, spread along the line to the sinks, give 0.11 ns. The first round
therefore fell short for sys_clk, and a second round added one more pair.

The pairs delay their domains in shift as well. A first try left sys_clk
0.147 ns later in SHIFT, and the scan_clk skew rose from 0.546 to 0.619 ns,
over its limit of 0.6 ns. A domain that ends after the mean of all scan_clk
sinks now gets the delay back from the branch chain on its root's scan_clk
input, which function does not see. Two pairs came off the sys_clk branch.
The ingest domains end earliest in shift, so they keep their extra delay,
which lowers the skew.

The stage printed this table (means in ns at the slow corner, skew after)::

   clock eco: clock    mode    pairs     before      after     target       skew
   clock eco: sys_clk  func_s     +2      2.563      2.710      2.700      0.149
   clock eco: cfg_clk  func_s     +0      2.700      2.700      2.700      0.011
   clock eco: ing_clk  func_s     +1      2.903      2.977      3.000      0.141
   clock eco: sys_clk  func_w     +2      2.563      2.710      2.700      0.149
   clock eco: cfg_clk  func_w     +0      2.700      2.700      2.700      0.011
   clock eco: ing_clk  func_w     +1      2.886      2.959      3.000      0.141
   clock eco: scan_clk shift       -      3.453      3.466          -      0.480
   clock eco: sys_clk  shift      -2      3.480      3.488          -          -
   clock eco: cfg_clk  shift      +0      3.541      3.541          -          -
   clock eco: ing_clk  shift      +0      3.043      3.117          -          -
   clock eco: 0 antenna violations, 0 router violations

A further ing_clk pair would give about 3.05 ns, further from the target
than 2.97 ns. The clock report on the final DEF with its own SPEFs agreed
with the stage to within 1 ps::

   func_s  slow  ing_clk       483     2.976     0.141     2.948     3.089
   func_s  slow  sys_clk      6737     2.710     0.149     2.641     2.791
   func_w  slow  ing_clk       483     2.959     0.141     2.931     3.072
   shift   slow  scan_clk     7542     3.466     0.480     3.088     3.569
   ing_clk insertion differs by 0.017 ns between func_s and func_w at the slow corner
   clock report: 0 misses

The routed slack from the hand-off views is given below before and after
the stage.

.. table:: Routed slack in ns (worst negative slack of the hand-off timing)

   ============  =============  =============  ============  ============
   Scene         Setup before   Setup after    Hold before   Hold after
   ============  =============  =============  ============  ============
   FUNC_S slow   +1.322         +1.322         +0.178        +0.178
   FUNC_S fast   +3.531         +3.524         -0.001        -0.001
   FUNC_W slow   +1.322         +1.322         +0.178        +0.178
   FUNC_W fast   +3.531         +3.524         -0.001        -0.001
   SHIFT slow    +15.663        +15.671        +0.178        +0.178
   SHIFT fast    +17.622        +17.624        -0.001        -0.001
   ============  =============  =============  ============  ============

Setup TNS is 0.00 ns in every scene. The hold miss of 1 ps at the fast
corner is older than this stage and unchanged by it. It is the removal check
of ``u_clock_reset.u_ing_mux.wide_enable``, whose reset comes from the
release flop of ``u_wide_reset``. Both stand on the smp_clk_w branch of the
glitch-free mux, which the stage does not touch.

With its own extraction, the sign-off command found a worst hold slack of
+0.012 ns at the fast corner on the layout before the stage (run 31), and
its slack check passed. Run 32 signs off the layout after the stage.
