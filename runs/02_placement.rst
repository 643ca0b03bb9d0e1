===========================
Run 02: first placed design
===========================

Commit 7c8a646 was taken through synthesis, floorplan, supply grid and
placement by ``make flow-ci`` (4 threads). Timing is the placed design at
the slow corner with ideal clocks, 5% OCV and 3% setup uncertainty, in the
two functional modes.

.. table:: Placed results

   ========================  =============  =============
   Figure                    FUNC_S         FUNC_W
   ========================  =============  =============
   setup WNS (ns)            +1.37          +1.37
   setup TNS (ns)            0.00           0.00
   hold WNS (ns)             -0.49          -0.49
   utilization of the L      51.7%          51.7%
   logic cells               31,204         31,204
   ========================  =============  =============

The worst setup path starts at egr_ready, whose 5.0 ns input budget leaves
half the period for the egress skid buffer's pointers and the stream's output
flags::

   Startpoint: egr_ready (input port clocked by sys_clk)
   Endpoint: u_egress_stream.egr_first$_DFFE_PP_
              1.37   slack (MET)

The worst internal path, from the scheduler's pick to dfi_wrdata, had +0.87 ns
in the run before the port loads were raised to the datasheet's 20 and 50 fF.
The hold misses lie at the SRAM address and data inputs and are left to hold
repair after the clock tree, since ideal clocks put the macro clock pins and
the launching flops at one arrival.

The floorplan check passed eight items and skipped the scan chains, which are
not stitched at this stage. The placed netlist was proved equal to the RTL by
the equivalence checker in 7 s. The early sign-off run on the placed DEF
passed lock, constrained (26 items), exceptions (3) and sdc (33).

Not checked in this run: routing, clock trees, parasitics, the fast corner.
