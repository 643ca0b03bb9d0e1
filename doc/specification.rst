==============================
Pelister-CTM specification
==============================

Pelister-CTM is the corner-turn memory controller between the range and
azimuth compressors of a SAR imaging processor. It takes range lines from
the digitizer side, stores them in an external 72-bit SDR SDRAM through the
chip's memory PHY, and returns them as azimuth lines. It is one flat block,
``pelister_ctm``, in IHP SG13G2 at 100 MHz (slow corner, 1.08 V, 125 C), with
eight SRAM macros and about 31,000 cells. The ports and registers are given
in the Pelister-CTM interface document, and the review findings in the
Pelister-CTM design review.

The transpose follows "The Structure and Implementation of the Two-Frame
Corner Turn Memory (CTM) in Real Time Imaging of SAR" (Lu Shi-xiang, Han Song
and Wang Yan-fei, 2005), Section 3.2 and Figure 4.

1. Data flow
============

A sample is 32 bits, I in [15:0] and Q in [31:16]. An SDRAM word holds two
samples of adjacent range bins of one line, bin 2w in [31:0] and bin 2w+1 in
[63:32] of word w, with 8 check bits beside them. Samples pass through the
units below in this order.

======================  =========  ================================================================
Unit                    Clock      Function
======================  =========  ================================================================
ingest port             ing_clk    port registers, line and frame markers, long-line cut, counters
ingest FIFO             ing_clk,   4,096 samples in four two-port 1024x32 macros with Gray pointers,
                        sys_clk    a descriptor FIFO of 8 lines (sample count, frame flag), zero fill
address generator       sys_clk    page state, write and read sequences, interlock, tile reservation
SDRAM controller        sys_clk    queue of QUEUE_DEPTH entries, scheduler, bank timers, refresh,
                                   initialisation, DFI command and write data registers
ECC encoder, decoder    sys_clk    Hsiao (72,64) SEC-DED
read path               sys_clk    DFI read data register, correction, egress buffer write
egress buffer           sys_clk    two tiles of 2,048 samples in four single-port 512x64 macros
egress stream           sys_clk    32-bit valid/ready stream, eight interleaved azimuth lines
register file           cfg_clk    AXI4-Lite slave, staged registers, counters
control                 sys_clk    working copies, apply, start and stop
clock and reset unit    all        glitch-free ing_clk mux, shift-mode muxes, reset synchronizers
======================  =========  ================================================================

QUEUE_DEPTH is 32 as planned and is set within 16 to 48 at trial synthesis to
come nearest 31,000 cells. The throughput figure is measured at the chosen
depth.

2. Transpose scheme
===================

2.1 Pages
---------

A page holds one half aperture of N lines of N words (2N range bins), with N
= 256 << page_code from GEOMETRY, so 256 to 2,048. The largest page is
4,096 bins by 2,048 lines. Two pages, P0 and P1, take 2N\ :sup:`2` words. The
page is square in words because the in-place scheme alternates its write
order only for a square page (the case of Figure 4 of the reference).

2.2 Address map
---------------

A tile is one SDRAM row of 1,024 columns. In layout R, tile (g, t) holds word
group g (words 4g to 4g+3) of lines 256t to 256t+255. The SDRAM address of
word (line l, word w) of page p in layout R is given below.

===========  ======================================================
Field        Value
===========  ======================================================
g            w >> 2
t            l >> 8
bank         (g + t) mod 4
row          p (N\ :sup:`2`/4096) + t (N/16) + (g >> 2)
column       4 (l mod 256) + (w mod 4)
===========  ======================================================

Layout A stores word (l, w) where layout R stores word (line w, word l),
which is the transpose. Consecutive row visits of every sequence fall in
different banks. The SDRAM has 4 banks of 8,192 rows, so the two largest
pages use 2,048 rows of each bank. The four access sequences are as follows.

