=========================
Pelister-CTM interface
=========================

Pelister-CTM has six groups of ports, each named by its prefix and timed on
one clock: the ingest stream from the digitizer side (``ing_``), the egress
stream to the azimuth compressor (``egr_``), the DFI port to the chip's memory
PHY (``dfi_``), the AXI4-Lite register port (``axi_``), the clocks and resets,
and the scan ports. This document gives what is seen at these ports and in
the registers. The function behind them is given in the Pelister-CTM
specification. This document describes release 1.1, which differs from
release 1.0 only in three error counters of the register file (Section 5.6).
Release 1.2, the 125 MHz grade, has the ports and registers of release 1.1.
It differs from 1.1 in its clock frequencies (Sections 1.1 and 3), the reset
values of four timing registers (Section 5.5) and one more sys_clk cycle of
latency in the ingest FIFO (Section 4.1). Release 1.3 is release 1.2 at its
ports and registers, cycle for cycle, with clock gates that only the
netlist holds. Release 1.4 is release 1.3 at its ports and registers,
cycle for cycle, with spare cells in its layout and a new order of the
flops in each scan chain. Release 1.5 is release 1.4 with a clear of the
error counters that acts at one sys_clk edge (Sections 5.6 and 6) and with
the STATUS bits start_error, revision and stop_error (Section 5.4).
Software tells release 1.5 from release 1.4 by STATUS bit 30.

1. Ports
========

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

============  =====  =====  =========  ==================================================
Name          Dir    Width  Clock      Description
============  =====  =====  =========  ==================================================
sys_clk       in     1                 main clock, 100 MHz (125 MHz in release 1.2)
cfg_clk       in     1                 sys_clk divided by 2, rising edges aligned,
                                       50 MHz (62.5 MHz in release 1.2)
smp_clk_s     in     1                 96 MHz strip-mode sample clock, asynchronous
smp_clk_w     in     1                 60 MHz wide-swath sample clock, asynchronous
scan_clk      in     1                 25 MHz shift clock
rst_sys_n     in     1      async      sys_clk domain reset, active low
rst_cfg_n     in     1      async      cfg_clk domain reset, active low
rst_ing_n     in     1      async      ingest domain reset, active low
scan_mode     in     1      static     1 in shift and scan capture, 0 in function
scan_en       in     1      scan_clk   shift enable
scan_in       in     8      scan_clk   scan chain inputs
scan_out      out    8      scan_clk   scan chain outputs
============  =====  =====  =========  ==================================================

1.2 Ingest stream
-----------------

The ingest ports are timed on the selected sample clock (smp_clk_s in
FUNC_S, smp_clk_w in FUNC_W).

============  =====  =====  =========  ==================================================
Name          Dir    Width  Clock      Description
============  =====  =====  =========  ==================================================
ing_data      in     32     smp_clk_*  sample, I in [15:0], Q in [31:16]
ing_valid     in     1      smp_clk_*  ing_data holds a sample in this cycle
ing_line      in     1      smp_clk_*  with ing_valid, the sample is the first of a range line
ing_frame     in     1      smp_clk_*  with ing_valid and ing_line, the line is the first of a frame
============  =====  =====  =========  ==================================================

1.3 Egress stream
-----------------

The egress ports are timed on sys_clk.

============  =====  =====  =========  ==================================================
Name          Dir    Width  Clock      Description
============  =====  =====  =========  ==================================================
egr_data      out    32     sys_clk    sample, I in [15:0], Q in [31:16]
egr_valid     out    1      sys_clk    egr_data holds a sample
egr_ready     in     1      sys_clk    the compressor takes the sample in this cycle
egr_first     out    1      sys_clk    with egr_valid, the first sample of a half aperture
egr_last      out    1      sys_clk    with egr_valid, the last sample of a half aperture
============  =====  =====  =========  ==================================================

1.4 DFI port
------------

The DFI ports are timed on sys_clk. The PHY is a 1:1 SDR interface with one
command per cycle.

==================  =====  =====  =========  ============================================
Name                Dir    Width  Clock      Description
==================  =====  =====  =========  ============================================
dfi_address         out    13     sys_clk    row, or column on [9:0], or all banks on [10]
dfi_bank            out    2      sys_clk    bank
dfi_cs_n            out    1      sys_clk    chip select, active low
dfi_ras_n           out    1      sys_clk    command, active low
dfi_cas_n           out    1      sys_clk    command, active low
dfi_we_n            out    1      sys_clk    command, active low
dfi_cke             out    1      sys_clk    clock enable
dfi_wrdata          out    72     sys_clk    write data in [63:0], check bits in [71:64]
dfi_wrdata_en       out    1      sys_clk    dfi_wrdata is valid
dfi_rddata_en       out    1      sys_clk    read data expected CL cycles later
dfi_rddata          in     72     sys_clk    read data, same arrangement as dfi_wrdata
dfi_rddata_valid    in     1      sys_clk    dfi_rddata holds a read beat
dfi_init_start      out    1      sys_clk    PHY initialisation request
dfi_init_complete   in     1      sys_clk    PHY is ready
==================  =====  =====  =========  ============================================

