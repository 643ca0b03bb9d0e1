==========================================
Run 42: the mux's flops early in SHIFT
==========================================

The layout of commit 9d4a8d1 (slew margin, fixed pins, hold margins) was
routed from an empty build folder, and the clock report on the routed
layout missed one target::

   shift   slow  scan_clk     7566     3.130     0.690     2.551     3.241
   MISS shift scan_clk skew 0.690 ns over 0.600 ns

The 20 earliest sinks were the flops of the glitch-free mux, at 2.55 ns in
SHIFT against 2.96 to 3.24 ns for every other register. Their chains stand
behind the sample clock roots' shift-mode muxes and were sized at the tree
stage to 2.30 ns in function with estimated wires. With the cut resistances
of the technology, the extracted chains at the notch came out 0.2 ns faster
in function, and in SHIFT, where scan_clk reaches the notch over a long
wire, 0.73 ns faster than estimated (3.287 ns at the tree stage, 2.555 ns
routed). The ing_clk sinks there moved by 0.62 ns, and sys_clk by 0.02. The clock trim after routing set
only sys_clk, cfg_clk and ing_clk.

The trim now adds pairs to the chains of the mux's flops until their SHIFT
mean lies within half a pair of the mean of all scan_clk sinks (commit
e34bd85). On the same routed database it printed::

   clock eco: scan_clk shift       -      3.110      3.132          -      0.273
   clock eco: smp_clk_s shift      +7      2.555      3.123          -          -
   clock eco: smp_clk_w shift      +7      2.568      3.156          -          -

and the clock report gave 0 misses, with a skew of 0.273 ns for scan_clk in
SHIFT and unchanged functional figures (sys_clk 2.654 ns, cfg_clk 2.737 ns,
ing_clk 3.002 and 2.984 ns). The flow's routed hold at the fast corner was
+0.025 ns in every mode.

Not run on this layout: the sign-off command.