==========================  ======================================  ======================================
Sequence                    Layout R                                Layout A
==========================  ======================================  ======================================
ingest writes one line      4 words in each of N/4 rows             256 words in each of N/256 rows
egress reads one tile       one whole row, 256 bursts of 4          4 bursts in each of 64 rows
==========================  ======================================  ======================================

Writes are single words (single-location write bursts), so a write may go
to any column of an open row. Reads are bursts of four at a column that is a
multiple of four. Each read carries a 16-bit tag {zero_mask[3:0], stride4,
tile, base[9:0]} through the queue, and beat i goes to buffer address base + i
(layout R) or base + 4i (layout A). SDRAM order and output order are
therefore independent.

2.3 Egress tiles and output order
---------------------------------

An egress tile holds 256 lines of one word group, 1,024 words. Tile 0 is
ram0 and ram1, tile 1 is ram2 and ram3, and word address bit 9 selects the
macro within a tile. Word (l, w) of a tile is at buffer address
4 (l mod 256) + (w mod 4), and the stream reads addresses 0 to 1,023, low
sample first, which gives the output order of the interface document
(Section 4.2). Tiles move through FREE, RESERVED (reads being queued), FULL
(all 1,024 beats written), STREAMING and back to FREE, in strict ping-pong
order. The address generator and the egress buffer both start at tile 0
after reset and after a drain, so they agree on the tile without passing
it. A read is queued only after its whole tile has been reserved, so no read
waits in the queue for buffer space.

2.4 Page sequence
-----------------

Half aperture h, counted from 0 after reset or after a stop has drained,
goes to page h mod 2. Each page has its own layout bit: its first half
aperture is written in layout R and every later one in the other layout than
the page's previous one. A page is therefore rewritten in place, in the
layout in which the egress reads its old contents, and line l of the new
data lands exactly where word group floor(l/4) of the old data lay.

The egress reads half apertures in order, each once, and may start on h once
the last write of h has been queued, because the queue keeps the order of a
read and a write to one bank and row. The ingest may queue the writes of
line l of h (h >= 2) only once every read of word group floor(l/4) of h-2 has
been queued. This is the interlock. Half apertures 0 and 1 are written
without reads. The sequence, the page parity and the layouts run on across
frames, so ing_frame only marks the output and the counters.

2.5 Egress lead
---------------

The lead is the time from the egress reserving the first tile of h to the
first sample of h+2 at the ingest. At equal rates it is one page,
4N\ :sup:`2` cycles, and the interlock does not bind. When the egress falls
behind, the interlock holds each line until its word group has been read, so
the ingest trails the reads by at least one word group. The FIFO then
absorbs the wait. The smallest lead with which the FIFO never overflows, and
the lag that the page absorbs, were derived with the reference model for
every N (ingest at one sample every two cycles, egress streaming at the same
rate, a tile read in 1,366 cycles plus 16 of latency). They are given below.

======  =================  ===================  ======================  ===================
N       Lead at equal      Smallest lead        Smallest lead           Lag absorbed
        rates (cycles)     (cycles)             (word groups)           (cycles)
======  =================  ===================  ======================  ===================
256     262,147            -7,935               -1.94                   270,082
512     1,048,579          -6,553               -0.80                   1,055,132
1024    4,194,307          1,639                0.10                    4,192,668
2048    16,777,219         18,023               0.55                    16,759,196
======  =================  ===================  ======================  ===================

A word group of the ingest is 16N cycles. A negative lead means that the
FIFO covers the wait even if the egress starts after the ingest. At N = 2048
the smallest lead is about 16N - 16,384 cycles plus the first tile's read,
because the last tile of group g can be reserved only when the tile two
before it has been streamed. The lead is kept by the page sequence itself, since the
egress starts a page a whole page ahead of its rewrite. The model also holds
the egress of h = 0 back by exactly the absorbed lag and sees the FIFO reach
4,096 samples with the interlock at one word group, and overflow one cycle
later.

2.6 Frames, short half apertures and stop
-----------------------------------------