1.5 AXI4-Lite port
------------------

The AXI4-Lite ports are timed on cfg_clk. The port has no protection inputs.

============  =====  =====  =========  ==================================================
Name          Dir    Width  Clock      Description
============  =====  =====  =========  ==================================================
axi_awaddr    in     8      cfg_clk    write byte address
axi_awvalid   in     1      cfg_clk    write address valid
axi_awready   out    1      cfg_clk    write address taken
axi_wdata     in     32     cfg_clk    write data
axi_wstrb     in     4      cfg_clk    byte strobes
axi_wvalid    in     1      cfg_clk    write data valid
axi_wready    out    1      cfg_clk    write data taken
axi_bresp     out    2      cfg_clk    write response, always OKAY (00)
axi_bvalid    out    1      cfg_clk    write response valid
axi_bready    in     1      cfg_clk    write response taken
axi_araddr    in     8      cfg_clk    read byte address
axi_arvalid   in     1      cfg_clk    read address valid
axi_arready   out    1      cfg_clk    read address taken
axi_rdata     out    32     cfg_clk    read data
axi_rresp     out    2      cfg_clk    read response, always OKAY (00)
axi_rvalid    out    1      cfg_clk    read data valid
axi_rready    in     1      cfg_clk    read data taken
============  =====  =====  =========  ==================================================

1.6 Pins on the notch
---------------------

The ing\_ pins and both sample clocks lie on the two inner faces of the
notch (specification, Section 6.2). Each pin on a notch face is placed
0.3 um inside the face, which is more than the 0.21 um spacing of Metal2
and Metal3, so that the router's check does not read the outside of the L
as a short against the pin. The abstract carries these pins at that position, and
the receive block in the notch connects to them 0.3 um inside the face.

2. Timing budgets
=================

2.1 Functional modes
--------------------

The budgets below hold in FUNC_S and FUNC_W at every corner. A delay range
from 0 is counted from the mean clock arrival at the port registers, and the
block keeps the rest of the period. The ingest delay is a fixed launch offset
of the digitizer receive block, so it is counted from the sample clock pin and
its minimum equals its maximum. That is why ing_clk has an insertion delay
target of 3.0 ns, under the smaller offset.

=========  ==========  ===============  ===============  ============  ========  ======
Ports      Clock       Input (ns)       Output (ns)      Counted from  Driver    Load
=========  ==========  ===============  ===============  ============  ========  ======
dfi\_      sys_clk     0 to 4.0         0 to 4.0         mean arrival  buf_4     20 fF
egr\_      sys_clk     0 to 5.0         0 to 5.0         mean arrival  buf_4     50 fF
ing\_      smp_clk_s   3.6                               clock pin     buf_4
ing\_      smp_clk_w   5.8                               clock pin     buf_4
axi\_      cfg_clk     0 to 9.0         0 to 9.0         mean arrival  buf_4     50 fF
scan\_     sys_clk     0 to 4.0         0 to 4.0         mean arrival  buf_4     50 fF
clocks                                                                 buf_4
=========  ==========  ===============  ===============  ============  ========  ======

Every input, the clocks included, is driven by sg13g2_buf_4, the kit's buffer
of drive 4. It is a typical driver for a neighbour's output register and
keeps under the drive of 8 allowed at a block pin. Each output load is the
wire to the receiver plus its input, at about 0.17 fF per um of Metal2 to
Metal5. The PHY adjoins the south edge, so a DFI pin reaches the PHY's
register through about 100 um of wire, 20 fF with the pin. The egress
compressor is across the die and the AXI fabric is distant, and the chip
repeats such long nets, so these pins see at most about 270 um of wire to the
first repeater and its input, 50 fF. scan_out is loaded like the distant
interfaces.

Release 1.2 keeps every budget in nanoseconds. At its 8 ns sys_clk the
block's own share of each DFI, egress and scan path is therefore 2 ns
shorter than in 1.1, and of each AXI path 4 ns shorter, while the
neighbour's share is unchanged.

In function the chip neither drives scan_in nor reads scan_out, but both are
timed against sys_clk so that every chain end keeps a driver and a hold
check. The 4.0 ns budget covers the chip's test multiplexers, which lie
beside the block.

2.2 Shift mode
--------------

In SHIFT, scan_mode and scan_en are 1 by case analysis, every clock root
carries scan_clk, and the tester holds the reset inputs inactive (1). The
constraints still time the resets as tester inputs, like every other input
but the clocks, scan_mode and scan_en. The scan data ports have the budgets
below.

