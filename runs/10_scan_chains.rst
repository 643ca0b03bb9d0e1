=======================
Run 10: scan insertion
=======================

Every flop was replaced by its scan twin after the floorplan, ahead of the
supply grid, and eight chains were stitched by location after the first
global placement. The run went through detailed placement with 4 threads.
Timing is the placed design at the slow corner with ideal clocks.

The replacement swapped 7,526 sg13g2_dfrbpq_1 for sg13g2_sdfrbpq_1, which
adds 14.5 um\ :sup:`2` a flop. The stitch walks each clock domain in bands
of 40 um, east and west in turn, and takes the domains in the order strip,
wide, sys_clk, ing_clk, cfg_clk, so that every change of clock inside a
chain is a crossing that the functional constraints already bound. Each
such change passes a lockup latch on the launching tree. The log of the
stitch reads::

   scan stitch: 7526 flops in 8 chains of 940 941 941 941 940 941 941 941,
     4 lockup latches, 115 synchroniser stages kept in pairs

The first attempt failed the placed-design gates in three ways. The new
port buffers, latches and ties had no supply connection, which a
``global_connect`` at the end of the stitch mended. The chain ends were
unconstrained endpoints in FUNC_S and FUNC_W (``scan_out[0]`` and the scan
inputs of the first flops), so the functional constraints now time scan_in
and scan_out against sys_clk with a 4.0 ns budget. A chain that began on a
synchroniser's first stage took its scan data from a port, so each domain
now starts on a plain flop.

The equivalence check failed on scan_out, which the RTL ties low. That
port is taken off the reference and off a copy of the netlist, and the
check then passed with scan_en held at 0.

.. table:: Placed design before and after scan

   ==============================  ===============  =================
   Figure                          Run 02           This run
   ==============================  ===============  =================
   setup WNS, FUNC_S (ns)          +1.37            +1.22
   setup TNS (ns)                  0.00             0.00
   hold WNS, ideal clocks (ns)     -0.49            -0.42
   cell area (mm2)                 0.645            0.767
   utilization of the L            51.7%            51.1% (run 13)
   scan chains                     none             8 of 940 to 941
   ==============================  ===============  =================

On the old outline the scanned placement filled 54.5% of the L and failed
the floorplan check's upper bound of 54%, which led to run 13. The floorplan
check traces every chain from scan_in to scan_out and passed, as did the
equivalence check and the early sign-off run once the scan ports had a
[[timing.port]] entry for FUNC_S and FUNC_W (tried in a scratch
configuration). Its fault case, one scan input cut, failed as it must.

Not checked in this run: the scan flush simulation, which is written
separately from the chain order in ``scan_chains.txt``.