A line with the frame mark starts a new half aperture. If the current one
holds k lines, 0 < k < N, it is closed with valid_lines = k. A fifo_clear
after rst_ing_n closes it the same way. A closed short half aperture is read
out whole, and lines at or beyond valid_lines leave as zero samples. Their
beats are masked by zero_mask in the read path, and ECC events on masked
beats are not counted. A half aperture with no lines is never created.

The stop command stops the ingest at the next line boundary (a line in
progress is closed as a short line), closes the current half aperture and
reads out every half aperture not yet output. When the address generator
reports drained (the ingest idle, every half aperture closed and read, the
egress buffer empty), control clears draining and sets idle. The page state
is then empty, and the next start begins at h = 0 in layout R from tile 0.

3. Throughput
=============

The block sustains one sample in and one sample out every two sys_clk
cycles, refresh and row changes included. Each sample is written once and
read once, so the SDRAM carries 0.5 words per cycle, half of its peak of one.
The largest geometry at 10,000 lines per second offers 4,096 samples every
100 us, 0.41 samples per cycle.

A refresh costs at most a PRECHARGE ALL, t_rp, the AUTO REFRESH and t_rfc,
10 cycles without data at the default timing. One refresh every 780 cycles
takes 1.3% of the cycles.

Row changes follow from the address map. The reference model counted them
for one pass, in which one half aperture is written and the previous one is
read (4N\ :sup:`2` cycles), for each pair of layouts. The counts below are
for N = 2048. The command load counts READ, WRITE, ACTIVE, PRECHARGE and
refresh commands over the pass, once with each stream keeping its rows open
(what the queue approaches by reordering) and once in arrival order with no
reordering. The data load adds to the 2N\ :sup:`2` data cycles one idle cycle
at every read-to-write turn in arrival order, and the refresh cycles.

=====  ====  ==========  =========  ================  ================  =========
Write  Read  Write ACT   Read ACT   Command load      Command load      Data load
                                    (reordered)       (arrival order)
=====  ====  ==========  =========  ================  ================  =========
R      R     1,048,576   4,096      0.441             0.534             0.575
A      R     16,384      4,096      0.318             0.380             0.575
A      A     16,384      262,144    0.348             0.403             0.575
R      A     1,048,576   262,144    0.471             0.549             0.575
=====  ====  ==========  =========  ================  ================  =========

The worst pair writes layout R while reading layout A. It needs an ACTIVE
every 12.8 cycles on average, so each bank sees one every 51 cycles against
t_rc = 7, and the command bus is loaded to 47% (55% without reordering). The
ratios are the same for every N. The bank rotation lets the next row open
during the current burst, so that row changes cost command slots and not
data cycles. The workload figure measures whether they do.

The testbench measures the figure in the workload run: N = 256, refresh at
the default interval, default timing, the ingest in strip mode offered one
sample every two sys_clk cycles on average (lines of 2N samples back to
back, frames of six half apertures), and the egress always ready. The
ingest figure is the number of sys_clk cycles from the first sample of half
aperture 2 to the last sample of half aperture 5 taken at the ingest,
divided by the samples in them. The egress figure is the number of cycles
from the first to the last output sample of half apertures 1 to 4, divided
by the samples in them. The bench prints ``FIGURE cycles_per_sample X`` with
X the larger of the two, to three decimals, and fails on any lost,
duplicated or wrong sample. The limit is 2.0.

4. Clocks, modes and resets
===========================

4.1 Clocks and modes
--------------------

The clocks are listed below.

==========  ============  ========================================================
Clock       Period (ns)   Source
==========  ============  ========================================================
sys_clk     10.0          port, main domain
cfg_clk     20.0          port, sys_clk divided by 2, rising edges aligned, timed
smp_clk_s   10.416        port, 96 MHz strip-mode sample clock, asynchronous
smp_clk_w   16.666        port, 60 MHz wide-swath sample clock, asynchronous
ing_clk     as selected   generated at the glitch-free mux output
scan_clk    40.0          port, shift only
==========  ============  ========================================================