=========  ==========  ===============  ===============  ============  ========  ======
Ports      Clock       Input (ns)       Output (ns)      Counted from  Driver    Load
=========  ==========  ===============  ===============  ============  ========  ======
scan_in    scan_clk    0 to 10.0                         mean arrival  buf_4
scan_out   scan_clk                     0 to 10.0        mean arrival            50 fF
=========  ==========  ===============  ===============  ============  ========  ======

A quarter of the 40 ns period is given to the tester path outside the block
on each side. It covers the chip's test multiplexers and pad delays, and
leaves half the period for the path from a scan pin to its chain end, which
crosses at most the width of the block. The minimum of 0 keeps the hold check
of the first and last chain flops against the mean clock arrival.

2.3 Static and asynchronous inputs
----------------------------------

scan_mode is static in every mode. scan_en is 0 in FUNC_S and FUNC_W and is
not timed there. The reset inputs are asynchronous in function. Each must be
held low for at least four cycles of its domain's clock, which for rst_ing_n
is four cycles of the slower sample clock with both sample clocks running.
All three must be asserted together at power-up. After a sample clock has
stopped during a switch, the recovery of the specification (Section 4.1.1)
holds rst_ing_n for four cycles of smp_clk_s, and the stopped clock must
rest low.

3. Clocks and resets
====================

cfg_clk is sys_clk divided by two with rising edges aligned, so every cfg_clk
rising edge is also a sys_clk rising edge and the paths between the two are
timed at 10 ns (8 ns in release 1.2). smp_clk_s and smp_clk_w are asynchronous to both and to each
other. ing_clk is made inside the block from one of the sample clocks, as
selected by the working copy of MODE.ingest_select, and switches without a
phase shorter than 5.2 ns. The phase is measured at the ingest port registers.

rst_sys_n and rst_cfg_n are asserted and released on edges of their own
clocks, through a two-flop synchronizer. Their effect reaches the ports by the
third rising edge after the pin falls, and ends by the third rising edge after
it rises. rst_ing_n is asserted at once and released through a synchronizer on
ing_clk. In scan_mode the synchronizers are bypassed.

The port state during each reset is given below. No port accepts a transfer
while the logic behind it is in reset.

==============  ===========================================================================
Reset           Port state while asserted
==============  ===========================================================================
rst_sys_n       egr_valid 0, dfi_cs_n 1, dfi_cke 0, dfi_wrdata_en 0, dfi_rddata_en 0,
                dfi_init_start 0, dfi_rddata_valid ignored, ingest samples ignored
rst_cfg_n       axi_awready, axi_wready, axi_arready, axi_bvalid and axi_rvalid 0
rst_ing_n       ingest samples ignored
==============  ===========================================================================

egr_data, egr_first and egr_last are also 0 during rst_sys_n. What each
reset does to the function and to the other domains is given in the
specification.

4. Protocols
============

4.1 Ingest stream
-----------------

A range line is a run of samples that starts with ing_line. Its length is 2N
samples, N being the page size from GEOMETRY. The stream has no back-pressure
and samples may have gaps (ing_valid 0) anywhere. ing_line and ing_frame are
read only with ing_valid, and ing_frame only with ing_line. The port takes
lines only while the block is running, from the first line with ing_frame
after a start or after the ingest side leaves reset. Samples before it are
ignored and not counted.

The port handles lines of the wrong length as follows.

=====================================  ==============================================================
Case                                   Outcome
=====================================  ==============================================================
line longer than 2N                    samples beyond 2N dropped, LINES_CUT incremented
line shorter than 2N                   padded with zero samples to 2N
FIFO full at a sample                  that sample and the rest of its line dropped, each dropped
                                       sample among the line's first 2N counted in SAMPLES_DROPPED,
                                       the line in LINES_DAMAGED, the line padded with zeros after
                                       the last stored sample
line descriptor FIFO full at a line    the whole line dropped, counted in LINES_DAMAGED, and each of
                                       its first 2N samples counted in SAMPLES_DROPPED
FIFO full at the first sample          the line leaves as 2N zero samples
stop during a line                     the line closed at once as a short line, a sample in the
                                       cycle of the stop dropped and not counted
=====================================  ==============================================================

The full thresholds of the data FIFO and the descriptor FIFO are given in
the specification (Section 2.7). A line dropped whole moves the later lines
of its half aperture up by one, which is outside the specification. If that
line carried the frame mark, the mark moves to the next line that is taken.
A line longer than 2N is counted once in LINES_CUT, whether it is taken,
cut or dropped whole, and its samples beyond 2N are never counted in
SAMPLES_DROPPED.

In release 1.2 every sample spends one more sys_clk cycle in the ingest
FIFO, because the FIFO macros are read over two cycles (specification,
Section 8.3). The full thresholds and everything else seen at the ingest
port are those of release 1.1.