The glitch-free mux is the cross-coupled form. The strip side's enable rises
only after the select (the working copy ingest_select) has been synchronized
into smp_clk_s and the wide side's enable, also synchronized into smp_clk_s,
is low, and likewise for the wide side. Each source is gated by a
latch-based clock gate (sg13g2_slgcp_1, test enable on scan_en) and the two
gated clocks are ORed. The mux flops are reset through synchronizers on each
sample clock, never on ing_clk, which stops while both enables are low. Each
root (sys_clk, cfg_clk, smp_clk_s, smp_clk_w, and ing_clk after the
glitch-free mux) has a shift-mode mux that selects scan_clk when scan_mode is
1. Clock cells are kit cells behind wrappers.

The three modes share one layout and one set of eight scan chains, as below.

=======  ======================================  =======================================================
Mode     Case analysis                           Clocks timed
=======  ======================================  =======================================================
FUNC_S   scan_mode 0, scan_en 0, select strip    sys_clk, cfg_clk, both sample clocks, ing_clk from
                                                 smp_clk_s
FUNC_W   scan_mode 0, scan_en 0, select wide     sys_clk, cfg_clk, both sample clocks, ing_clk from
                                                 smp_clk_w
SHIFT    scan_mode 1, scan_en 1                  scan_clk on every root
=======  ======================================  =======================================================

The crossings are the FIFO and descriptor FIFO Gray pointers, the FIFO clear
handshake, the running flag into ing_clk, port_stopped into sys_clk, the
ingest select into each sample clock, the ingest counters in Gray code into
cfg_clk and the configuration into ing_clk. The configuration is static
while the ingest is stopped. Every crossing uses the two-flop synchronizer
ctm_sync. The sys_clk and cfg_clk paths are synchronous and timed, and CTRL
commands cross them as toggles.

4.2 Resets
----------

rst_sys_n and rst_cfg_n pass through a two-flop synchronizer with no
asynchronous clear, so both assertion and release fall on edges of their
own clock, and their domains use synchronous resets. rst_ing_n is asserted
at once and released through a synchronizer on ing_clk, because ing_clk can
stop while the mux switches. In scan_mode the synchronizers are bypassed and
the reset pins drive the flops directly. What each reset alone does is given
below.

==========  ===========================================================================================
Reset       Effect
==========  ===========================================================================================
rst_sys_n   Resets all sys_clk logic. The working copies return to their reset values with
            config_valid = 0, the page state is empty, the queue is flushed, the DFI is deselected with
            dfi_cke = 0 and egr_valid is 0. The FIFO is cleared on both sides by handshake, the write
            side released last, and the ingest waits for a new apply and start. Nothing is accepted or
            issued until an apply, which then runs the whole SDRAM initialisation. ECC and aperture
            counters return to 0.
rst_cfg_n   Resets the register file alone. Staged registers return to their reset values and AXI is
            idle and accepts nothing. The command toggles take the sys_clk domain's copies, so the reset
            issues no command. Working copies, the other domains' counters and all traffic are
            untouched.
rst_ing_n   Resets the ingest port and the FIFO write side, and the FIFO is cleared on both sides by
            handshake, the write side released last. The read side completes the line in progress
            with zeros and then signals fifo_clear, which closes the current half aperture with the
            lines received so far. The ingest counters return to 0, and the ingest restarts at the
            next ing_frame if the block is still running.
==========  ===========================================================================================

4.3 Configuration, apply, start and stop
----------------------------------------

The working copies of MODE, GEOMETRY, TIMING0, TIMING1, REFRESH and
INIT_WAIT are one set, in the sys_clk domain. An apply copies the staged
registers into them only while idle (neither running nor draining), sets
config_valid and clears apply_error. An apply at any other time is ignored
and sets apply_error. Start is taken only with config_valid, sdram_ready and
idle, and not in the cycle of an apply or the two cycles after it, because
sdram_ready still shows the state before the apply. Stop is taken only while
running. A command that is not taken is dropped. A command written while the
sys_clk domain is in reset is dropped when that reset ends.

4.4 SDRAM initialisation and refresh
------------------------------------

After the first apply following rst_sys_n, dfi_init_start is held at 1 until
dfi_init_complete is seen, dfi_cke is set to 1, and after init_wait cycles
the controller issues PRECHARGE ALL, waits t_rp, issues two AUTO REFRESH
commands each followed by t_rfc, loads the mode register and sets
sdram_ready two cycles later. Every later apply issues PRECHARGE ALL, waits
t_rp, loads the mode register and sets sdram_ready two cycles later. The
mode register value is given in the interface document (Section 4.3).

One AUTO REFRESH is issued per refresh_interval cycles on average, with every
bank precharged first. A refresh may be postponed by up to eight intervals.

4.5 Scheduler
-------------

The queue holds QUEUE_DEPTH reads and writes. The scheduler picks one command
per cycle from all entries by bank state, row hit and age, and opens the next
bank during the current burst. The pick is split over two cycles. The
row-hit, bank-ready and order vectors are registered from the state at the
start of a cycle, and the pick and the entry multiplexer use them in the
next. The entry picked in the previous cycle is masked and its bank counts
as busy. A write never issues before an older read to the same bank and row,
and a read never before an older write to them. A read is issued only into a
reserved egress tile, so the PHY's read beats, which have no back-pressure,
always have a place. Read data from the dfi_rddata pins is written into the
egress buffer within four cycles (port register, syndrome and correction,
corrected register, SRAM write).

The Murphi models (Section 7) fixed four details that the pick must follow:

- bank-ready means ready in the next cycle, that is, its timer is at most 1
  when registered.
- The conditions shared by all banks, t_rrd and the read-to-write gap of the
  data bus, are taken from their counters in the pick cycle, not registered
  with the vectors.
- From the cycle in which a refresh is pending until t_rfc after its AUTO
  REFRESH, no entry is picked, and the refresh sequence uses the current bank
  state.
- A new entry can be picked two cycles after it is queued at the earliest,
  and a slot freed by a pick is filled from the next cycle.

4.6 ECC
-------

Every word is written with Hsiao (72,64) SEC-DED check bits in
dfi_wrdata[71:64]. The decoder corrects a single-bit error in data or check
bits and counts it in ECC_CORRECTED. A double-bit error is counted in
ECC_UNCORRECTABLE and the data is passed as read. Masked beats are not
counted.

5. Memories
===========

The eight macros are the kit's, each behind a wrapper, and are listed below.

=======================  =================================  ===============  ============================
Instances                Macro                              Size (um)        Use
=======================  =================================  ===============  ============================
u_ingest_fifo.ram0..3    RM_IHPSG13_2P_1024x32_c2_bm_bist   685.49 x 385.37  FIFO, port A ing_clk write,
                                                                             port B sys_clk read
u_egress_buffer.ram0..3  RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34  two egress tiles, sys_clk
=======================  =================================  ===============  ============================

Every signal pin of both macros lies on one long edge. Read access at the
slow corner is 7.4 ns (two-port) and 6.4 ns (single-port), so every read data
bit is registered by a flop in the wrapper next to its pin, and read data is
available two cycles after the address. A_DLY and B_DLY are tied to 1, the
BIST ports are tied off and the bit masks are all ones.

6. Floorplan and clocking
=========================

6.1 Outline
-----------

The macros take 1.657 mm\ :sup:`2` (4 x 264,167 um\ :sup:`2` plus 4 x 150,102
um\ :sup:`2`). The cells after clock tree and repair are estimated at 0.70
mm\ :sup:`2` (31,000 cells at about 22.6 um\ :sup:`2` each). At 52%
utilisation the L-shaped core is (1.657 + 0.70) / 0.52 = 4.53 mm\ :sup:`2`.
The digitizer receive block takes the north-east corner, 35% of the width by
40% of the height, so the L keeps 86% of its bounding rectangle, which is
then 5.27 mm\ :sup:`2`. At 1.5 : 1 that rectangle is 2,812 by 1,875 um. The
outline is set at 2,820 by 1,880 um with a notch of 990 by 750 um, an L of
4.56 mm\ :sup:`2` and 51.7% utilisation. It is frozen at RTL freeze after the
trial layout. No cell, wire or grid shape enters the notch. Where the tools
take no rectilinear die, the die is the rectangle with the notch blocked on
every layer, and the abstract carries the L.