4.2 Egress stream
-----------------

egr_valid and egr_ready follow the usual valid/ready rule. Once egr_valid is
1 it stays 1, with egr_data, egr_first and egr_last held, until egr_ready is
1. A half aperture leaves as exactly 2N\ :sup:`2` samples in the order below,
with egr_first on the first and egr_last on the last.

.. code-block:: text

   for g in 0 .. N/4-1                      word group (8 bins)
     for t in 0 .. N/256-1                  block of 256 lines (one egress tile)
       for l in 256t .. 256t+255            line
         for b in 0 .. 7                    bin
           sample (line l, bin 8g+b)

The output is therefore eight interleaved azimuth lines, bins 8g to 8g+7, each
in line order. Lines at or beyond the valid lines of a short half aperture
come out as zero samples. Half apertures leave in the order in which they
were ingested, each once.

4.3 DFI port
------------

The controller drives one command per sys_clk cycle with the encoding below.

====================  =====  =====  =====  =====  ===================================  ====
Command               cs_n   ras_n  cas_n  we_n   dfi_address                          bank
====================  =====  =====  =====  =====  ===================================  ====
deselect              1      x      x      x
NOP                   0      1      1      1
ACTIVE                0      0      1      1      row                                  yes
READ                  0      1      0      1      column [9:0], [10] = 0                yes
WRITE                 0      1      0      0      column [9:0], [10] = 0                yes
PRECHARGE             0      0      1      0      [10] = 1 for all banks               yes
AUTO REFRESH          0      0      0      1
LOAD MODE REGISTER    0      0      0      0      mode value                           00
====================  =====  =====  =====  =====  ===================================  ====

The mode value sets a burst length of 4 (A2:A0 = 010), sequential bursts
(A3 = 0), the CAS latency CL on A6:A4, and single-location write bursts
(A9 = 1), with every other bit 0. It is 0x232 for CL 3 and 0x222 for CL 2.
The controller never uses auto precharge and closes rows with PRECHARGE.

A WRITE carries its data in the same cycle, with dfi_wrdata_en 1, and
dfi_wrdata is valid only then. A READ is a burst of four words at a column
that is a multiple of four. dfi_rddata_en is 1 for four cycles from CL
cycles after the READ. The PHY returns the four beats of every READ in issue
order on dfi_rddata with dfi_rddata_valid, at a latency that the controller
does not know, possibly with gaps between beats and without back-pressure.
The last beat of a READ must be on the pins within 60 cycles of the READ
command. READs are at least four cycles apart, so at most 16 are then
outstanding, which is the depth of the controller's tag FIFO.

Beats are matched to READs in issue order, four to each READ. A READ is
outstanding from the cycle in which it is on the command pins until its
fourth beat has been taken. A beat that arrives while no READ is
outstanding is a stray beat and is dropped. It is not written into the
egress buffer, it leaves the tag FIFO and the beat count as they were, and
its ECC errors are not counted. Every stray beat is counted in STRAY_BEATS
(Section 5.6) at the edge at which a beat that is taken would be written
into the egress buffer.

rst_sys_n empties the tag FIFO, and no READ is issued again before an apply
has initialised the SDRAM. A beat that the PHY still returns after the
reset is therefore dropped and counted. The first beat sampled after the
reset is the one at the third rising edge of sys_clk after rst_sys_n rises.
Beats at earlier edges are ignored and not counted (Section 3).

The PHY must still return exactly four beats per READ. An extra beat that
arrives while a later READ is outstanding cannot be told apart from that
READ's first beat, and is taken as such.

Every word carries Hsiao (72,64) check bits in [71:64]. Data bit i has a
column of eight bits, and check bit j is the XOR of the data bits whose
column has bit j set. Columns 0 to 55 are the 56 bytes of weight 3 in
ascending order (0x07, 0x0B, 0x0D, ...), and columns 56 to 63 are 0x1F,
0x3E, 0x7C, 0xF8, 0xF1, 0xE3, 0xC7 and 0x8F, so every check bit covers 26
data bits. A syndrome equal to a column, or with exactly one bit set, is a
single error and is corrected. Any other nonzero syndrome is uncorrectable,
and the data is passed unchanged. The ECC counters change one cycle after the
corrected word is registered (Section 5.6).

The controller keeps the SDRAM timing of the working copies (TIMING0,
TIMING1, REFRESH) and the rules below, in cycles, each counted from the
first command. A pair is held to the value in force when its first command
is issued. A timing field of 0 or 1 is kept as 1. A cas_latency of 2
gives CL 2, and any other value is timed as CL 3 but written to the mode
register as it stands, so only 2 and 3 may be used.

=====================================  ===================================================
Between                                Rule
=====================================  ===================================================
ACTIVE and READ or WRITE, one bank     at least t_rcd
ACTIVE and PRECHARGE, one bank         at least t_ras
ACTIVE and ACTIVE, one bank            at least t_rc
ACTIVE and ACTIVE, two banks           at least t_rrd
PRECHARGE and ACTIVE, one bank         at least t_rp
WRITE and PRECHARGE, one bank          at least t_wr
READ and PRECHARGE, one bank           at least 4, so that no burst is cut
READ and READ                          at least 4, so that no burst is cut
READ and WRITE                         at least CL + 5, one idle cycle after the last beat
AUTO REFRESH and any command           at least t_rfc, every bank precharged before it
LOAD MODE REGISTER and any command     at least 2
=====================================  ===================================================

One AUTO REFRESH is issued per refresh_interval cycles on average. A refresh
may be postponed, but the number issued is never more than eight behind the
number of intervals that have ended.

The SDRAM is initialised at the first apply after rst_sys_n, in this order.
dfi_init_start is set to 1. dfi_cke rises and dfi_init_start falls at the
same sys_clk edge, the second after the first edge that samples
dfi_init_complete at 1, counting from the edge before dfi_init_start rises.
A PHY that already holds dfi_init_complete high therefore sees
dfi_init_start high for one cycle. init_wait + 1 cycles after dfi_cke rises
come PRECHARGE ALL, t_rp, AUTO REFRESH, t_rfc, AUTO REFRESH, t_rfc and LOAD MODE
REGISTER. Two cycles later STATUS.sdram_ready is set. Every later apply
issues PRECHARGE ALL, waits t_rp, loads the mode register and sets
sdram_ready two cycles later.

4.4 AXI4-Lite port
------------------

The port follows AXI4-Lite. The write address and the write data are taken
independently, in either order or together, and held. Once both are held
the register is written and axi_bvalid rises at the same clock edge, so a
read whose address is taken after the write response returns the new
value. A new write is written only after the previous response has been
taken. A read returns its data in the cycle after its address is taken, and
one read is in progress at most. Every response is OKAY. Only byte
addresses that are a multiple of four are mapped. A write is applied only
to the bytes whose strobe is 1, and bits of axi_wdata outside every field
are not used. The clear of an error counter is the exception, and ignores
both (Section 5.6). Writes to read-only or unmapped addresses have no
effect, and reads of unmapped addresses return 0. The ready outputs are low
during rst_cfg_n and in the first cfg_clk cycle after it.

5. Registers
============

5.1 Map
-------

The registers are 32 bits wide at the byte addresses below. Staged registers
are held in the register file and take effect only when an apply copies them
into the working copies. Reserved bits read 0.

=======  =================  ======  ==========================================
Address  Name               Access  Content
=======  =================  ======  ==========================================
0x00     ID                 RO      block identifier
0x04     CTRL               WO      apply, start and stop commands
0x08     STATUS             RO      configuration and run state
0x0C     MODE               RW      ingest clock select, staged
0x10     GEOMETRY           RW      page size, staged
0x14     TIMING0            RW      SDRAM row timing, staged
0x18     TIMING1            RW      SDRAM write, refresh and CAS timing, staged
0x1C     REFRESH            RW      refresh interval, staged
0x20     INIT_WAIT          RW      initialisation wait, staged
0x24     ECC_CORRECTED      WC      single-bit errors corrected
0x28     ECC_UNCORRECTABLE  WC      double-bit errors detected
0x2C     SAMPLES_DROPPED    RO      samples dropped with the FIFO full
0x30     LINES_DAMAGED      RO      lines cut short by a full FIFO
0x34     LINES_CUT          RO      lines longer than 2N
0x38     FRAMES             RO      frames started at the ingest port
0x3C     APERTURES_IN       RO      half apertures closed
0x40     APERTURES_OUT      RO      half apertures fully output
0x44     STRAY_BEATS        WC      read beats with no READ outstanding
=======  =================  ======  ==========================================

Addresses 0x48 to 0xFC are unmapped. WC marks a counter that reads its
count and is cleared by a write of any value. In release 1.0 the three WC
counters are RO.

5.2 ID (0x00)
-------------

ID holds one constant.

=======  ======  ======  ============  ================================
Bits     Field   Access  Reset         Description
=======  ======  ======  ============  ================================
[31:0]   id      RO      0x43544D01    block identifier
=======  ======  ======  ============  ================================

ID reads the same in every release. Software tells release 1.5 from
release 1.4 by STATUS bit 30 (Section 5.4).

5.3 CTRL (0x04)
---------------

CTRL issues commands and reads 0. Writing 1 to a bit issues the command and
writing 0 does nothing. A command is taken by the sys_clk domain within one
cfg_clk cycle, and is taken only in the state given below. A command that is
not taken is dropped. An apply that is dropped sets apply_error. A start or
stop that is dropped sets no flag in release 1.4 and earlier, and sets
start_error or stop_error in release 1.5 (Section 5.4).