6.2 Placement and pins
----------------------

Units are placed along the data flow, as below.

=====================================  ==========================================================================
Region                                 Contents
=====================================  ==========================================================================
south band, east (under the notch)     FIFO macros as a 2 x 2 block, upper row pins down and lower row pins up
                                       into one horizontal channel holding the FIFO logic. A 40 um gap between
                                       the upper macros brings the ingest bus and ing_clk down from the notch.
strip under the notch face             ingest port registers, glitch-free mux at the inner corner
south band, centre                     DFI port registers over the dfi\_ pins, ECC, queue and scheduler
south band, west                       egress macros in two facing pairs, each pair's pins in one channel that
                                       opens west to the egr\_ pins and east to the ECC decoder
west, upper part                       address generator, register file under the axi\_ pins, clock and reset
                                       unit, scan ports
=====================================  ==========================================================================

The pins are placed by interface: dfi\_ on the south edge under the centre
band, egr\_ on the west edge at the egress channels, ing\_ and both sample
clocks on the two inner faces of the notch with the sample clocks at the
inner corner, and axi\_, sys_clk, cfg_clk, scan_clk, scan\_ and rst\_ on the
north segment.

The FIFO channel holds 128 capture flops, hold cells on 232 live SRAM inputs
and about 1,000 tie cells (33,000 um\ :sup:`2`) and about 1,500 cells of FIFO
logic (34,000 um\ :sup:`2`). At 60% density that is 112,000 um\ :sup:`2`
over the 1,411 um length of the block (two macros and the gap), 79 um of
rows. With a 20 um halo at each macro edge for pin access the channel is
about 120 um wide, and the FIFO block is 2 x 385 + 120 = 891 um high, under
the 1,130 um below the notch. Each egress channel holds 128 capture flops,
about 150 hold cells and 300 tie cells (11,400 um\ :sup:`2`) and the buffer
multiplexers (about 11,000 um\ :sup:`2`). At 60% over 784 um that is 47 um of
rows, so the channel is about 90 um with its halos, and the two pairs stack
to 2 x (2 x 191 + 90) = 945 um.

6.3 Power grid
--------------

The grid has Metal1 rails, Metal5 horizontal straps, which also cross the
macros' Metal4 supply stripes, and TopMetal1 vertical straps, which are the
block's supply pins. Signals route on Metal1 to Metal5. TopMetal2 is left to
the chip. Static IR drop is at most 3% per rail, a share that the chip's own
drop adds to.

6.4 Clock trees
---------------

The insertion delay is the mean arrival at a domain's sinks, macro clock
pins included. Its targets are 2.7 ns for sys_clk and cfg_clk, to balance
with the compressors, and 3.0 ns for ing_clk through the mux in both
functional modes, with the two modes within 0.3 ns of each other. Skew is
at most 0.6 ns in every domain. The natural trees are shorter, so each root
carries a placed delay chain after its shift-mode mux, and none sits ahead
of the glitch-free mux, so that the same trees meet skew in SHIFT. The mux
synchronizer flops get a branch delay that matches them to the ing_clk
sinks. ing_clk leaves the mux at the inner corner of the notch and reaches
the FIFO channel through the gap between the upper macros.

A 96 MHz clock has phases of 5.208 ns, 8 ps above the 5.2 ns rule. The mux
passes only whole phases of one source, and during a switch it holds
ing_clk low, so the rule is checked in the mux simulation at the mux output.
In the layout, cells at the slow corner rise 35 to 38 ps slower than they
fall, which is more than the 8 ps margin. The ing_clk path therefore pairs
cells of opposite skew where needed, and the pulse width at the sinks is
held by the sign-off pulse-width check.