=====  ======  ======  =====  ==========================================================
Bit    Field   Access  Reset  Description
=====  ======  ======  =====  ==========================================================
[0]    apply   WO      0      copy the staged registers into the working copies, only
                              while idle, and initialise the SDRAM (Section 4.3)
[1]    start   WO      0      start the ingest, only with config_valid, sdram_ready and
                              idle all 1, and not in the cycle of an apply or the two
                              sys_clk cycles after it
[2]    stop    WO      0      stop the ingest, closing a line in progress at once as a
                              short line (Section 4.1), and read out every half
                              aperture not yet output, only while running
=====  ======  ======  =====  ==========================================================

5.4 STATUS (0x08)
-----------------

STATUS shows the sys_clk domain's state, read through timed paths. The reset
values are those after rst_sys_n, so STATUS reads 0x10 after reset in
release 1.4 and earlier and 0x4000_0010 in release 1.5. Bits 29 to 31 are
reserved and read 0 in release 1.4 and earlier.

=====  ===============  ======  =====  ===========================================================
Bit    Field            Access  Reset  Description
=====  ===============  ======  =====  ===========================================================
[0]    config_valid     RO      0      an apply has been taken since rst_sys_n
[1]    sdram_ready      RO      0      the SDRAM is initialised and its mode register loaded
[2]    running          RO      0      the ingest is started
[3]    draining         RO      0      a stop has been taken and half apertures are still
                                       being output
[4]    idle             RO      1      neither running nor draining. It can rise while the
                                       last two samples still wait for egr_ready
[5]    apply_error      RO      0      an apply arrived while not idle and was ignored, cleared
                                       by the next apply that is taken
[6]    ing_clk_source   RO      0      the sample clock that ing_clk carries, 0 smp_clk_s,
                                       1 smp_clk_w, as the mux has switched
[7]    command_pending  RO      0      a CTRL command has not yet been taken by the sys_clk
                                       domain. It reads 1 only for a command that rst_sys_n
                                       holds back (Section 6), since any other is taken before
                                       the next cfg_clk edge after its write
[29]   start_error      RO      0      release 1.5: a start was seen and not taken, cleared by
                                       the next start that is taken
[30]   revision         RO      1      release 1.5: reads 1, where release 1.4 and earlier read
                                       0
[31]   stop_error       RO      0      release 1.5: a stop was seen and not taken, cleared by
                                       the next stop that is taken
=====  ===============  ======  =====  ===========================================================

A start is not taken while running or draining, before the first apply,
while the SDRAM is initialised, or in the write of an apply that is taken.
A stop is not taken unless the block is running. rst_sys_n clears both
flags. An apply, a command of the other kind and rst_cfg_n leave them as
they are. A STATUS read taken at the edge of the CTRL write's response
returns the flags as they were, and one taken at the next cfg_clk edge
returns them as the command left them, as for apply_error. The outcomes of
a start and a stop together, and of commands at the end of rst_sys_n, are
given in Section 6.

5.5 Staged registers (0x0C to 0x20)
-----------------------------------

The staged registers are listed below. Each is reset by rst_cfg_n alone. Its
working copy is reset to the same value by rst_sys_n alone and is loaded only
by an apply that is taken. All timing fields are in sys_clk cycles. Release
1.2 resets the timing fields to the cycles of the default timing at 8 ns
(specification, Section 8.2), given in the last reset column.

=========  =======  =================  ======  ========  ========  =========================================
Register   Bits     Field              Access  Reset     Reset     Description
                                               1.0, 1.1  1.2
=========  =======  =================  ======  ========  ========  =========================================
MODE       [0]      ingest_select      RW      0         0         0 smp_clk_s (strip), 1 smp_clk_w (wide)
GEOMETRY   [1:0]    page_code          RW      3         3         page size N = 256 << page_code
TIMING0    [4:0]    t_rcd              RW      2         3         ACTIVE to READ or WRITE
TIMING0    [12:8]   t_rp               RW      2         3         PRECHARGE to ACTIVE
TIMING0    [20:16]  t_ras              RW      5         7         ACTIVE to PRECHARGE
TIMING0    [28:24]  t_rc               RW      7         9         ACTIVE to ACTIVE, one bank
TIMING1    [4:0]    t_wr               RW      2         3         write data to PRECHARGE
TIMING1    [12:8]   t_rrd              RW      2         3         ACTIVE to ACTIVE, two banks
TIMING1    [20:16]  t_rfc              RW      7         9         AUTO REFRESH to any command
TIMING1    [26:24]  cas_latency        RW      3         3         CL, 2 or 3
REFRESH    [15:0]   refresh_interval   RW      780       975       mean cycles between refreshes.
                                                                       Release 1.6 keeps moving data from
                                                                       t_rfc + max(t_rcd + max(t_wr, 4) +
                                                                       t_rp, t_ras + t_rp, t_rc) up, one
                                                                       more for each of t_rfc and t_rcd
                                                                       below 2 (19 at the 1.2 reset values)
INIT_WAIT  [15:0]   init_wait          RW      20000     25000     cycles from dfi_cke to PRECHARGE ALL,
                                                                       less one
=========  =======  =================  ======  ========  ========  =========================================

Only CAS latencies of 2 and 3 are supported. The timing registers read as
below after reset.

==========  ===========  ===========
Register    1.0, 1.1     1.2
==========  ===========  ===========
TIMING0     0x07050202   0x09070303
TIMING1     0x03070202   0x03090303
REFRESH     0x0000030C   0x000003CF
INIT_WAIT   0x00004E20   0x000061A8
==========  ===========  ===========

At 8 ns the 1.1 values fall short of every minimum of the default timing,
so software that writes these registers on release 1.2 must write the 1.2
values or slower ones.

5.6 Counters (0x24 to 0x44)
---------------------------

The counters are 16 bits wide in bits [15:0], and bits [31:16] read 0. Each
is reset by the reset of the domain that counts it, never by rst_cfg_n. The
counters and their behaviour in release 1.1 are listed below.

==================  =========  =========  ======  =======  ===================================================
Register            Domain     Reset by   Full    Write    Counts
==================  =========  =========  ======  =======  ===================================================
ECC_CORRECTED       sys_clk    rst_sys_n  holds   clears   read words with a single-bit error, corrected
ECC_UNCORRECTABLE   sys_clk    rst_sys_n  holds   clears   read words with a double-bit error, passed as read
STRAY_BEATS         sys_clk    rst_sys_n  holds   clears   read beats dropped with no READ outstanding
SAMPLES_DROPPED     ing_clk    rst_ing_n  wraps   ignored  samples dropped for a full FIFO or descriptor FIFO
LINES_DAMAGED       ing_clk    rst_ing_n  wraps   ignored  lines with a dropped sample, and lines dropped whole
LINES_CUT           ing_clk    rst_ing_n  wraps   ignored  lines longer than 2N
FRAMES              ing_clk    rst_ing_n  wraps   ignored  frame marks at line starts, dropped lines included
APERTURES_IN        sys_clk    rst_sys_n  wraps   ignored  half apertures closed
APERTURES_OUT       sys_clk    rst_sys_n  wraps   ignored  egr_last samples taken by egr_ready
==================  =========  =========  ======  =======  ===================================================

The three error counters saturate. Each event adds one until the count
reaches 0xFFFF, where it holds, so a count of 0xFFFF means at least 65,535
events since the last clear or reset. A write to the counter's address clears it
whatever the data and the write strobes, and its response is OKAY like
that of every write. A write to any other address clears none of them. The
edges at which a clear acts and the count that it leaves, 0 in release 1.4
and earlier and 0 or 1 in release 1.5, are given in Section 6. In release
1.0 the error counters wrap to 0 like the others, and writes to them are
ignored.

The other six counters wrap in both releases. FRAMES, APERTURES_IN and
APERTURES_OUT count progress modulo 2\ :sup:`16`. SAMPLES_DROPPED,
LINES_DAMAGED and LINES_CUT still wrap in release 1.1, which is a known
limit, because they count in ing_clk and a clear would need a new
synchronizer into that domain.

Every error counter takes an event at the second sys_clk rising edge after
the edge that samples its beat from the pins. ECC events are not counted on
beats that are masked because they belong to lines beyond the valid lines,
nor on stray beats. The ingest counters cross into cfg_clk in Gray code, so
a read returns a value at most three cfg_clk cycles old. A read that meets
rst_ing_n may return any value.

6. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is
given below. Where the order is free, the bench must accept either.

===============================================  ==========================================================
Case                                             Outcome
===============================================  ==========================================================
AXI read and write of one register in one cycle  the read returns the value before the write, except
                                                 that a read of an error counter whose address is taken
                                                 at the edge at which axi_bvalid rises for a write that
                                                 clears it returns the count after the clear edge. That
                                                 is 0 in release 1.4 and earlier, and in release 1.5 it
                                                 is 1 with an event at the clear edge and 0 without
AXI read of a counter while it counts            order free, the value before or after the count
clear of an error counter and an event,          the clear is applied at two sys_clk rising edges, the
release 1.4 and earlier                          one at which axi_bvalid rises and the one before it,
                                                 and wins at both. An event that the counter would take
                                                 at either edge is lost. The first event counted after
                                                 the clear is one taken at the sys_clk edge after the
                                                 one at which axi_bvalid rises