7. Models
=========

7.1 Reference model
-------------------

The Python reference model generates the address map of Section 2.2, the
write sequence of every line and the read sequence of every tile, each from
its own description, for N = 256, 512, 1024 and 2048 over eight half
apertures (four per page, R, A, R, A). It checks that every location is read
before it is rewritten and that every read returns the sample written there
in the output order, and it derives the lead of Section 2.5 and the bus use
of Section 3. It runs all four sizes in full, without sampling, in about 35
seconds. Its output-order function gives the bench the expected order of a
half aperture, short half apertures included. A wrong layout formula or an
interlock one word group short makes it fail.

7.2 Murphi models
-----------------

Two Murphi models check the queue, the scheduler and the interlock at the
smallest size at which requests collide: two pages of two lines of two
words, a word group of one word, two banks with the page as the row, two
queue entries and two egress tiles. A line then rewrites exactly one word
group, a read and a write can wait together for one row, and two rows meet
in one bank.

The message model has the address generator, queue, scheduler, bank table,
refresh, SDRAM, PHY return and egress buffer as agents, with any
interleaving. A command that a bank's state does not expect, a beat for a
tile that is not reserved, or a second beat for one buffer word is an error.
The pipeline model runs the scheduler cycle by cycle with the registered
vectors, the mask of the previous pick, bank timers, t_rrd, the data-bus
gap and refresh. Both check ownership (no rewrite before the read, no read
of an unwritten location), data (every read returns the half aperture that
the egress expects), order (no access passes an older access of the other
kind to its bank and row) and deadlock. The results are given below.

==================================  =========  ========  =====================================
Model                               States     Time (s)  Result
==================================  =========  ========  =====================================
messages                            1,506,673  14        no error, liveness proved
messages, no order rule             273        0         order error
scheduler                           3,694,264  55        no error
scheduler, no R3 mask               41         0         an entry picked again after it issued
scheduler, no order rule            906        0         order error
scheduler, global terms registered  26         0         ACTIVE before t_rrd
scheduler, data-bus gap registered  1,564      0         WRITE cuts a read burst
==================================  =========  ========  =====================================

The models found the following, and their cases are tests of the bench.

- The interlock must count the egress as past h-2 when it is reading h-1 or
  waiting for h itself. The first message model counted the second case as
  behind and deadlocked with the ingest waiting for reads that had already
  been queued.
- The order rule also makes the egress start safe. Without it, the read of
  h passes the last write of h to the same row and reads a location not yet
  written.
- Both halves of the R3 fix are needed. Without the entry mask an entry
  issues twice. Without the bank mask a stale row hit issues a READ or WRITE
  to a bank that the previous cycle precharged.
- t_rrd and the data-bus gap must be read in the pick cycle. Registered with
  the vectors, an ACTIVE to a second bank follows an ACTIVE in the next cycle,
  and a WRITE follows a READ to another bank and cuts its burst.

The writer decided that a refresh stops the pick from the cycle in which it
falls due until t_rfc after its AUTO REFRESH, and that the refresh sequence
reads the current bank state, so that no vector registered before its
PRECHARGE ALL can drive a pick. With that rule the models found no error.
The variant with only the data-bus gap registered was run once by hand and
is not part of the regular run.

The models leave out the real sizes and timing (a burst of one beat, all
timers at 2, a read-to-write gap of 4 for CL + 5), the data path latency (a
beat returns in any later cycle), the refresh interval (a refresh may fall
due in any cycle), the pick priority (any entry that can move may be picked,
which covers every priority), and short half apertures, stop, resets and
ECC. The pipeline model checks deadlock as a settled stall, a queue with
entries, every timer run out and nothing to pick. Its liveness (the egress
can always stream another tile) was proved once in 290 s and is left out of
the regular run, where the message model's liveness covers the whole
sequence.