clear of an error counter and an event,          the clear is applied at one sys_clk rising edge, the
release 1.5                                      clear edge, which is the one before the edge at which
                                                 axi_bvalid rises. There the count becomes 1 with an
                                                 event and 0 without, and at the edge of axi_bvalid the
                                                 counter counts as usual. A read after the clear returns
                                                 the events from the clear edge on
read of an error counter and then a clear of it  the events counted from the edge that takes the read's
                                                 address to the edge before the clear edge are lost, in
                                                 every release. With the read and the write taken at one
                                                 cfg_clk edge, only the events of that edge are lost
clears in back-to-back writes                    a write is made only after the previous response has
                                                 been taken, so the clear edges are at least four
                                                 sys_clk edges apart and each clear acts on its own
read and write of one SDRAM location             the write of line l of half aperture h is enqueued only
                                                 after every read of word group floor(l/4) of h-2. A
                                                 request waits to enter the queue while it holds one of
                                                 the other kind to its bank and row, so the read always
                                                 returns the data of h-2
ingest write and egress read ready in one cycle  the write is enqueued first
read hits and write hits waiting together        the bus keeps its direction, and write hits get it after
                                                 48 cycles of waiting, read hits after 192. In release
                                                 1.6 a hit waits only once its bank is ready
two reads or two writes of one SDRAM location    do not occur within one half aperture
refresh due during a burst                       the burst completes, then every bank is precharged and
                                                 AUTO REFRESH issued. No queued request is lost or
                                                 reordered against another to its bank and row
reads of a tile and egress buffer space          reads are enqueued only into a reserved free tile, so no
                                                 read waits in the queue for buffer space
apply while running or draining                  ignored, working copies unchanged, apply_error set
apply and start in one CTRL write                apply is taken and start is dropped. Release 1.5 sets
                                                 start_error
start and stop in one CTRL write, release 1.4    each is taken on its own condition, and at most one
and earlier                                      of them is taken
start and stop in one CTRL write, release 1.5    while idle with a start that can be taken, the start
                                                 is taken and stop_error is set. While running, the
                                                 stop is taken and start_error is set. In any other
                                                 state, or with an apply that is taken, neither is taken
                                                 and both flags are set
start or stop while another command is pending   each command has its own toggle, so both are taken in the
                                                 cycle the sys_clk domain sees them, each on its own
                                                 condition. A command is pending for one cfg_clk cycle at
                                                 most, less than an AXI write takes
start while the SDRAM is being initialised       dropped, start must be written again once sdram_ready is 1.
                                                 Release 1.5 sets start_error
command written while rst_sys_n is asserted      dropped, and no flag is set in any release. In release
                                                 1.6 command_pending reads 0 in the reset until a
                                                 command is written, then 1 until the reset ends or
                                                 rst_cfg_n is asserted. In release 1.5 and earlier it
                                                 shows throughout the reset whether any command bit has
                                                 been written 1 an odd number of times since power-up
                                                 or since rst_cfg_n was last asserted within rst_sys_n,
                                                 so it can read 1 before any command is written and 0
                                                 after one
command answered at the first or second sys_clk  dropped, because the sys_clk domain loads its copy of the
edge after rst_sys_n rises                       command toggles at the third edge with every command
                                                 masked. No flag is set in any release. A command
                                                 answered at the third edge or later is seen
rst_cfg_n during an AXI transfer                 the transfer is abandoned and the master starts it again
                                                 after the reset. Staged registers return to their reset
                                                 values, whether or not the write took effect. The reset
                                                 issues no command and leaves running traffic untouched,
                                                 and in release 1.5 start_error and stop_error as well
rst_sys_n during egress and DFI traffic          egr_valid falls without egr_ready, and the half aperture
                                                 in progress is lost. Issued reads are abandoned and the
                                                 PHY drops their beats. A beat that still arrives after
                                                 the reset is dropped and counted in STRAY_BEATS. The
                                                 SDRAM is deselected with dfi_cke 0 and is initialised
                                                 again at the next apply. The error counters, and in
                                                 release 1.5 start_error and stop_error, return to 0
rst_sys_n during ingest traffic                  the FIFO is cleared on both sides and the ingest waits for
                                                 a new apply, start and ing_frame
rst_ing_n during a line                          the line in progress, which may already be partly
                                                 delivered, is completed with zeros and the
                                                 current half aperture is closed with the lines received so
                                                 far. Lines still in the FIFO are discarded, the FIFO is
                                                 cleared on both sides, and the ingest restarts at the next
                                                 ing_frame. A frame line that starts before the FIFO
                                                 clear handshake has ended is ignored whole. The
                                                 handshake ends after ing_clk has restarted and the read
                                                 side has completed the line in progress
transfer in the first cycle after a reset ends   held off by the ready outputs (AXI, egress) or ignored
                                                 (ingest) until the domain is out of reset and, for the
                                                 ingest, until the next ing_frame
===============================================  ==========================================================
