==============================
Pelister-CTM specification
==============================

Pelister-CTM is the corner-turn memory controller between the range and
azimuth compressors of a SAR imaging processor. It takes range lines from
the digitizer side, stores them in an external 72-bit SDR SDRAM through the
chip's memory PHY, and returns them as azimuth lines. It is one flat block,
``pelister_ctm``, in IHP SG13G2 at 100 MHz (slow corner, 1.08 V, 125 C), with
eight SRAM macros and about 31,000 cells. Release 1.2 is a 125 MHz grade
of the same block (Section 8), and release 1.3 is that grade at lower power
(Section 9). The ports and registers are given in the
Pelister-CTM interface document, and the review findings in the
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
                        sys_clk    a descriptor FIFO of 8 line start and end entries, zero fill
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

QUEUE_DEPTH is 37. It was set within the accepted range of 16 to 48 to come
nearest 31,000 cells at trial synthesis, from the logic cell counts below.
The throughput figure is measured at this depth.

===========  ===========
QUEUE_DEPTH  Logic cells
===========  ===========
32           28,798
36           30,699
37           31,124
40           32,434
===========  ===========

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
waits in the queue for buffer space. A tile turns FREE as soon as the
address of its last read from the buffer has been issued. Writes from the
read path go to a reserved tile and reads to the streaming tile, so the two
never meet on one macro. A skid buffer of five words behind the macros
keeps one word per cycle flowing while egr_ready is low. A half aperture
holds N\ :sup:`2`/1,024 tiles, always an even number, so both sides are
back at tile 0 after a drain.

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

In detail, line l of a page may be written when the page holds no unread
half aperture, or when the egress is reading that page at a word group
above floor(l/4). A read counts as queued once it is in the address
generator's output register, which passes requests to the queue in order.
An egress that waits for the ingest's own half aperture counts as past
h-2. A half aperture closes only once its last write has left the write
stage and the previous half aperture of its page has been read in full.
This costs nothing, because the next line would wait for the same reads.
The reads of a half aperture start in the cycle after it closes.

The address generator has one output register towards the queue. A waiting
write always goes first, because the ingest has no back-pressure and the
egress only loses time when its reads wait. The request in the register
does not change until the queue takes it. The write side takes at most one
word per cycle from the FIFO, and a word reaches the queue at the earliest
two cycles after it is taken. A tile is reserved by a one-cycle pulse, and
every read of one tile is queued before the next tile is reserved. In layout
R the bursts of a tile go to columns 0, 4, ..., 1,020 of one row. In layout
A they go in order of line quad and then word. Beats that will be masked are
still read.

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

A half aperture is closed by a full page, by a line with the frame mark
while 0 < k < N lines are open, by a fifo_clear once the line before it has
been placed, and by a stop. A fifo_clear with no line open creates nothing.

The stop command closes a line in progress at once as a short line. A
sample that arrives in the cycle of the stop is dropped and not counted.
The current half aperture closes once running is low, the ingest is idle,
the write stage is empty and the position is at a line boundary. Every half
aperture not yet output is then read out. The ingest is idle when the port
has stopped and has passed on the entries of every line it accepted,
both FIFOs are empty and no line is in progress on the read side. When the
address generator reports drained (the ingest idle, every half aperture
closed and read, the egress buffer empty), control clears draining and sets
idle. The page state is then empty, and the next start begins at h = 0 in
layout R from tile 0. The egress buffer counts as empty before the last
word has left the stream's output register, so idle can rise while the last
two samples still wait for egr_ready.

2.7 Ingest FIFO
---------------

The ingest FIFO passes each line on while it arrives. At N = 2048 a line
holds 4,096 samples, more than the data FIFO accepts, so the read side
cannot wait for the end of a line before it starts. Beside the sample
memory, a descriptor FIFO carries the line boundaries in 16-bit entries,
whose fields are given below.

=======  ======  ================================================================
Bits     Field   Content
=======  ======  ================================================================
[15]     start   a line begins with the next sample written
[14]     end     the open line ends short
[13:1]   count   samples written for the line that ends, valid with end
[0]      frame   the line that begins carries the frame mark, valid with start
=======  ======  ================================================================

The port pushes an entry with start set when it accepts a line. It pushes
an entry with end set only when a line ends short, that is with fewer than
2N samples written, whether the line is closed by the next ing_line, by a
stop or by overflow damage. When the next ing_line closes a short line, the
end of that line and the start of the new one share one entry. A line with
2N samples written has no end entry, because the read side stops at 2N by
itself.

The read side begins a line on its start entry and reads samples as they
arrive. While the line is open, the entry at the head of the descriptor
FIFO is either the end of that line or, once the line has 2N samples, the
start of the next one. An end entry stops the reads at its count, and zero
samples fill the line up to 2N. If the next start entry is already at the
head when a line finishes, the next line begins without a lost cycle,
otherwise one cycle is lost. The read side handles one sample per sys_clk
cycle, which is one word every two cycles with padding included, and passes
words to the address generator through a buffer of four words. A line
damaged at its first sample has an end entry with a count of 0 and leaves
as zeros.

The end entry of a short line and the first sample of the next line can be
written in the same ing_clk cycle, and their write pointers cross to
sys_clk in separate synchronizers. The read side must see the end entry
first, or it would take that sample into the short line. The data write
pointer is therefore published two ing_clk cycles after the write, through
a two-stage copy of its Gray word. Both crossings are bounded to 10 ns
(Section 4.1), so the entry pointer leads the data pointer at the read side
by at least 2 T\ :sub:`ing` - 10 ns, as below. The stop flag of the port
trails the published data pointer by two more ing_clk cycles, so the read
side has both pointers of the last line before it sees the stop.

==========  ===========  ============
Clock       Period (ns)  Margin (ns)
==========  ===========  ============
smp_clk_s   10.416       10.8
smp_clk_w   16.666       23.3
==========  ===========  ============

The data FIFO reports full at 4,095 samples, because one push is already on
its way from the port when the port looks at full. The descriptor FIFO holds
8 entries and reports full at 6. A line is accepted only while at most 5
are held, so the three places left take the push in flight, the start entry
of the line that begins now and that line's own end entry.

The latency from the first sample of a line at the ing_data pins to the
first word offered to the address generator was measured in simulation as
below.

==========  =============  ==================
Clock       Latency (ns)   sys_clk cycles
==========  =============  ==================
smp_clk_s   136 to 142     about 14
smp_clk_w   171 to 175     about 17
==========  =============  ==================

3. Throughput
=============

The block sustains one sample in and one sample out every two sys_clk
cycles, refresh and row changes included. Each sample is written once and
read once, so the SDRAM carries 0.5 words per cycle, half of its peak of one.
The largest geometry at 10,000 lines per second offers 4,096 samples every
100 us, 0.41 samples per cycle. The sustained rate counts a short line as
2N samples and a short half aperture as a full page.

A refresh costs at most a PRECHARGE ALL, t_rp, the AUTO REFRESH and t_rfc,
10 cycles without data at the default timing. One refresh every 780 cycles
takes 1.3% of the cycles.

The SDRAM controller was measured on its own bench at 0.25 write and 0.25
read words per cycle in both pairs of layouts, refresh included, at every
depth from 16 to 48. The longest waits seen were 724 cycles for a write and
754 for a read. Each was a miss to a bank whose row was held open by a run
of hits.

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
back, three half apertures), and the egress always ready. Half aperture 2
is written in place over half aperture 0 while half aperture 1 is read
out. The ingest figure is the number of sys_clk cycles from the first
sample of half aperture 0 to the last sample of half aperture 1 taken at
the ingest, divided by the samples in them. The egress figure is the number
of cycles from the first to the last output sample of half apertures 0 and
1, divided by the samples in them, and spans the in-place rewrite. Each
figure is taken from the difference of the two sample times. The run ends
once half aperture 1 has left. The bench
prints ``FIGURE cycles_per_sample X`` with X the larger of the two, to three
decimals, and fails on any lost, duplicated or wrong sample. The limit is
2.0, and the workload run measured 2.000 at QUEUE_DEPTH = 37. Where a run
paces the egress at the input rate, egr_ready is 1 on every other cycle.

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

The glitch-free mux passes one ownership token between its two sides by a
four-phase handshake, and a side enables its gate only while it holds the
token. Each source is gated by a latch-based clock gate (sg13g2_slgcp_1,
test enable on scan_en) and the two gated clocks are ORed. The mux flops are
reset through synchronizers on each sample clock, never on ing_clk, which
stops while both enables are low. Each root (sys_clk, cfg_clk, smp_clk_s,
smp_clk_w, and ing_clk after the glitch-free mux) has a shift-mode mux that
selects scan_clk when scan_mode is 1. Clock cells are kit cells behind
wrappers.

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
ingest select into smp_clk_s, the mux grant into smp_clk_w and its
acknowledge into smp_clk_s, both mux enables into sys_clk, the ingest
counters in Gray code into cfg_clk and the configuration into ing_clk. The configuration is static
while the ingest is stopped. Every crossing uses the two-flop synchronizer
ctm_sync, and each has a maximum-delay constraint of 10 ns, below the
shortest source period (smp_clk_s, 10.416 ns). The sys_clk and cfg_clk paths
are synchronous and timed, and CTRL commands cross them as toggles.

The ingest counters (SAMPLES_DROPPED and the others) are read by cfg_clk as
registered Gray words. Each counter changes in one bit per ing_clk edge, and
the bits of the word arrive within one source period of each other, so the
sampled word is always one of the counter's values. A sample may miss an
intermediate value, which is harmless for a counter. Only rst_ing_n clears a
counter in several bits at once, so a read that meets that reset may return
any value.

4.1.1 Ingest clock mux
~~~~~~~~~~~~~~~~~~~~~~

The strip side holds the token after reset. It is the only side that reads
the select (select_wide, the working copy of ingest_select, synchronized
into smp_clk_s). The wide side reads only the grant and never sees the
select. The mux registers are listed below. rst_ing_n clears every one of
them at once, whether or not the clocks run. After its release the strip
side reads the select on its 16th smp_clk_s edge out of reset, the 18th
after the release. ing_clk then restarts from smp_clk_s on the 19th edge,
or the strip side grants at once and the wide side enables as in a switch.

==============  =========  ==========================================================
Register        Clock      Function
==============  =========  ==========================================================
strip_enable    smp_clk_s  strip gate enable
grant           smp_clk_s  token given to the wide side
settle_count    smp_clk_s  counts 16 cycles after reset before the select is read
wide_enable     smp_clk_w  wide gate enable, the grant synchronized into smp_clk_w
acknowledge     smp_clk_w  wide_enable one smp_clk_w cycle later
==============  =========  ==========================================================

A switch takes the steps below. Edges are counted from the change at the
synchronizer input, and each synchronizer takes one edge more when its
first stage goes metastable. The last pulse of a side starts on the edge
given and is a whole one.

===============  =====================================  ====================================
Switch           Step                                   Edge
===============  =====================================  ====================================
strip to wide    strip_enable falls, last strip pulse   3rd smp_clk_s edge after select_wide
                 grant rises                            4th smp_clk_s edge after select_wide
                 wide_enable rises                      3rd smp_clk_w edge after grant
                 first wide pulse, acknowledge rises    4th smp_clk_w edge after grant
wide to strip    grant falls                            3rd smp_clk_s edge after select_wide
                 wide_enable falls, last wide pulse     3rd smp_clk_w edge after grant
                 acknowledge falls                      4th smp_clk_w edge after grant
                 strip_enable rises                     3rd smp_clk_s edge after acknowledge
                 first strip pulse                      4th smp_clk_s edge after acknowledge
===============  =====================================  ====================================

The strip side lowers grant only after it has seen acknowledge at 1, so a
switch that has raised grant always runs to its end, even if the select
turns back meanwhile. The sys_clk domain passes a new ingest_select to the
mux only after the previous switch has settled, which is when
ing_clk_source (wide_enable synchronized into sys_clk) equals the select and
strip_enable synchronized into sys_clk differs from it. The mux does not
depend on this rule, and rst_sys_n returns the select to strip at once.

Both enables can never be 1 together. wide_enable can rise only while
grant is 1, and grant rises only one smp_clk_s cycle after strip_enable has
fallen. strip_enable stays 0 while grant is 1. After a grant the strip side
raises strip_enable again only when it has seen acknowledge at 1, has then
lowered grant, and has then seen acknowledge at 0. acknowledge stays 1 for
as long as the wide side sees grant at 1, so that 0 can only follow the
withdrawn grant, and it falls one smp_clk_w cycle after wide_enable, when
the last wide phase has ended. Because the select enters one side only,
the two sides cannot disagree about it, and no order or timing of select
changes or of rst_sys_n can enable both. rst_ing_n clears both sides at
once. After its release each side leaves reset on its own clock, two edges
later, and by then its data synchronizer holds only values sampled after
the release. The wide side therefore sees grant at 0 until the strip side
has raised it, and the strip side sees acknowledge at 0, whichever side
leaves reset first. This holds with scan_mode at 0. In scan_mode the reset
synchronizers are bypassed and every root carries scan_clk, so an overlap
there has no effect on the clock.

A switch stalls if the sample clock that must answer stops. Switching to
wide, the strip side then holds grant at 1 with both enables at 0, and
ing_clk stays stopped. Switching to strip, wide_enable stays 1 and ing_clk
stops with smp_clk_w. The chip recovers as follows. With the stopped clock
still stopped, rst_sys_n and rst_ing_n are asserted so that they overlap,
in either order, and are released in either order. rst_sys_n returns the
select to strip, and rst_ing_n clears grant and both enables. The strip
side waits 16 cycles (167 ns) before it reads the select. The select
reaches it within three sys_clk edges and three smp_clk_s edges of the fall
of rst_sys_n, about 70 ns including the 10 ns crossing bound, so the strip
side finds it at strip even when rst_sys_n was asserted just before
rst_ing_n was released. It therefore raises strip_enable, and ing_clk runs
from smp_clk_s. The wide side stays in reset with wide_enable at 0 until
smp_clk_w runs, and then stays off because grant is 0. Software then
applies the configuration and starts.

The recovery needs the stopped clock to rest low or its gate to have been
closed, because a gate latch holds its state while its clock is high. A
smp_clk_w that stops high while it carries ing_clk holds ing_clk high until
it returns. If smp_clk_s is the stopped clock, ing_clk cannot run until it
returns. The strip side holds the token and reads the select, so no switch
can start or finish without it, and after rst_ing_n the wide side waits for
a grant that only the strip side can give. A smp_clk_w that carries ing_clk
when smp_clk_s stops goes on carrying it until rst_ing_n.

4.2 Resets
----------

rst_sys_n and rst_cfg_n pass through a two-flop synchronizer with no
asynchronous clear, so both assertion and release fall on edges of their
own clock, and their domains use synchronous resets. rst_ing_n is asserted
at once and released through a synchronizer on ing_clk, because ing_clk can
stop while the mux switches. In scan_mode the synchronizers are bypassed and
the reset pins drive the flops directly. All three resets must overlap at
power-up. What each reset alone does is given below.

==========  ===========================================================================================
Reset       Effect
==========  ===========================================================================================
rst_sys_n   Resets all sys_clk logic. The working copies return to their reset values with
            config_valid = 0, so ing_clk returns to smp_clk_s once any switch in progress has
            settled. The page state is empty, the queue is flushed, the DFI is deselected with
            dfi_cke = 0 and egr_valid is 0. The FIFO read side holds the write side through the
            clear handshake and zeroes its pointers, with no fifo_clear pulse. ECC, stray-beat and
            aperture counters return to 0. Nothing is accepted or issued until an apply, which runs the
            whole SDRAM initialisation, and the ingest waits for that apply and a start. A command
            that reaches the sys_clk domain during its reset or in the first cycle after it is
            dropped.
rst_cfg_n   Resets the register file alone. Staged registers return to their reset values and AXI
            accepts nothing. The command toggles take the sys_clk domain's copies, so the reset
            issues no command. Working copies, the other domains' counters and all traffic are
            untouched.
rst_ing_n   Resets the ingest port and the FIFO write side. ing_clk stops while the reset is
            asserted, because it also resets the mux, and the ingest logic leaves reset two ing_clk
            edges after the clock restarts. Lines still queued in the FIFO are discarded. The read
            side completes the line in progress with zeros. That line can be the one open at the
            port, in which case the samples already read are delivered. The read side signals
            fifo_clear once the last word of that line has been taken, and then clears the FIFO by
            handshake. fifo_clear closes the current half aperture with the lines placed so far.
            The ingest counters return to 0, and the ingest restarts at the next ing_frame after
            the handshake if the block is still running. Working copies are not touched.
==========  ===========================================================================================

The FIFO pointers have no reset. rst_ing_n freezes the write pointers
rather than clearing them, because a pointer cleared in one step would
change its Gray value in several bits at once. The read side raises a hold,
which crosses to the write side, and zeroes its own pointers once it sees
the write side leave RUN. Zeroed any earlier, the read pointer would move
before the write side holds, which after rst_sys_n alone gave a false full
and samples counted in SAMPLES_DROPPED. The write side zeroes its pointers
only under that hold. The read side then drops the
hold, and the write side leaves its clear state after it sees the hold
drop. The write-side states are coded so that they change in one bit per
step (RUN 00, CLEAR 10, ZEROED 11, LEAVE 01) and are synchronized into
sys_clk. The read side moves through RUN, FLUSH (the line in progress is
completed), REQUEST (hold raised, pointers zeroed) and RELEASE (hold
dropped), and returns to RUN when it sees the write side in RUN.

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
sys_clk domain is in reset is dropped when that reset ends. In release 1.6
command_pending then reads 0 in that reset until a command is written, and
1 from then until the reset ends or rst_cfg_n clears it. In release 1.5 and
earlier it can also read 1 in the reset before any command is written,
and 0 after one (interface document, Section 6). Software must wait for
sdram_ready before it writes start.

4.4 SDRAM initialisation and refresh
------------------------------------

The initialisation sequence and the refresh rate seen at the DFI are given
in the interface document (Section 4.3). An apply during the first
initialisation gives a short initialisation after it, and a short one waits
for a refresh already under way. Requests are taken into the queue before
sdram_ready is set and are held until it is.

The refresh interval is counted from the end of the first initialisation
after rst_sys_n and runs on across later applies. A new refresh_interval
takes effect when the interval in progress ends. Every
interval that ends adds one to a refresh debt of 0 to 8, and every AUTO
REFRESH takes one off. A refresh starts when the debt is at least 1 and the
queue and its input register are empty, or when the debt reaches 4. In
release 1.6 a refresh at a debt of 4 or 5 also waits until every row opened
since the last refresh has served a READ or WRITE, and one at a debt of 6
starts at once. Without the wait, at a short refresh interval each refresh
closed the rows opened after the one before it unused, and no data moved
again. It is
always a PRECHARGE ALL, once every bank may be precharged, and then the AUTO
REFRESH, once every bank may be activated. The scheduler's vectors are empty
from the cycle in which a refresh starts until the cycle after its AUTO
REFRESH, and the bank timers then hold every bank for t_rfc. An assertion
checks that the debt never passes 8.

4.5 SDRAM controller
--------------------

A request from the address generator enters an input register and moves
from there into the lowest free slot of the queue. The slot is chosen one
cycle ahead, and the slot of the entry being picked counts as free, so a
slot freed by a pick is filled from the next cycle. The input register is
held while any entry, the one issuing included, has the same bank and row
and the other kind. A read and a write to one row therefore never share the
queue, which keeps every same-address order while the scheduler reorders
freely. One row comparator per entry serves both this check and the hit
update. In the cycle after an ACTIVE it compares the new row, and the input
register is held for that cycle, so one enqueue cycle is lost per ACTIVE.

Age is kept in two generations. Each entry records the generation it
entered in. When no entry of the older generation is left, the generation
changes and the entries then waiting become the older one. No new entry can
join the older generation, so a younger entry never overtakes it within a
class of commands. Within a generation the lowest slot goes first.

The pick is split over two cycles. In stage V (cycle k) two candidate
vectors are built and registered:

- data candidates: valid entries that hit the open row of a bank that is
  ready for a READ or WRITE in cycle k+1 (its timer at most 1), with the data
  bus ready, of the direction being served.
- row candidates: valid entries that miss, whose bank is either open,
  ready to precharge and hit by no entry, or closed, ready to activate and
  clear of t_rrd.

Before they are registered, every entry of the bank picked in cycle k is
dropped, all data candidates are dropped if that pick was a READ, and all
row candidates if it was an ACTIVE. Both vectors are empty during
initialisation and refresh and in the cycle after each of their commands.
In stage P (cycle k+1) the scheduler takes the oldest data candidate, or
else the oldest row candidate, multiplexes the entry and loads the DFI
registers, and the command is on the pins in cycle k+2. A row candidate gets
an ACTIVE when its bank is closed and a PRECHARGE when it is open. The hit
bits are corrected in the cycle after an ACTIVE, PRECHARGE or PRECHARGE ALL,
so they always follow the bank state. t_rrd and the read-to-write gap are
taken from their counters, as ready in the next cycle, and the drop of all
candidates of the kind just picked covers the cycle in between.

It follows that no command goes to a bank in the cycle after a pick for it,
so commands to one bank are at least two cycles apart. The shortest path
from the enqueue handshake to the pins is four cycles, and a new entry can
be picked two cycles after it enters the queue.

Precharge is explicit, and READ and WRITE never use auto precharge. A row is
closed only when a queued entry needs another row of its bank and no entry
hits the open row. Data commands go before row commands. The bus keeps its
direction while hits of that direction wait, but a turn counter bounds the
wait of the other direction. In release 1.6 a hit counts as waiting only
once its bank is ready for a READ or WRITE, so hits still in t_rcd never
hold the bus from ready hits of the other direction. The bounds are: write hits get the bus after 48 cycles of
waiting and read hits after 192. Writes get the shorter bound because the
ingest cannot be held up. A READ may follow a WRITE in the next cycle. The
other spacings of READ and WRITE commands are those of the interface
document (Section 4.3).

A read is issued only into a reserved egress tile, so the PHY's read beats,
which have no back-pressure, always have a place. Read data from the
dfi_rddata pins is written into the egress buffer at the third edge after
the pins (port register, syndrome and correction, corrected register, SRAM
write). The tags of issued reads wait in a FIFO of 16, which sets the
largest read latency of the PHY given in the interface document
(Section 4.3).

Each beat takes the tag at the head of the FIFO, and the fourth beat of a
READ pops it. A beat that finds the FIFO empty is dropped after the port
register. It moves neither the beat count nor the FIFO, and it is counted in
STRAY_BEATS. Taken as data, such a beat would write a stale tag's address
and shift every later burst by one beat until the next reset. The test
compares the FIFO count, a register, with zero. The stray counter counts a
registered event, as the ECC counters do, and the SRAM write still falls
at the third edge.

4.6 ECC
-------

Every word is written with Hsiao (72,64) SEC-DED check bits in
dfi_wrdata[71:64]. The decoder corrects a single-bit error in data or check
bits and counts it in ECC_CORRECTED. A double-bit error is counted in
ECC_UNCORRECTABLE and the data is passed as read. Masked beats and stray
beats are not counted. The matrix is given in the interface document
(Section 4.3).

4.7 Error counters in release 1.1
---------------------------------

Release 1.1 changes ECC_CORRECTED, ECC_UNCORRECTABLE and STRAY_BEATS and
nothing else. Each now saturates instead of wrapping and is cleared by a
register write, as given in the interface document (Sections 5.6 and 6).

The counters stay in the read path on sys_clk, and the register file
decodes the clear from the held write address. A clear is high for one
counter during the cfg_clk cycle in which the write is made, the cycle that
ends with axi_bvalid rising. It reaches the counter as an ordinary timed
path, because cfg_clk is sys_clk divided by two with aligned rising edges,
so the counter sees it at both sys_clk edges of that cycle and no
synchronizer is needed. The clear has priority over an event, and an event
at the full count is not added.

The ingest counters are unchanged. They count in ing_clk and cross into
cfg_clk only as Gray words (Section 4.1), and a clear would need a new
crossing from cfg_clk into ing_clk, so they keep wrapping.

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

The block is an L, a rectangle of 1.5 : 1 from whose north-east corner the
digitizer receive block takes 35% of the width by 40% of the height.
Utilisation is the area of every placed instance except fill cells, with
the macros, over the L-shaped core. Tie cells, antenna diodes, delay cells
and clock buffers count, because they hold rows that fill cannot use. The
target is 52% +- 1 point on the routed layout. The macros take
1.657 mm\ :sup:`2` (4 x 264,167 um\ :sup:`2` plus 4 x 150,102
um\ :sup:`2`).

The first outline was derived for 0.70 mm\ :sup:`2` of cells after clock
tree and repair (31,000 cells at about 22.6 um\ :sup:`2` each), and was
2,820 by 1,880 um with a notch of 990 by 750 um. After scan insertion, the
clock trees and hold repair the cells took 0.791 mm\ :sup:`2`, and the core
of that outline (4.454 mm\ :sup:`2`) was 55.0% used, above the check's
limit.

The outline was therefore derived again for 0.81 mm\ :sup:`2` of cells,
which leaves room for the repairs after routing. With the macros that is
2.467 mm\ :sup:`2`, so at 52% the core must be 4.74 mm\ :sup:`2`. For a
rectangle H high and 1.5 H wide, less the notch and core margins of
10.08 um at the sides and 11.34 um at the top and bottom, the L-shaped core is
1.29 H\ :sup:`2` - 54.2 H + 457 um\ :sup:`2`, which gives H = 1,939 um. The outline is set at
2,910 by 1,940 um with a notch of 1,020 by 775 um, and the core is
4.747 mm\ :sup:`2`. The utilisation of both outlines is given below, from
run 13 for the placed stages and from the run of record (run 33) for the
routed layout.

===================================  ================  ================
Stage                                2,820 x 1,880 um  2,910 x 1,940 um
===================================  ================  ================
detailed placement                   54.5%             51.1%
after clock tree and repair          55.0%             51.6%
routed layout                        not routed        52.0%
===================================  ================  ================

The figure grows by 0.9 point from detailed placement to the routed layout
and by 0.4 point from the trees, through hold repair, the repairs and SRAM
delay cells at global route and the antenna diodes. The floorplan check
therefore holds each stage to the target less the growth still to come,
within 1 point, as below.

=================================  ==============
Stage of the check                 Window
=================================  ==============
detailed placement                 50.1% to 52.1%
after clock tree and repair        50.6% to 52.6%
routed layout                      51.0% to 53.0%
=================================  ==============

The die is the L itself. No cell, row, wire or grid shape enters the notch,
and the abstract carries the L.

6.2 Placement and pins
----------------------

The macros and the ingest clock cells are placed by script, and the logic
by timing-driven placement at a target density of 0.6. The regions are
given below.

=====================================  ==========================================================================
Region                                 Contents
=====================================  ==========================================================================
south band, east (under the notch)     FIFO macros as a 2 x 2 block, upper row pins down and lower row pins up
                                       into one horizontal channel holding the FIFO logic. A 60 um gap between
                                       the upper macros brings the ingest bus and ing_clk down from the notch.
strip under the notch face             ingest port registers, glitch-free mux at the inner corner
south band, west                       egress macros in two facing pairs, each pair's pins in one channel that
                                       opens west to the egr\_ pins and east to the ECC decoder
centre column, x 870 to 1,400 um       DFI port registers over the dfi\_ pins, ECC, queue and scheduler, read
                                       path, from the south edge up to about 1,450 um
east of the centre column              address generator (x 1,380 to 1,600 um), between the FIFO channel it
                                       reads and the queue it writes
north band, centre                     register file and control under the axi\_ pins (x 750 to 1,180 um), the
                                       sys_clk and cfg_clk root muxes next to the clock pins
north-west, above the egress macros    free rows, with 11% of the cell area west of 900 um and above 1,000 um
=====================================  ==========================================================================

The cells take about a quarter of the free rows, so at a density of 0.6
they gather along the data flow from the DFI pins to the FIFO and the
north pins, and the rows above the egress macros stay mostly free. Two
other placements were compared. At a density of 0.4 the logic spreads over
the whole core and the register file and control move under the axi\_ pins
in the north-west, but the address generator moves east toward the FIFO.
With the registers of the address generator, register file and clock and
reset unit held in a region over the north-west (x 20 to 900 um, y 1,000
to 1,920 um), those registers gather on its east edge at about 850 um and
their logic stays in the centre column. The figures of the three trial
placements, which have no numbered run, are given below (slack in FUNC_S at
the slow corner, from placements made before the extraction took the
technology's cut resistances, so they compare with each other only).

===========================================  ===========  ===========  ===========
Figure                                       Density 0.6  Density 0.4  Region
===========================================  ===========  ===========  ===========
setup slack after detailed placement         +1.22 ns     +0.29 ns     +1.33 ns
setup slack after the trees and repair       +1.34 ns     +1.11 ns     +1.31 ns
setup slack at global route                  +1.42 ns     +1.25 ns     +1.41 ns
global route wire length                     3.88 m       4.11 m       3.92 m
fullest gcell at global route                117%         106%         117%
congestion total at global route             8            1            8
cell area west of 900 um, above 1,000 um     11%          21%          7%
===========================================  ===========  ===========  ===========

The density stays at 0.6 without a region. Spreading costs 0.2 ns after the
trees and 6% of wire, and the region gains nothing after the trees. The
fullest gcell lies in the scheduler, and the detailed route clears it.

In the run of record (run 33) the worst setup paths of the routed layout
run from the read port of a FIFO SRAM into its capture flops. The worst is
``u_ingest_fifo.ram0`` B_DOUT to ``read_data[30]`` with +1.332 ns of slack
at the slow corner, and the next four bits are within 7 ps of it. The SRAM's
own access takes 7.87 ns of the 10 ns period and the wire to the flop
0.3 ps. The SRAM's clock pin is reached at 2.84 ns and its capture flops at
2.46 ns, which costs 0.38 ns of the slack. The slack is therefore set by the
macro and its clock pin, not by placement or wire, so spreading the cells
cannot improve it.

Every signal pin is placed by script from ordered lists by interface, at
computed positions on the track grid of its layer, so the pin order is the
same in every run. Each bus is in bit order, and the groups follow the data
flow. The floorplan check holds every pin to its list, side and position.
The edges are given below.

======================  =======  ==============================================  ======================  ==========
Edge                    Layer    Ports, in order                                 Span (um)               Pitch (um)
======================  =======  ==============================================  ======================  ==========
south                   Metal2   dfi_rddata, dfi_rddata_valid, dfi_rddata_en,    x 844.32 to 1,408.80    3.36
                                 dfi_init_start, dfi_init_complete, dfi_cke,
                                 dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n,
                                 dfi_bank, dfi_address, dfi_wrdata_en,
                                 dfi_wrdata
west                    Metal3   egr_data, egr_first, egr_last, egr_valid,       y 745.08 to 833.28      2.52
                                 egr_ready
notch south face        Metal2   ing_data, ing_valid, ing_line, ing_frame        x 1,909.92 to 2,073.12  4.80
notch west face         Metal3   smp_clk_s, smp_clk_w                            y 1,180.20 to 1,195.32  15.12
north segment           Metal2   AXI4-Lite write address, write data, write      x 429.60 to 895.20      4.80
                                 response, read address and read data
                                 channels, each valid and ready ahead of its
                                 payload
north segment           Metal2   sys_clk, cfg_clk, scan_clk, rst_sys_n,          x 1,000.80 to 1,101.60  4.80
                                 rst_cfg_n, rst_ing_n, scan_mode, scan_en,
                                 scan_in, scan_out
======================  =======  ==============================================  ======================  ==========

The dfi\_ pins are spread evenly between the egress and FIFO macros, 20 um
clear of each. The egr\_ pins are centred on the upper egress channel,
where the stream registers are placed. The axi\_ pins end at 900 um, and
the clock, reset and scan pins start 100 um east of them. The notch pins
stand 0.3 um inside the notch faces, because the router's check takes the
notch for an obstruction and marks a pin on its face as a short.

The FIFO channel holds 128 capture flops, hold cells on 232 live SRAM inputs
and about 1,000 tie cells (33,000 um\ :sup:`2`) and about 1,500 cells of FIFO
logic (34,000 um\ :sup:`2`). At 60% density that is 112,000 um\ :sup:`2`
over the 1,431 um length of the block (two macros and the gap), 78 um of
rows. With a 20 um halo at each macro edge for pin access the channel is
about 120 um wide, and on the row grid it is built at 121 um. The FIFO
block is then 2 x 385 + 121 = 892 um high, under the 1,165 um below the
notch. Each egress channel holds 128 capture flops, about 150 hold cells and
300 tie cells (11,400 um\ :sup:`2`) and the buffer multiplexers (about
11,000 um\ :sup:`2`). At 60% over 784 um that is 47 um of rows, about 90 um
with the halos. The egress channels are built at the width of the FIFO
channel, 122 um on the row grid, and the two pairs stack to 1,031 um with
20 um between them. The floorplan check accepts a channel of 100 to 140 um
between facing macros.

6.3 Power grid
--------------

The core grid has Metal1 rails of 0.44 um under the cell rows and vertical
TopMetal1 straps 4.0 um wide at a pitch of 75.44 um, which are the block's
supply pins. A via stack joins a rail and a strap at each crossing. The
rails in the gap between the two FIFO macro columns have no other feed, so
one TopMetal1 strap is centred in that gap and the others follow at the
pitch. The core grid has no Metal5 straps. A Metal5 strap laid over a rail
of its own net is joined to it by a via stack along its whole length, and
those stacks closed every vertical track under the straps, so that the first
global route overflowed on 55,514 gcell edges. Over the SRAMs, Metal5
straps 2.2 um wide at a pitch of 25.2 um cross the macros' Metal4 supply
stripes and meet the TopMetal1 straps. With this grid the global route
overflows by 6 tracks on 6 gcell edges.

Signals route on Metal1 to Metal5, and TopMetal2 is left to the chip. The
rows are filled with plain fill cells, without decoupling cells. Static IR
drop is at most 3% per rail, a share that the chip's own drop adds to.

6.4 Scan chains
---------------

Every flop is replaced by its scan flop after the floorplan, before the
power grid, and eight chains are stitched by location after the first
global placement. The 7,526 flops form chains of 940 or 941. A chain that
passes from one clock tree to another passes a lockup latch
(sg13g2_dllrq_1 with RESET_B tied high) on the launching tree, and there
are four of them. The two stages of each synchronizer are kept next to each
other in one chain, so that no chain ends on a first stage. scan_en reaches
the chains through a buffer tree with a fanout of at most 8.

In FUNC_S and FUNC_W the chains hold still, and scan_in and scan_out are
timed against sys_clk. The budgets of the scan ports in every mode are
given in the interface document (Section 2).

6.5 Clock trees
---------------

The block is one flat level, so its flat timing on the routed layout is its
sign-off timing, and no timing view of a lower level is involved.

The insertion delay is the mean arrival at a domain's sinks, macro clock
pins included. Its targets are 2.7 ns for sys_clk and cfg_clk, to balance
with the compressors, and 3.0 ns for ing_clk through the mux in both
functional modes, with the two modes within 0.3 ns of each other. Skew is
at most 0.6 ns in every domain.

The natural trees are shorter, so the insertion of each root is set by a
placed chain of sg13g2_inv_2 pairs after its shift-mode mux. A pair adds
0.08 to 0.12 ns, with its rising and falling edges matched. No chain sits
ahead of the glitch-free mux, so the same trees meet skew in SHIFT. The
mux's own flops get a branch chain that matches them to the ing_clk sinks.
In SHIFT, scan_clk reaches the roots at the notch 0.37 ns later than those
on the north edge, so four root muxes carry a short chain on their scan_clk
input alone, which function does not see. The SRAM clock pins join the
nearest tree leaf with room, and the leaves are built one sink short of the
fanout limit to leave that room. The tree builder works to a skew bound of
0.15 ns. ing_clk leaves the mux at the inner corner of the notch and reaches
the FIFO channel through the gap between the upper macros.

The clock report of run 12 gives the figures below at the three corners.
They are placement estimates, taken from the placed tree before routing,
with the SRAM clock pins included.

==========  ======  =========  =========  =========  =========  =========  =========
Clock       Mode    Slow       Slow       Typical    Typical    Fast       Fast
                    mean (ns)  skew (ns)  mean (ns)  skew (ns)  mean (ns)  skew (ns)
==========  ======  =========  =========  =========  =========  =========  =========
sys_clk     FUNC_S  2.674      0.199      1.714      0.165      1.170      0.147
cfg_clk     FUNC_S  2.734      0.010      1.781      0.013      1.238      0.015
ing_clk     FUNC_S  2.988      0.125      1.951      0.089      1.360      0.069
ing_clk     FUNC_W  2.972      0.125      1.942      0.089      1.355      0.069
scan_clk    SHIFT   3.614      0.267      2.316      0.261      1.592      0.343
==========  ======  =========  =========  =========  =========  =========  =========

The two ing_clk modes differ by 0.016 ns. The SHIFT skew is largest at the
fast corner because the balance chains are sized at the slow corner.

The extracted wires of the routed layout are faster than the placement
estimate, so a clock stage after the detailed route measures each domain's
mean insertion at the slow corner with extracted wires and adds inverter
pairs after the root chains until each mean is within half a pair of its
target. A root that ends after the mean of all scan_clk sinks in SHIFT gets
the delay back from the branch chain on its scan_clk input, and the chains
of the mux's own flops get pairs until their SHIFT mean is within half a
pair of that mean. On the layout of run 33 the stage added four pairs on
ing_clk, after its shift-mode mux, none on sys_clk or cfg_clk, and seven on
each chain of the mux's flops. The clock report judges each slow-corner mean
against its target within 0.1 ns. The routed figures of run 33, the run of
record, with extracted wires at each corner, are given below.

==========  ======  =========  =========  =========  =========  =========  =========
Clock       Mode    Slow       Slow       Typical    Typical    Fast       Fast
                    mean (ns)  skew (ns)  mean (ns)  skew (ns)  mean (ns)  skew (ns)
==========  ======  =========  =========  =========  =========  =========  =========
sys_clk     FUNC_S  2.654      0.146      1.643      0.105      1.089      0.074
cfg_clk     FUNC_S  2.737      0.016      1.781      0.011      1.241      0.011
ing_clk     FUNC_S  3.002      0.132      1.912      0.086      1.301      0.054
ing_clk     FUNC_W  2.984      0.132      1.901      0.086      1.295      0.054
scan_clk    SHIFT   3.132      0.273      1.929      0.187      1.276      0.180
==========  ======  =========  =========  =========  =========  =========  =========

The two ing_clk modes differ by 0.019 ns on the routed layout, and the
report found 0 misses.

Hold is repaired in every mode at the slow and fast corners, with a margin
of 0.10 ns after the trees and 0.08 ns at global route. The margin at global
route covers the step from the routing estimate to extracted wires. That
step costs most at the SRAM inputs, whose hold time is 0.36 ns at the fast
corner, where the estimate reads up to 0.15 ns more slack than the
extracted wires give. An SRAM input under 0.25 ns of hold at global route
therefore gets a delay cell ahead of it, which leaves the worst hold at
the fast corner at about +0.05 ns once extracted. Hold repair covers the
removal checks of the reset synchronizers as well, and a removal check
still under the margin after the trees gets a delay cell ahead of its
reset pin.

A 96 MHz clock has phases of 5.208 ns, 8 ps above the 5.2 ns rule. The mux
passes only whole phases of one source, and during a switch it holds
ing_clk low, so the rule is checked in the mux simulation at the mux output.
In the layout, cells at the slow corner rise 35 to 38 ps slower than they
fall, which is more than the 8 ps margin. The delay chains are therefore
built of inverter pairs, and the pulse width at the sinks is held by the
sign-off pulse-width check.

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
of Section 3. It runs all four sizes in full, without sampling, in about 30
seconds. Its output-order function gives the bench the expected order of a
half aperture, short half apertures included. It also holds the register
map, and runs one tile of each layout through a model of the read path's
tag FIFO with stray beats in idle gaps and after a reset, checking that
every word lands once at its address and that STRAY_BEATS counts every
stray beat. A wrong layout formula, an interlock one word group short or a
stray beat taken as data makes it fail.

7.2 Murphi models
-----------------

Two Murphi models check the queue, the scheduler and the interlock at the
smallest size at which requests collide: two pages of two lines of two
words, a word group of one word, two banks with the page as the row, two
queue entries and two egress tiles. A line then rewrites exactly one word
group, a read and a write can wait together for one row, and two rows meet
in one bank. Both models follow the queue as built. The address generator's
output register and the queue's input register are one register in the
models, because both pass requests on in order.

The message model has the address generator, the input register, the
queue, the scheduler's bank table, refresh, the SDRAM, the PHY return and
the egress buffer as agents, with any interleaving. The input register is
held while the queue has an entry of the other kind to its bank and row.
The scheduler may pick any entry that can move, which covers every
priority, so the two-generation age and the turn counter are within it. An
open row is closed only when no entry hits it, and a refresh is a PRECHARGE
ALL and an AUTO REFRESH with nothing picked in between. A command that a
bank's state does not expect, a beat for a tile that is not reserved, or a
second beat for one buffer word is an error.

The pipeline model runs the controller cycle by cycle: the input register
with its registered same-row check and the hold in the cycle after an
ACTIVE, the lowest free slot chosen one cycle ahead, the two generations,
stage V with both candidate vectors and their three drops, stage P with its
priority, the direction and its turn counter, bank timers, t_rrd, the
read-to-write gap and the refresh sequence with its block. The hit bits are
taken from the bank state at the start of each cycle, which is what the hit
correction after a row command delivers.

Both models check ownership (no rewrite before the read, no read of an
unwritten location), data (every read returns the half aperture that the
egress expects), order (no access passes an older access of the other kind
to its bank and row, in the message model, where the queue keeps its age
order) and deadlock. The pipeline model checks deadlock as a settled
queue, with every timer run out and no refresh under way, from which stage
V would register no candidate. The message model proves that the egress
keeps completing half apertures and that refresh is always issued again.
Each model also runs with one rule taken out and must then fail. The
results of ``make model`` are given below.

=================================  =========  ========  ==================================================
Model                              States     Time (s)  Result
=================================  =========  ========  ==================================================
messages                           3,009,082  35        no error, liveness proved
messages, no same-row hold         1,575      0         order error
scheduler                          5,966,218  98        no error
scheduler, no drop of picked bank  128        0         an entry picked again after it issued
scheduler, no same-row hold        548,054    7         a read of a location before its write
scheduler, no drop of kind picked  46         0         ACTIVE before t_rrd
=================================  =========  ========  ==================================================

The failing runs stop at their first error, and with four threads their
state counts vary from run to run. The whole run, the reference model
included, took 3 minutes 18 seconds.

The models found the cases below, and each is covered by a bench run.

=====================================================  ==========================================
Case found                                             Covered by
=====================================================  ==========================================
An egress waiting for the ingest's own half aperture   workload, frames
must count as past h-2. Counted as behind, the first
message model deadlocked with the ingest waiting for
reads that had already been queued.
Without the same-row hold, the first read of h passes  workload, frames (the scoreboard fails on
the last write of h to its location and reads it       a wrong or stale sample)
before it is written.
Without the drop of the picked bank, an entry is       every run (the SDRAM model fails on an
picked again in the cycle after it issued.             illegal command), queue pick assertion
Without the drop of the kind just picked, an ACTIVE    every run (the SDRAM model fails on a
to a second bank follows an ACTIVE in the next cycle,  timing violation)
and a WRITE can cut the data of a READ.
=====================================================  ==========================================

The earlier tail-ordered queue with a hold per entry found the same cases.
In the queue as built the models found no further error.

The models leave out the real sizes and timing (a burst of one beat, all
bank timers at 2, a read-to-write gap of 4 for CL + 5, turn bounds of 1 and
2 cycles for 48 and 192), the data path latency (a beat returns in any
later cycle), the refresh interval and debt (a refresh may start in any
cycle, which covers both start rules), initialisation, short half
apertures, stop, resets and ECC. The pipeline model lets the ingest and the
egress offer requests in any cycle, which covers the address generator's
writes-first rule. Its liveness (the egress can always stream another tile)
is not part of the run, because the message model's liveness covers the
whole sequence and the run must stay under five minutes.

7.3 Bench runs
--------------

The self-checking testbench contains its own PHY and SDRAM model, which
fails a run on any illegal command or timing, and a scoreboard that fails it
on a lost, duplicated, stale or wrong sample. Its eleven runs of release
1.0 are listed below, with the twelfth run that release 1.1 adds.

============  ===================================================================
Run           Content
============  ===================================================================
workload      throughput figure of Section 3, and the activity for power
registers     register access, STATUS, commands, a stop in mid half aperture with
              a short line open and a restart in FUNC_W
reset_sys     rst_sys_n alone in mid-traffic, an access in the first cycle after
reset_cfg     rst_cfg_n alone in FUNC_W during an egress stall of about 50 lines
reset_ing     rst_ing_n alone in mid-traffic, an access in the first cycle after
ecc           single and double errors injected in the SDRAM model
overflow      N = 512 with slow SDRAM timing, FIFO and descriptor FIFO overflow
frames        N = 256 with short, exact and long lines, a frame ending in mid half
              aperture, frames back to back, the in-place rewrite with the egress
              paced at the input rate, and random egress back-pressure
scan          scan_mode 1 and scan_en 0 with scan_clk on every root, rst_cfg_n
              alone resetting the register file without its synchronizer, an
              apply and rst_sys_n in capture mode
stray         read beats with no READ outstanding in mid-traffic, beats in
              flight across rst_sys_n, one while it is low and more in the
              cycles after its release, STRAY_BEATS checked to the beat
dropped       FUNC_W with smp_clk_s stopped low across rst_ing_n, then a line
              with a frame mark dropped whole by a full descriptor FIFO, whose
              mark moves to the next line taken
counters      release 1.1 only. N = 256, each error counter driven from the pins
              to 0xFFFE, 0xFFFF and past it, cleared by a write (one with data 0
              and no strobe) and counting again, a clear met by events at every
              sys_clk edge from two before the response to one after, and
              writes elsewhere (unaligned ones included) clearing nothing
============  ===================================================================

The outputs of the sys_clk and cfg_clk domains must change only at the
rising edge of their clock. The bench samples them 0.1 ns after each rising
edge and compares them at the falling edge and just before the next rising
edge, and the reset runs assert their reset between edges. The PHY model
fails a run if dfi_init_start is raised more than once per system reset,
and the SDRAM model fails it if the refreshes issued ever run more than one
interval ahead of the intervals ended. A monitor bounds the wait of a write
hit after the ACTIVE of its bank at 75 cycles, the write turn bound of 48
cycles with room for t_rcd and the read-to-write gap.

Six covers turn the counterexamples of the Murphi models into near misses
at the DFI that the runs must reach. Each run names the covers it requires,
and a required cover that is never seen fails the run. The covers are
listed below.

===================================================  ===============================================
Cover                                                Required in
===================================================  ===============================================
READ or WRITE exactly t_rcd after the ACTIVE of its  workload, registers, reset_sys, reset_cfg,
bank                                                 reset_ing, ecc, overflow, frames
ACTIVE exactly t_rp after the PRECHARGE of its bank  workload, registers, reset_sys, reset_cfg,
                                                     reset_ing, ecc, frames
WRITE exactly CL + 5 after a READ to another bank    workload, reset_sys, reset_cfg, reset_ing, frames
ACTIVE exactly t_rrd after an ACTIVE to another      workload, reset_sys, reset_cfg, reset_ing,
bank                                                 overflow, frames
a refresh with rows hit in the last 16 cycles, and   workload, registers, reset_sys, reset_ing,
the same row opened again after it                   overflow, frames
a READ within 256 cycles of a WRITE to the same      reset_ing
open row
===================================================  ===============================================

7.4 Project tests
-----------------

The long test runs outside continuous integration. It takes N = 2048 from
reset through the first in-place rewrite and into half aperture 3, with the
egress paced at the input rate. It passed in 651 s, with 27.3 million
samples in and 18.9 million checked at the output.

The mux test runs the ingest clock mux under traffic in 354 cases: 12
switches in both directions at different phases of the two sample clocks,
164 cases in each direction with rst_ing_n pulsed during a switch and
rst_sys_n asserted from 60 ns before to 160 ns after its release, and 14
cases that stop one sample clock in mid-switch and carry out the recovery
of Section 4.1.1. Every case checks that the two gate enables are never 1
together, that no ing_clk phase is shorter than 5.2 ns, that ing_clk
restarts on the 19th smp_clk_s edge after rst_ing_n, and that every sample
leaves the egress once after the restart.

A four-state reset run of the simulator starts the block from unknown state
and checks that no control output is unknown after reset. dfi_wrdata and
axi_rdata are qualified by dfi_wrdata_en and axi_rvalid, and are not
checked.

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic. The bench catches 28 of 30 and 20 of 20 in the default draw,
and 26 of 30 and 19 of 20 in the draw of seed 2, against bars of 26 and 14.
The survivors are listed below.

==============================================  ================================================
Survivor                                        Why it is not caught
==============================================  ================================================
bit 3 of the queue's same-row bank compare      reorders a read and a write of one row on bank
(default draw), same-row compare (seed 2)       3, which needs a read to wait about 510 cycles
                                                while the interlock binds. No run reaches it,
                                                and the two go to different columns
test enable of the wide clock gate stuck at 0   the gated clock feeds only the ingest root,
(default draw)                                  which selects scan_clk whenever scan_mode is 1,
                                                and scan_en is 1 only in SHIFT
read-map row select (seed 2)                    changes only N = 2048 from line 256 or word
                                                group 64 on, about 11 s more bench time
read-word bit in layout A (seed 2)              the read tag follows the same bit, so every
                                                beat still lands at its own address. Only the
                                                order of bursts at the DFI changes, which the
                                                scheduler may choose
bit 12 of the LINES_CUT Gray code (seed 2)      rises first at 4,096 cut lines, about 23 s of
                                                bench time
FIFO clear read side to RUN for REQUEST         needs a second rst_ing_n at the end of the
(seed 2)                                        clear handshake, and the late hold is hidden
                                                by the mux's restart after rst_ing_n
==============================================  ================================================

The release 1.1 bench, with the counters run, catches 28 of 30 and 20 of 20
in the default draw and 26 of 30 and 19 of 20 in the draw of seed 2, with
the same survivors, none of them in the changed counter logic. Because a
random draw seldom lands on a few new lines, every added line of the 1.1
patch also has a fault of its own in the 1.1 sign-off configuration (22 in
all). They set the limit at 0xFFFE, remove each saturation compare, make
each clear hold the count, leave it unconnected, decode it at another
address, wire it to another counter or take it on unaligned writes, let
each event win over its clear, and apply one clear after the write
response. Each fails the counters run.

8. The 125 MHz grade
====================

Release 1.2 is a grade of the block for a processor whose compressors run
at 125 MHz, with the 125 MHz grade of the same SDRAM. It has the function,
ports and registers of release 1.1 and the outline, pins and pin order of
release 1.0, so the chip can take it in place of either. The grade is a new
implementation and not an ECO. Two patches of its own, applied on top of the
1.1 source, change the FIFO read (Section 8.3) and the reset values of the
SDRAM timing (Section 8.2), and the patched source is synthesized, placed and
routed anew with the grade's constraints. Releases 1.0 and 1.1 are built and
signed off unchanged beside it.

8.1 Clocks
----------

Only sys_clk and cfg_clk change. The clocks of the grade are listed below,
each with a setup uncertainty of 3% of its period.

==========  ============  ===================  ==============================
Clock       Period (ns)   Setup uncertainty    Release 1.0 and 1.1
                          (ns)
==========  ============  ===================  ==============================
sys_clk     8.0           0.24                 10.0 ns, 0.30 ns
cfg_clk     16.0          0.48                 20.0 ns, 0.60 ns
smp_clk_s   10.416        0.3125               unchanged
smp_clk_w   16.666        0.50                 unchanged
ing_clk     as selected   as its source        unchanged
scan_clk    40.0          1.20                 unchanged
==========  ============  ===================  ==============================

cfg_clk is still sys_clk divided by two in the chip with rising edges
aligned, and its waveform is {0 8}. Paths between the two domains are timed
over one sys_clk period, now 8 ns. Every other target keeps its value in
nanoseconds, as listed below.

- hold uncertainty of 50 ps and 5% OCV, setup at the slow corner and hold at
  the slow and fast corners
- the port budgets of the interface document (Section 2)
- insertion delays of 2.7 ns (sys_clk, cfg_clk) and 3.0 ns (ing_clk in both
  modes, within 0.3 ns of each other), and skew of 0.6 ns in every domain
- utilisation of 52% +- 1 point, static IR drop of 3% per rail, signals on
  Metal1 to Metal5

The outline, the macros and the scan chains are those of release 1.0. The
SDRAM timing fields, the refresh interval and the PHY's rules count sys_clk
cycles, so the grade has new reset values (Section 8.2), and the 60 cycles
within which the PHY returns the last beat of a READ are 480 ns. The
margins derived in earlier sections move as below.

===============================================  ====================  ====================  =======
Margin                                           1.0 and 1.1           1.2                   Section
===============================================  ====================  ====================  =======
entry pointer ahead of data pointer, smp_clk_s   10.8 ns               12.8 ns               2.7
entry pointer ahead of data pointer, smp_clk_w   23.3 ns               25.3 ns               2.7
refresh, cycles without data per interval        10 of 780 (1.3%)      13 of 975 (1.3%)      3
ACTIVE to one bank, worst pair of layouts        every 51 cycles,      every 51 cycles,      3
                                                 t_rc 7                t_rc 9
select at the strip side in the mux recovery     about 70 of 167 ns    about 63 of 167 ns    4.1.1
===============================================  ====================  ====================  =======

The pointer margin is 2 T\ :sub:`ing` less the crossing bound, which is
8.0 ns in the grade (Section 8.4). The mux recovery takes three sys_clk
edges, three smp_clk_s edges and the crossing bound.

8.2 SDRAM timing
----------------

The timing registers hold sys_clk cycles. The grade's reset values are the
default timing's nanoseconds at 8 ns a cycle, with each minimum rounded up
and the refresh interval, which is a maximum, rounded down. They are the
reset values of the staged registers and of the working copies alike, so an
apply after any reset runs the SDRAM within the default timing. The values
of both grades are given below.

================  =========  ===========  ==========  ===========  ==========  ==============
Field             Register   1.0 and 1.1  At 10 ns    1.2          At 8 ns     1.1's cycles
                             (cycles)                 (cycles)                 at 8 ns
================  =========  ===========  ==========  ===========  ==========  ==============
t_rcd             TIMING0    2            20 ns       3            24 ns       16 ns
t_rp              TIMING0    2            20 ns       3            24 ns       16 ns
t_ras             TIMING0    5            50 ns       7            56 ns       40 ns
t_rc              TIMING0    7            70 ns       9            72 ns       56 ns
t_wr              TIMING1    2            20 ns       3            24 ns       16 ns
t_rrd             TIMING1    2            20 ns       3            24 ns       16 ns
t_rfc             TIMING1    7            70 ns       9            72 ns       56 ns
cas_latency       TIMING1    3            3 cycles    3            3 cycles    3 cycles
refresh_interval  REFRESH    780          7.8 us      975          7.8 us      6.24 us
init_wait         INIT_WAIT  20,000       200 us      25,000       200 us      160 us
================  =========  ===========  ==========  ===========  ==========  ==============

Every minimum of 1.1 falls short at 8 ns, so software that writes the timing
registers for the grade must write these values or slower ones. The refresh
interval of 1.1 only refreshes more often. The register words after reset
are given in the interface document (Section 5.5).

A refresh costs t_rp and t_rfc more than at 100 MHz, so it takes at most 13
cycles without data, once in 975 cycles, which is still 1.3% of the cycles.
Row changes cost more cycles as well. In the worst pair of layouts each
bank sees an ACTIVE every 51 cycles on average against a t_rc of 9, so the
next row still opens during the bursts of the other banks. The workload
run must measure at most 2.0 cycles per sample at the grade's timing, with
refresh and row changes included (Section 8.6).

8.3 FIFO read
-------------

The two-port macro's read access at the slow corner is 7.4 ns in the kit's
model and 7.87 ns with OCV and its load, and the capture flop needs about
0.1 ns of setup. An 8.0 ns period less 0.24 ns of uncertainty leaves
7.76 ns, so a single-cycle read misses by about 0.6 ns. On the 1.1 layout
at the grade's constraints all 128 capture flops failed, the worst by
0.605 ns (run 65). An earlier clock at the macros cannot recover this. Most
of the 0.38 ns by which 1.0's macro clock pins trail their capture flops is
OCV on the 2.7 ns insertion, and without the derates the two arrive 0.115 ns
apart, so a macro clock 0.6 ns earlier would take sys_clk's skew to between
0.63 and 0.8 ns, over the 0.6 ns target.

The read is therefore a two-cycle path by design. The FIFO places sample p
of its address space in macro p mod 4 at word floor(p/4), on both the write
and the read side (pointer bits [1:0] select the macro and bits [11:2] the
word). In 1.0 and 1.1 bits [11:10] selected the macro, so consecutive
samples shared one. The read side takes at most one sample a cycle in
order, so consecutive reads go to different macros. Two rules hold for
every FIFO macro.

- Its read enable is asserted for one sys_clk cycle per read and is never
  sampled high at two consecutive sys_clk edges.
- Its capture flops load exactly two sys_clk edges after the edge at which
  the macro reads, behind an enable, and at no other edge.

The macro output therefore holds still from the end of its access until
the load, and the access has two periods, 15.76 ns after uncertainty. The
read pipeline is given below, counted from the edge at which the read side
issues a sample.

======  ===================================  ===================================
Edge    Release 1.0 and 1.1                  Release 1.2
======  ===================================  ===================================
k       address, macro enable and tag        address, macro enable and tag
        registered                           registered
k+1     macro reads                          macro reads, load pending
k+2     capture flops load                   output settling, tag in the settle
                                             stage, load enabled
k+3                                          capture flops load
======  ===================================  ===================================

A sample thus spends one more sys_clk cycle in the FIFO than in 1.1. Each
macro can deliver a read every other cycle, so the four give up to two
samples a cycle, against the one a cycle that the read side takes and the
0.5 a cycle that the ingest offers. The FIFO drain thus keeps its margin
after refresh and queue stalls.

The single-port egress macros read in 6.4 ns, about 6.8 ns with OCV, which
leaves about 0.5 ns with balanced clocks (+0.265 ns on the 1.1 tree in run
65). They stay single-cycle.

8.4 Constraints
---------------

The grade has its own constraints folder. It is a copy of the block's with
the changes below, all in the functional constraints that FUNC_S and FUNC_W
share. The mode files and the SHIFT constraints are the block's.

==================================================  =====================  ==============================
Constraint                                          Block                  Grade
==================================================  =====================  ==============================
sys_clk period and setup uncertainty                10.0 ns, 0.30 ns       8.0 ns, 0.24 ns
cfg_clk period, waveform and setup uncertainty      20.0 ns, {0 10},       16.0 ns, {0 8}, 0.48 ns
                                                    0.60 ns
maximum delay from rst\_* to the synchronizers      10.0 ns                8.0 ns
crossing bound between unrelated clocks             10.0 ns                8.0 ns
B_CLK of each FIFO macro to its own capture flops   one cycle              multicycle, setup 2, hold 1
==================================================  =====================  ==============================

Each crossing bound is the shortest period in the block, so that the bits
of a Gray word or a handshake arrive within one period of either clock. In
the grade that period is sys_clk's 8.0 ns. Under a 10 ns bound, a Gray read
pointer that steps every 8 ns could reach the ing_clk synchronizer as a mix
of two codes (0101, 0100, 1100 seen as 1101), so the fill count would read
low and a push would overwrite an unread sample. The grade's locked limits
hold every maximum delay at 8.0 ns.

The multicycle covers the four FIFO macros alone, from each macro's B_CLK
pin to its own read_data capture flops. Its reason is the two-cycle read of
Section 8.3. Setup is checked at the second edge after the read. Hold is
checked at the read edge itself, because the capture flops of a macro may
load at the edge at which that macro starts its next read. The exception is
valid only while both rules of Section 8.3 hold, and the grade's testbench
asserts both on every FIFO macro in every run. The egress macros and every
other path stay single-cycle.

8.5 Floorplan and closure
-------------------------

The grade keeps the floorplan of release 1.0 unchanged: the outline, the
macro placement, the regions, the pin lists and the power grid. The layout
is new from synthesis on, at the grade's constraints. The floorplan sets
the SRAM read paths and the wire from the DFI pins through the queue to the
FIFO channel. The FIFO read became a two-cycle path, the egress read keeps
its margin, and the scheduler's paths lie inside the centre column, where
synthesis at 8 ns and repair could size them. The routed window of the
floorplan check (51.0% to 53.0%) leaves about 49,000 um\ :sup:`2` above
1.0's cells for sizing, and the grade used about 9,000 um\ :sup:`2` of it.

The 1.1 layout, timed with the grade's constraints before any change (run
65, slow corner, FUNC_S and FUNC_W alike), failed setup at 306 endpoints.
Its path classes and how each was closed are given below.

==========================================================  =========  ==========  =========================================
Class                                                       Endpoints  Worst (ns)  Fix
==========================================================  =========  ==========  =========================================
FIFO macro B_CLK to its capture flops                       128        -0.605      two-cycle read by design, with its
                                                                                   multicycle (Sections 8.3 and 8.4)
queue free list (free_onehot) to the scheduler's turn       150        -0.541      synthesis and repair at 8 ns
counter and its data and row candidate vectors
scheduler data candidates (data_upper) to dfi_wrdata and    22         -0.479      synthesis and repair at 8 ns
dfi_address
data_upper to the candidate vectors                         6          -0.236      synthesis and repair at 8 ns
==========================================================  =========  ==========  =========================================

No crossing or reset bound failed at 8.0 ns in run 65. The scheduler's
paths closed without RTL retiming, so the grade's only RTL changes are the
two patches of Sections 8.2 and 8.3.

A first sign-off of the grade's layout (run 66) found two faults of the
layout. Setup repair behind the trees had removed 1,340 buffers, the
scan_in[2] port buffer among them, and the leaf that took FIFO macro 0's
B_CLK, 479 um from its inverter of drive 4, gave 156.8 ps of clock slew at
the typical corner against 150 ps. The grade's flow therefore holds every
signal port's buffer through repair and gives each leaf that takes an SRAM
clock pin an inverter of drive 8. Both are set by variables that only the
grade's make passes, so the block's layouts are built as before. The
second layout is compared with run 65 below.

===========================================  =====================  =====================
Figure                                       Run 65 (1.1 layout)    Grade, sign-off (68)
===========================================  =====================  =====================
setup, FUNC_S and FUNC_W, slow (ns)          -0.605                 +0.113
failing setup endpoints                      306                    0
total negative slack (ns)                    -109.554               0
setup, SHIFT, slow (ns)                      +16.400                +16.484
hold, fast (ns)                              not timed              +0.041 (FUNC_S,
                                                                    FUNC_W), +0.036 (SHIFT)
logic cells                                  31,516                 32,201
cell area (mm\ :sup:`2`)                     0.810                  0.819
utilisation of the L-shaped core             51.97%                 52.16%
router and DRC violations                    0 and 0                0 and 0
===========================================  =====================  =====================

The worst setup paths run from the command queue's free list
(``free_onehot``) into the scheduler's data candidates, and the worst hold
path from scan_in[4] into the first flop of its chain. Under the
multicycle, the FIFO read from B_DOUT to the capture flops has +6.369 ns of
setup slack at the slow corner. The egress macro read, single-cycle, has
+0.363 ns. The clock report of the grade found 0 misses, with the figures
below at the slow corner (run 66, second layout).

==========  ======  =========  =========
Clock       Mode    Mean (ns)  Skew (ns)
==========  ======  =========  =========
sys_clk     FUNC_S  2.680      0.186
cfg_clk     FUNC_S  2.675      0.025
ing_clk     FUNC_S  2.986      0.058
ing_clk     FUNC_W  2.976      0.058
scan_clk    SHIFT   2.954      0.264
==========  ======  =========  =========

sys_clk has 6,772 sinks, the SRAM clock pins included, and its skew of
0.186 ns is inside the 0.6 ns target with balanced macro clocks. The two
ing_clk modes differ by 0.010 ns. The grade's abstract equals 1.0's line for
line once the antenna statements are left out (3,033 lines, 366 pins), and
the same comparison fails on an abstract with one pin moved. The longest
path under each 8.0 ns bound is given in run 66. The tightest is scan_in's
path into the first flop of chain 0, at +0.137 ns.

8.6 Verification
----------------

The grade's testbench is the 1.1 bench with a patch of the grade, applied to
the grade's copy of the source. The grade's design list gives sys_clk a
period of 8.0 ns and cfg_clk 16.0 ns, so every bench run is made at 8 ns
with the grade's reset timing, and scan_clk keeps its 40 ns. The twelve
runs of Section 7.3 are kept, with the changes below.

- The SDRAM model measures the sys_clk period and checks t_rcd, t_rp, t_ras,
  t_rc, t_wr, t_rrd and t_rfc in nanoseconds against 20, 20, 50, 70, 20, 20
  and 70 ns, the initialization wait against 200 us, and refresh against
  7.8 us (fail when more than eight intervals behind, the postponement rule
  of Section 4.4). With 1.1's cycle values at 8 ns the workload fails at the
  first of these ("PRECHARGE ALL after CKE 160008.0 ns, below the data
  sheet's initialisation wait of 200000.0 ns at a measured 8.000 ns
  clock"), and every other minimum is missed after it. The same run passes
  at 10 ns, and fails the refresh check at 12 ns.
- The workload run prints ``FIGURE cycles_per_sample`` at the grade's
  timing, with refresh and row changes included, and holds the shortest
  time from a sample at the ingest port to the WRITE that carries it at 21
  sys_clk periods (20 with 1.1's FIFO), so that a change of the FIFO's
  latency fails it.
- The registers, reset_cfg and scan runs read TIMING0, TIMING1, REFRESH and
  INIT_WAIT after reset and expect the grade's values.
- The timing sets of the other runs are never faster than the grade's
  reset values. Two keep a CAS latency of 2, for which no data sheet figure
  is checked.

The sign-off bench may use the block's pins only, because the same bench
runs on the gate-level netlist, so the rules of Section 8.3 are asserted in
a wrapper around it (``tests/inside``) that runs all twelve runs at 8 ns
and looks inside the block. On every FIFO macro it fails a run when the
read enable is sampled high at two consecutive edges, and when the capture
flops take the macro output at any edge other than the second after the
read or change at an edge where they should hold. It also checks that the
FIFO's capture stage is valid exactly three edges after its issue stage,
and that the working copies of the timing in the control unit hold the
grade's values after rst_sys_n. ``make g125-inside`` runs it, in CI and in
``make signoff``.

A capture that loads one edge early, at every edge or on the falling edge
gives the same values at the pins in a simulation without delays, and the
working copies of the timing are replaced by every apply before they are
used. Faults and mutants there are therefore caught by the checks inside
the block and not by the sign-off bench.

Every changed line of the grade's RTL patches has a fault of the grade's
sign-off configuration (40 in all). Twenty-six must fail the sign-off
bench, and the fourteen of the paragraph above must fail the checks inside
the block. The results are given below.

==================================================  =============================================  =======
Check                                               Result                                         Run
==================================================  =============================================  =======
bench runs at 8 ns                                  12 of 12 pass                                  69
throughput at the grade's timing                    2.000 cycles per sample                        69
FIFO read rules, checks inside the block            84,096 reads per macro, 0 violations           67
SDRAM model with 1.1's cycle values at 8 ns         fails at the initialisation wait               67
faults of the grade's patches                       40 of 40 (26 bench, 14 inside)                 69
mutants, all / control (default draw)               27 of 30, 20 of 20                             69
line and branch coverage                            99.3% / 98.3%                                  69
scan flush, eight chains                            PASS, 7,565 flops on eight chains              69
long test at N = 2048                               PASS, 789 s, N = 2048 at 8 ns                  69
mux test                                            354 cases pass, phase 5.208 ns                 69
four-state reset run                                9,328 checks, 0 unknown outputs                69
trial integration with the grade's views            PASS, hand-off and project SDCs agree          69
==================================================  =============================================  =======

9. Release 1.3: the 125 MHz grade at lower power
================================================

Release 1.3 is the 125 MHz grade of Section 8 with its power reduced by
register clock gating. The level is ``pelister_ctm_125_lp``. Its RTL is the
source of release 1.2, because ``lp125/`` holds no patch, and the gates are
inserted by synthesis. The layout is built anew in ``build/lp125``, with
decoupling cells in the free sites, and its views are committed under
``handoff/1.3``. The function, testbench, SDRAM timing, constraints
(``grade125/constraints``, unchanged), clocks, port budgets, uncertainties
and OCV are those of release 1.2. So are the insertion and skew targets,
the utilisation window, the outline, ports, pins and pin order, the signal
layers Metal1 to Metal5, the eight macros and the eight scan chains.

9.1 Clock gating
----------------

Release 1.2 draws 64.47 mW over the steady window of Section 9.5 (run 71).
Its register clock pins take an estimated 32.3 mW of the 35.4 mW
sequential group, whether or not a register loads, and those of entries 3
to 36 of the command queue take about 15.3 mW. Synthesis therefore inserts
integrated clock gates (sg13g2_slgcp_1) on the banks that
``lp125/clock_gates.txt`` names, listed below.

=========================================  ==============  ==============================================
Bank                                       Size            Reason
=========================================  ==============  ==============================================
command queue, entries 3 to 36             101 bits each   each entry loads under its own free-slot
                                                           enable. The lowest free slot is taken first,
                                                           so entries 0 to 2 carry most of the traffic
                                                           and entries 3 to 36 change about once in
                                                           350 cycles (mean Q toggle rate 0.0029 per
                                                           cycle, run 71)
read path tag memory                       16 x 16 bits    its bits change about once in 900 cycles
                                                           (run 71)
=========================================  ==============  ==============================================

Synthesis placed 474 gates for 3,690 register bits, under the rules below.

- A gate drives at most eight registers, the fanout limit of the kit.
- The scan replacement step ties the test enable of every gate to scan_en,
  so every flop behind a gate shifts in SHIFT.
- The clock and reset unit is never gated, because the tree step and the
  functional constraints find the two gates of the ingest mux by their
  cell type. The floorplan check finds exactly those two gates in the unit
  and every other gate on scan_en, and fails on a third gate in the unit or
  a test enable cut from scan_en.

9.2 Clock trees
---------------

The trees behind the gates are built first and the domain trees after
them, so each domain tree sees the delay behind its gates and balances the
gated sinks with the others. Gated sinks meet the targets of Section 8.1.
The clock report on the routed layout, with extracted wires at the slow
corner, found 0 misses and gave the figures below.

===============================================  ======================================
Figure                                           Release 1.3
===============================================  ======================================
sys_clk sinks                                    6,772, of which 3,690 behind gates
sys_clk mean insertion and skew, FUNC_S          2.638 ns, 0.229 ns
cfg_clk mean insertion and skew, FUNC_S          2.668 ns, 0.016 ns
ing_clk mean insertion, FUNC_S and FUNC_W        2.994 ns and 2.982 ns, 0.011 ns apart
scan_clk skew, SHIFT                             0.367 ns
===============================================  ======================================

9.3 Area
--------

The kit has no enable flop, so a register holds its value through a
multiplexer ahead of its D input. Gating removes the hold multiplexer of
each gated bit and adds the gates and a small tree behind each. About 7,700
hold multiplexers went, with the result below.

===============================  ============  ============
Figure                           Release 1.2   Release 1.3
===============================  ============  ============
logic cells (size note)          32,201        24,486
routed utilisation               52.16%        51.84%
===============================  ============  ============

The utilisation stays inside the window of 52% +- 1 point. The cell count
is below the size target of about 31,000 cells, and no logic was added to
make it up, because the cell area and the utilisation stay in the window.

9.4 Decoupling
--------------

Ahead of detailed routing, sg13g2_decap_8 and sg13g2_decap_4 fill every gap
of four sites or more in the rows, so the router sees them. Plain fill
cells take the remaining sites after routing. The kit's decap cells break
Metal1 spacing beside routed wires, so no decap is ever placed beside them.
The post-route steps (the clock insertion trim and repair) remove the decap
cells within 10 um and two rows of each cell that they add or resize before
they legalize it. The decap is given below, with the capacitance and
leakage of each cell measured in the circuit simulator with the kit's
models and cell netlist (typical, 1.20 V, 25 C).

================  ========  ===========  =========
Cell              Count     Capacitance  Leakage
================  ========  ===========  =========
sg13g2_decap_8    160,021   35.48 fF     0.80 nW
sg13g2_decap_4    7,457     17.92 fF     0.40 nW
total             167,478   5,810 pF
================  ========  ===========  =========

The decap fills 97.6% of the free site area. ``scripts/decap_tiles.py``
sets the decap of each 100 um tile against the charge that its cells draw
in one sys_clk period over the steady window, from the instance power with
the macros left out, and names the worst tile. It ignores the charge that
the grid supplies within the cycle, so its droop figure is a pessimistic
bound, and it has no pass bar. Dynamic drop is still not analysed by a tool.

9.5 Power
---------

Power is taken in FUNC_S at the typical corner with extracted wires, from
the workload run at 8 ns. The whole run counts its first third, in which
the read path and the egress idle. The steady window therefore runs from
the first egress sample (2,313,852 ns in both releases) to the end of the
run (5,584,532 ns), 3,270,680 ns in all. Both figures are given below.

==========================================  ===============  ========================  ==================
Figure                                      Release 1.2      Release 1.3               Bound
==========================================  ===============  ========================  ==================
whole run (power_mw of the sign-off)        61.99 mW         45.52 mW, 73.4% of 1.2    52.7 mW, locked
                                            (run 69)         (run 75)
steady window                               64.47 mW         48.56 mW, 75.3% of 1.2    85% of 1.2
                                            (run 75)         (run 75)
==========================================  ===============  ========================  ==================

9.6 Flow and sign-off
---------------------

Every flow change of release 1.3 is behind a variable that only its build
sets and that is part of the stage signatures, listed below. With them
unset, releases 1.0 to 1.2 rebuild unchanged.

==================  ==================================================================
Variable            Setting in release 1.3
==================  ==================================================================
FLOW_CLOCK_GATES    the bank file, ``lp125/clock_gates.txt``
FLOW_DECAP          decap cells in the rows ahead of detailed routing
FLOW_ECO_SETUP      setup repair after routing, margin 0.1 ns
FLOW_ECO_HOLD       hold repair after routing, margin 0.02 ns, every mode at the slow
                    and fast corners, each with its own extracted wires
==================  ==================================================================

Both repairs run in the post-route repair step. Before them, the free-slot
path of the command queue into the scheduler read -0.206 ns of setup at the
slow corner, and scan_in[0] into the first flop of chain 0 read -0.012 ns
of hold in SHIFT at the fast corner.

The sign-off configuration ``signoff/pelister_ctm_125_lp.toml`` includes
``signoff/pelister_ctm_125_lp.limits.toml`` (the grade's limits and
power_mw at most 52.7) and runs FUNC_S, FUNC_W and SHIFT at the three
corners with the grade's constraints. It keeps 1.0's
ports, pins, pin order and outline, and holds the pin tables to 1.0's files
and the abstract, models and SDCs to ``handoff/1.3``. Its 40 faults are the
grade's, because the RTL patches are the same. The project scripts of
release 1.2 run on release 1.3 as well. The clock gate check with its two
fault cases, the steady-window power of both releases against 85% (with
its fault case at 50%) and the decap tiles are added.

10. Release 1.4: spare cells in the 125 MHz grade
=================================================

Release 1.4 replaces release 1.3 as the 125 MHz grade, with spare cells in
its base layers so that a later functional change can be made in the metal
and via layers alone. The level is ``pelister_ctm_125_lp-spare``. Its RTL,
clock gate list and synthesized netlist are those of release 1.3, and so
are its function, constraints (``grade125/constraints``), clocks, port
budgets, uncertainties, OCV, insertion and skew targets, utilisation
window, power bounds, outline, ports, pins, pin order, signal layers, eight
macros and limits. The layout is built anew in ``build/sp125``, and its
views and spare table are committed under ``handoff/1.4``.

10.1 Spare cells
----------------

The kit has no gate-array cells for changes, so the spares are ordinary
library cells, in clusters of the mix below (``sp125/spares.txt``). The mix
covers a wrong or missing term, a changed condition, a register bit and a
counter stage, and a hold or drive fix. A metal-only change can add no
cell, so hold repair needs delay cells in place and a rerouted net that
breaks an antenna rule needs a diode in place. A changed bit of a gated
bank becomes an ungated register with its hold multiplexer, hence two
mux2 a cluster.

====================  =====  ========================================
Cell                  Count  Inputs
====================  =====  ========================================
sg13g2_inv_2          2      tied low
sg13g2_nand2_2        2      tied low
sg13g2_nor2_2         2      tied low
sg13g2_a21oi_2        1      tied low
sg13g2_o21ai_1        1      tied low
sg13g2_xor2_1         1      tied low
sg13g2_buf_4          1      tied low
sg13g2_dlygate4sd3_1  1      tied low
sg13g2_mux2_2         2      tied low
sg13g2_sdfrbpq_1      2      D tied low, RESET_B tied high, CLK, SCD
                             and SCE on the tree, chain and scan_en
sg13g2_antennanp      2      open
sg13g2_tielo          5      four drive the low inputs, one is spare
sg13g2_tiehi          2      one drives the two resets, one is spare
====================  =====  ========================================

A cluster thus has 24 cells and 355.6 um2, and its 30 tied inputs are on
its own tie cells, at most seven loads each (the Liberty fanout limit is
8). No spare input is on a rail or floats, and no spare gate output has a
load. A spare register drives only the next scan input of its chain. Its
reset is held high, so it shifts with its chain and holds 0 in function.
A register that a change needs to reset to 1 takes an inverter ahead of D
and one after Q, because the kit's scan flops reset only to 0.

The clusters are set after the first global placement and before the
chains are stitched. One centre goes to the centroid of the logic in each
300 um tile that holds at least 20 cells, and further centres go to the
densest logic still beyond 150 um, until 97% of the logic lies within
150 um of a centre and every cell and every point on the wires from an
input port to loads beyond 300 um (scan_mode and scan_en to the clock roots
at the notch) within 270 um. Each cluster is laid in two rows at the free
place nearest its centre, clear of fixed cells, and fixed. The logic fills
about a quarter of the free rows, in the three channels and the central
and north-west rows, so the rule gives 48 clusters, which the picture of
the README shows.

Spare gates and ties are dont_touch, so no repair, resizing, buffering or
removal step takes them. Spare registers are not, because a dont_touch
flop stops the tree builder. Each sits on the tree of the domain of the
nearest register (never behind a clock gate, never in the clock and reset
unit), joins a chain of that domain, and is held by its fixed place and the
spare table. The spares are named ``spare_<cluster>_<cell>_<n>``.

The table below gives the spares on the routed layout, from the spare
check (``make sp125-check-spares``), which also fails on a floating spare
input, a resized spare register and a spare gate given a load (``make
sp125-check-spare-faults``). A logic cell is every standard cell that is
not a spare, fill, decap or antenna diode, and the distance is from its
centre to the centre of the nearest whole cluster.

=================================================  ======================================
Figure                                             Release 1.4
=================================================  ======================================
clusters, cells, area                              48, 1,152, 17,070 um2
spare registers by domain                          84 on sys_clk, 8 on ing_clk, 4 on cfg_clk
tie cells, most loads on one                       336, 7
logic cells within 150 um                          97.4% (rule 95%), 95th percentile 140.6 um
farthest logic cell                                282.5 um (rule 300 um)
=================================================  ======================================

The spare table ``handoff/1.4/spares.tsv`` lists each spare's cell,
cluster, place, clock, chain and position. It is written by
``scripts/spare_table.tcl`` from the routed DEF and held to the built copy
by the sign-off's rebuilt check.

10.2 Scan chains
----------------

In release 1.3 the worst setup and hold path was scan_in[0] into the first
flop of chain 0, the ingest mux's settle counter on smp_clk_s, about
1.6 mm from its pin. In FUNC_S its input is bound by the grade's 8 ns
maximum delay without the capture insertion, and in SHIFT at the fast
corner its hold takes in scan_clk's insertion.

In release 1.4 every chain begins and ends on a sys_clk flop, the free
flops nearest its scan_in and scan_out pins, 198 to 260 um from them. The
other sys_clk flops are cut into eight sectors by angle around the scan
ports, of equal count once the other domains are placed, and each sector
is walked out and back in rings of 40 um, so both ends of each walk lie
near the ports. The sample-clock flops (one block, strip then wide), the
ing_clk flops and the cfg_clk flops each join, as one block, the chain and
the place in it that lengthen it least. Every step between domains is one
that the functional constraints bound: sys_clk with smp_clk_s and with
ing_clk in both directions, smp_clk_s with smp_clk_w in both directions,
smp_clk_w into sys_clk and ing_clk into cfg_clk. sys_clk and cfg_clk are
related and timed as one. The stitch stops on any other step. The synchronizer rules of
Section 6.4 hold.

The chains hold 957 or 958 flops, the 96 spare registers included, with
seven lockup latches: two in chain 0 around the cfg_clk block and five in
chain 7 around the sample-clock and ing_clk blocks. The floorplan and scan
check reports each chain's first and last flop, its domain and its
distance from the pin, and fails on a chain that begins on a sample-clock
flop (``make sp125-check-chain-end-fault``).

10.3 Metal-only change flow
---------------------------

A functional change of release 1.4 is made on its routed database in the
metal and via layers alone, by ``make metal-route`` (``tools/metal.mk``,
``flow/metal_change.tcl``). The changed source is synthesized with release
1.3's clock gate list, and the changed cones are found as release 1.1
found them: a register is changed where its next state differs from the
layout's under random words, or where it is new, and the cones are cut at
nets of the layout that compute alike. Each cone is mapped by synthesis
onto the spare logic types (inv, nand2, nor2, a21oi, o21ai, xor2, mux2),
with all of them and without o21ai, a21oi or both, and the mapping that
the fewest whole clusters can hold is taken.

Each new register takes the nearest free spare register on the root of its
own domain, and each gate the nearest free spare of its type or of a type
that does its job with some inputs tied. The spares' inputs leave their
ties, the changed registers' data pins take the new nets, and only the
touched nets are routed again, with every cell fixed. No repair command
reuses a spare, so the step repairs by script: a spare delay gate ahead of
a register whose hold is under 0.02 ns, a spare buffer on a net with a
slew or load fault, and for an antenna fault first a hop to an upper layer
and then a free spare diode. Setup is checked, and a miss stops the step.
The step also stops on any cell added, moved or resized, and writes the DEF
and GDS with the fill and decap unchanged. A new register behind a clock
gate takes an ungated spare register with a spare mux2 that holds its
value, and a register that resets to 1 a spare register between two
spare inverters.

The flow was tried once on a copy of the 1.4 layout, with a change that is
never released: a register EVENTS at byte address 0x48 with a sticky
cfg_clk flag (bit 31, an AXI read above the map) and a sticky sys_clk flag
(bit 29, the refresh debt at URGENT_DEBT), cleared by a write, in
``sp125/trial/``. Its cones hold 24 gates, which took 30 spare gates and 2
spare registers in six clusters, 30 to 412 um from the gates they replace,
with 78 nets routed again and no cell added, moved or resized. The trial's
sign-off keeps the base layers of 1.4 and passed every check that does not
rest on the bench, the bench, DRC and LVS included (run 79).

10.4 Area, decoupling and power
-------------------------------

The spares are counted as cells in the utilisation, and the decap walk of
Section 9.4 fills around the clusters. The figures below come from the
routed layout (run 77) and its sign-off (run 78).

===============================  ==============  ==============
Figure                           Release 1.3     Release 1.4
===============================  ==============  ==============
cell area                        803,990 um2     817,316 um2
spare cells                      none            1,152, 17,070 um2
routed utilisation               51.84%          52.12%
decap_8 and decap_4 cells        160,021, 7,457  159,205, 7,447
decap share of the free sites    97.6%           97.71%
whole run (power_mw)             45.52 mW        45.69 mW
steady window                    48.56 mW        48.73 mW, 75.58% of 1.2
===============================  ==============  ==============

The power bounds of Section 9.5 hold (52.7 mW on the whole run, 85% of
release 1.2's 64.47 mW over the steady window). The spares add 0.17 mW,
the clock pins of the 96 spare registers and their share of the trees.

10.5 Flow and sign-off
----------------------

Every flow change of release 1.4 is behind a variable that only its build
sets and that is part of the stage signatures, listed below, beside those
of release 1.3 in Section 9.6.

==================  ==================================================================
Variable            Setting in release 1.4
==================  ==================================================================
FLOW_SPARES         the spare mix and distance rule, ``sp125/spares.txt``
FLOW_CHAIN_ENDS     chain ends on sys_clk flops beside the scan ports, sector walks
FLOW_CLOCK_ROUNDS   eight rounds of the clock insertion trim after routing, where
                    the block takes four
==================  ==================================================================

The sys_clk tree of release 1.4 came out of routing at 2.319 ns. A pair
added behind a delay chain of one pair gains far less than that chain's own
pair, whose last inverter drives the tree, so four rounds left it at
2.578 ns, and eight end at 2.669 ns.

The sign-off configuration ``signoff/pelister_ctm_125_lp_spare.toml``
includes ``signoff/pelister_ctm_125_lp.limits.toml`` and runs FUNC_S,
FUNC_W and SHIFT at the three corners with the grade's constraints and the
grade's 40 faults on release 1.3's source. It keeps 1.0's ports, pins, pin
order and outline, and holds the pin tables to 1.0's files and the
abstract, models, SDCs and spare table to ``handoff/1.4``. The project
scripts of release 1.3 run on release 1.4 as well, with the spare check
and its three faults and the chain-end check and its fault added.

11. Release 1.5: the first metal-only revision of the 125 MHz grade
===================================================================

Release 1.5 replaces release 1.4 as the 125 MHz grade. It is made from the
routed database of release 1.4 in the metal and via layers alone, on the
spare cells of Section 10.1, so that a chip with the base masks of release
1.4 takes it with new metal masks only. The level is
``pelister_ctm_125_lp-mf``. Its patches of the RTL, reference model,
testbench and project tests are in ``mf125/`` and are applied to a copy of
release 1.3's source in ``build/mf125``. All that this section does not
change is as in release 1.4. Release 1.6 is laid out anew and needs neither
the metal-only stage nor this layout, so the make targets of this section
are in ``mf125/release.mk``, which runs with the Makefile of commit
fdc3e84.

11.1 Counter clears and command flags
-------------------------------------

The revision changes the clear of the three error counters and gives three
more bits of STATUS a meaning. It differs from release 1.4 at the registers
as listed below.

=============================================  ==========================  ==================================
Item                                           Release 1.4                 Release 1.5
=============================================  ==========================  ==================================
clear of ECC_CORRECTED, ECC_UNCORRECTABLE or   at two sys_clk edges, the   at one sys_clk edge, an event
STRAY_BEATS                                    events there lost           there counted
start or stop that is not taken                dropped                     dropped, start_error or
                                                                           stop_error set
STATUS bits 29, 30 and 31                      0                           start_error, revision at 1,
                                                                           stop_error
=============================================  ==========================  ==================================

A write of any value to ECC_CORRECTED (0x24), ECC_UNCORRECTABLE (0x28) or
STRAY_BEATS (0x44) clears that counter. As in release 1.1 (Section 4.7) the
clear is high during the cfg_clk cycle in which the write is made, which
ends with axi_bvalid rising. cfg_clk is sys_clk divided by two with aligned
rising edges, so the counter sees the clear at two sys_clk edges. The first
is the clear edge, one sys_clk period before axi_bvalid rises, and the
second is the response edge, at which it rises. Release 1.5 clears at the
clear edge alone. There the count becomes 1 if the counter's event arrives
at that edge and 0 otherwise, and at the response edge the counter counts
as usual. A read after a clear therefore returns the events counted from
the clear edge on. The count still holds at 0xFFFF, and a full counter is
cleared like any other.

The count after the response edge depends on the events at the two edges
as follows.

==================  ==================  ===========  ===========
Clear edge          Response edge       Release 1.4  Release 1.5
==================  ==================  ===========  ===========
no event            no event            0            0
event               no event            0            1
no event            event               0            1
event               event               0            2
==================  ==================  ===========  ===========

A read returns the count that the counter holds at the cfg_clk edge that
takes the read's address. A read taken at the same edge as the address and
data of the clearing write returns the count before the clear. One taken at
the response edge returns the count after the clear edge, which is 1 with
an event at the clear edge and 0 without, where release 1.4 returns 0. One
taken at the next cfg_clk edge returns the count after the response edge.

Software that reads a counter and then clears it still loses the events
counted from the edge that takes the read's address to the edge before the
clear edge. With the read and the write taken at one cfg_clk edge, the
events of that edge alone are lost. A write is made only after the response
of the previous write has been taken, so two writes are made at least two
cfg_clk cycles apart. Two clears in back-to-back writes, of one counter or
of two, therefore act at clear edges at least four sys_clk edges apart,
each as above.

The commands and the conditions under which the sys_clk domain takes them
are those of Section 4.3. A start is taken while idle, with config_valid
and sdram_ready, and not in the cycle of an accepted apply or the two
cycles after it. A stop is taken while running, unless a start is taken in
the same cycle. In release 1.5 a start or stop that the sys_clk domain sees
and does not take sets start_error or stop_error. The flag stays set until
a command of its kind is taken, which clears it, or until rst_sys_n. An
apply, a command of the other kind and rst_cfg_n leave it as it is. The
flags reach STATUS through the same timed paths as apply_error, so a STATUS
read taken at the response edge of the CTRL write returns the flags as they
were, and one taken at the next cfg_clk edge returns them as the command
left them.

A single start or stop sets or clears its flag as given below.

=======  ====================================================  ==========  ==============
Command  State when seen                                       Taken       Flag after it
=======  ====================================================  ==========  ==============
start    idle, config_valid and sdram_ready, no accepted       yes         start_error 0
         apply in the same or the two previous cycles
start    running or draining                                   no          start_error 1
start    config_valid 0, before the first apply                no          start_error 1
start    sdram_ready 0, while the SDRAM is initialised         no          start_error 1
start    in the CTRL write of an apply that is taken           no          start_error 1
stop     running                                               yes         stop_error 0
stop     idle or draining                                      no          stop_error 1
=======  ====================================================  ==========  ==============

A start and a stop written together are seen in the same cycle. A start is
taken only while idle and a stop only while running, so at most one of the
two is taken. The outcomes are as follows.

==================================================  ==============  ==============  ===========  ==========
State when seen                                     Start           Stop            start_error  stop_error
==================================================  ==============  ==============  ===========  ==========
idle with a start that can be taken                 taken           not taken       0            1
running                                             not taken       taken           1            0
any other state, or with an apply that is taken     not taken       not taken       1            1
==================================================  ==============  ==============  ===========  ==========

The sys_clk domain leaves rst_sys_n at the third rising edge of sys_clk
after the pin rises (interface document, Section 3). At that edge it loads
its copy of the command toggles with every command masked, as in release
1.4. A command written while rst_sys_n is asserted, or whose write response
rises at the first or second sys_clk edge after rst_sys_n rises, is
therefore dropped without a flag. A command whose response rises at the
third edge or later is seen and is taken or flagged as above. rst_sys_n
clears both flags, and rst_cfg_n alone leaves them and issues no command.

ID reads the same in every release. STATUS bit 30 (revision) reads 1 in
release 1.5 and 0 in release 1.4 and earlier, in every state and during
rst_sys_n, so software tells the two apart by that bit. STATUS reads
0x4000_0010 after reset.

11.2 Metal-only change
----------------------

The revision is made by the stage of Section 10.3 (``make mf125-route``),
with three additions that the trial did not need, from a copy of the
routed 1.4 database in ``build/mf125``.

- The change names its changed registers and its moved nets in
  ``mf125/change.txt``. A clear needs the held address, data, write
  alignment and a 6-bit index together, which random words reach a few
  times in 20,480, so the stage does not find changed registers by random
  words alone: a register that differs and that the change does not name
  stops the step.
- A move takes every load of one layout net onto the output of a spare.
  For each counter the stage finds the net nearest the root through which
  its 15 upper bits see the clear, by words under which each candidate net
  is justified to 1 and to 0, and the spare that drives the new net adds
  the first-edge term to the clear. The upper bits then keep their logic.
- A changed register whose new next state is a small function of its old
  one and of at most three layout nets keeps its cone and takes that
  function alone. Bit 0 of each counter takes its old next state OR the
  moved clear AND its event AND a reset term.

The step writes the patched netlist (the layout's netlist with the patch),
and the equivalence tool proves it equal to the resynthesized netlist
before any spare is taken (``make mf125-equiv``). The gates of the moves
and of the changed registers take the nearest free spares first, since
their paths cross from cfg_clk or start at the address pins. A net that the
patch takes over the fanout limit of 8 hands the patch's loads, and the
nearest other loads, to a spare buffer.

The revision takes 79 spare gates and 3 spare registers, with 3 spare
buffers for fanout, moves 18 loads of three nets, and reroutes 173 nets;
no cell is added, removed, resized or moved, and the fill and decap stay as
in release 1.4 (run 82). Hold needed no spare delay gate and no antenna
fault occurred, so those repairs, and the layer hop and spare diode, were
not used. Setup is checked, not repaired, by the step; the first layout
missed it at three patch ends by up to 1.304 ns, and the spare order and a
smaller function for bit 0 brought every patch end to +0.608 ns or more.
``handoff/1.5/spares.tsv`` gives each spare's use.

11.3 Base layers and masks
--------------------------

A record of each release's base layers is committed with its views:
``scripts/base_record.py`` writes a SHA-256 digest of each GDS layer's
shapes after flattening, with its shape count, a digest of the text of
each text layer, and a digest of every cell's master, place and
orientation from the DEF, fill and decap included, with the count of each
master. ``handoff/1.4/base_layers.txt`` holds the released 1.4 layout, and
sign-off's check of rebuilt views holds it to the record of the layout
just built, in the configurations of both releases. One decap cell moved by
one site changes the placement digest and nine layer digests.

``scripts/base_compare.py`` lists the layers whose digests differ between
two records and fails when a base layer or the placement differs. Between
1.4 and 1.5 the digests of Metal1 to Metal5 and Via1 to Via4 differ, and
every other layer and the placement are equal (``make mf125-masks``). Those
nine layers are the masks that a chip with the 1.4 base masks orders.

11.4 Sign-off and views
-----------------------

The configuration ``signoff/pelister_ctm_125_lp_mf.toml`` (level
``pelister_ctm_125_lp-mf``) includes
``signoff/pelister_ctm_125_lp.limits.toml`` and runs FUNC_S, FUNC_W and
SHIFT at the three corners with the grade's constraints, the bench of
Section 11.1 on the patched source, gatesim, coverage and mutants, the
grade's 40 faults on release 1.5's source and 19 faults of its own, one on
each line of logic of the RTL patch that the pins can show. Four added
lines cannot be seen at the pins and have no fault of their own: the term
``!start_taken`` in ``stop_taken`` (a start is taken only while idle), the
apply terms of ``start_taken`` for writes made apart, ``!clear_mark`` in
the mark's update (a clear is never high for three edges), and the mark's
reset value. Its frozen table starts from 1.4's final DEF and keeps
base_layers, ports, pins, pin order and outline, and its goals hold cells
added, removed, resized and moved at 0. The pin tables are held to 1.0's
files and the Liberty, SDCs, base-layer record and spare table to
``handoff/1.5``; the abstract is held by the abstract comparison without
antenna lines. 1.4's spare table and spare check stay as released; 1.5's
spare check (``scripts/check_spare_use.tcl``) holds that each spare of the
change list drives a load off its ties, that every other spare drives
nothing and sits on its ties, and fails on a free spare wired off its tie
and on a taken spare whose load is cut. Every project script of release
1.4 runs on release 1.5.

11.5 Bench
----------

The sign-off keeps the twelve runs of Section 7.3, the most its design
check allows, and each case of Section 11.1 runs inside one of them, and
also as a run of its own in ``tests/run_bench.sh``, as listed below.

===================  ======================  ==========================================================
Case                 Inside sign-off run     Content
===================  ======================  ==========================================================
clear_idle           counters                STRAY_BEATS cleared with no event at either edge
clear_first          counters                an event at the clear edge, counted after the clear
clear_second         counters                an event at the response edge only
clear_both           counters                events at both edges, the count 2 after the response edge
clear_saturated      counters                a clear of a counter that holds 0xFFFF
read_at_clear        counters                reads taken at the write's edge, the response edge and
                                             the next cfg_clk edge
clear_pair           counters                the tightest back-to-back clears, of two counters and of
                                             one counter twice
start_error          registers               each rule of Section 11.1 that sets or clears the flag
stop_error           registers               the same for stop_error, a stop while draining included
start_stop           registers               a start and a stop written together in each state
revision             registers               STATUS bit 30 in every state and during rst_sys_n
command_after_reset  reset_sys               a command whose response rises in the first cycles after
                                             rst_sys_n, dropped without a flag
===================  ======================  ==========================================================

reset_sys also takes rst_sys_n alone in mid-traffic with both flags set
and all three counters above 0, which clears them, and reset_cfg takes
rst_cfg_n alone in mid-traffic with both flags set, which keeps them. The
two ECC counters are held to the one-edge model in the errored-beat runs of
release 1.1 (ecc and counters), and the exact-edge cases use STRAY_BEATS,
whose beats the PHY model places at chosen edges. The reference model and
the bench's counter model clear at one edge, and the reference model
carries the two-edge clear of release 1.1 and a silent flag as faults that
its own check finds.

12. Release 1.6: the grade's revision, laid out anew
====================================================

Release 1.6 replaces release 1.5 as the 125 MHz grade. It mends three
faults of release 1.5's RTL, two of which are in every release, and is
synthesized and laid out anew as release 1.4 was, with spare clusters and
chain ends, on the floorplan, pins and outline of release 1.0. The level
is ``pelister_ctm_125_lp-rv``. Its RTL patch, faults, constraints and spare
mix are in ``rv125/`` and are applied to a copy of release 1.5's source in
``build/rv125``. All that this section does not change is as in release
1.5, registers, STATUS bits 29 to 31 and the one-edge counter clears
included, so software cannot tell release 1.6 from release 1.5.

12.1 Refresh and bus direction
------------------------------

Each bank timer marks a row that an ACTIVE opens as unserved until a READ,
WRITE or PRECHARGE reaches that bank. A refresh at a debt of 4 or 5 with
requests waiting starts only when no row is unserved and no row command is
picked in the same cycle, since that command's ACTIVE is marked one edge
later. At a debt of 6 it starts at once, which leaves two intervals below
the limit of 8 for the sequence. The direction rule of Section 4.5 counts a
hit as waiting only once its bank is ready for a READ or WRITE.

Release 1.5 started a refresh at a debt of 4 whatever rows were open, and
held the bus for read hits still in t_rcd. With TIMING0 = 0x0D090506,
TIMING1 = 0x02090403 and REFRESH = 26 in wide mode, each refresh then
closed the rows opened after the one before it unused. Each refresh paid
for one interval, the debt stayed at 3 to 4, and no READ or WRITE was
issued again, so a stop never drained. A row cycle with one data command is
t_rfc + max(t_rcd + max(t_wr, 4) + t_rp, t_ras + t_rp, t_rc) cycles long
(24 at that timing, 19 at the default timing), one more for each of t_rfc
and t_rcd below 2. At a refresh_interval of at least that, the row opened
after each refresh serves before the next refresh closes it, so data keeps
moving. Below a refresh's own length no controller keeps the debt within 8.
The workload's figure is 2.000 cycles per sample in both releases.

12.2 command_pending during rst_sys_n
-------------------------------------

While the sys_clk domain is in reset, its copy of the command toggles
follows the register file's, and a flag (command_dropped) is set by a
command written in the reset and cleared when the reset ends.
command_pending is the toggles differing or that flag, so it reads 0 in
the reset until a command is written and 1 from then until the reset ends.
While rst_cfg_n is asserted as well, as at power-up, the copy is cleared
and the flag held at 0, because the register file's toggles are then
loaded from the copy, so rst_cfg_n within rst_sys_n also clears
command_pending. The commands are still dropped and no flag is set.
Release 1.5 cleared the copy in the reset, so the bit showed a parity of
the command writes instead (interface document, Section 6).

12.3 Page size at the ingest port
---------------------------------

The ingest port judges line lengths by its own copy of the page size
(``u_ingest_port.page_code_port``, ing_clk), which loads u_control's
page_code only while the port does not accept. The page size changes only
by an apply, taken while idle and at least 3 sys_clk cycles before a start
can set running, or by rst_sys_n at the edge that clears running. The copy
is therefore settled before the port accepts and never changes while it
does, which is the reason of the static crossing in the configuration.
In release 1.5 rst_sys_n alone reloaded page_code at the edge that cleared
running, while the port went on accepting for two or three ing_clk edges
until running had crossed its synchronizer, so a sample there was judged
against a line of 512 << page_code with the new code and the ingest
counters could gain or miss a count.

12.4 Layout
-----------

The level runs the flow of release 1.4 from its own synthesis, with two
rules that release 1.4's layout does not use. The spare mix
``rv125/spares.txt`` gives a plan distance of 220 um: the plan takes logic
that global placement left over a macro at the macro's nearest edge, takes
each cluster centre where a cluster can stand, and adds centres until
every point lies within 220 um of one. A trial on release 1.5's source with
1.4's plan left five cells in the 46 um channel between the ingest FIFO
macros up to 333.8 um from a cluster, where legalisation had moved them
and no cluster fits. ``FLOW_SYNC_DIRECT=1`` keeps every repair after the
clock tree off the nets between synchroniser stages, where the trial's
hold repair at global route had put two buffers and the scan check failed.
Release 1.4's placement rebuilt with the changed scripts is unchanged.

12.5 Sign-off and views
-----------------------

The configuration ``signoff/pelister_ctm_125_lp_rv.toml`` (level
``pelister_ctm_125_lp-rv``) includes
``signoff/pelister_ctm_125_lp.limits.toml`` and runs FUNC_S, FUNC_W and
SHIFT at the three corners with the constraints of ``rv125/constraints``,
which are the grade's with the crossing comment made true of the port's
copy. It runs the bench on the patched source, gatesim, coverage and
mutants, the grade's 40 faults and release 1.5's 19 on release 1.6's
source, and 10 faults of its own: three that put back release 1.5's rule
for each mended fault, and one on each other added line of logic that the
pins can show. A copy at the port that loads while the port accepts lags
u_control's page size by one edge and differs only at the last accepting
edge after rst_sys_n, after which no sample is taken, so the load
condition has no fault of its own. The reset value of the unserved mark (the first PRECHARGE
ALL of the initialisation clears it) and the rst_cfg_n term of the seen
copy (the two copies agree within two cycles in two-state simulation) have
no fault of their own, and the unserved clear by READ or WRITE, the
picked row command and the ready term of the direction rule show only in
the timing of DFI commands. Its frozen table keeps the ports, pins, pin order and
outline of release 1.0's layout. The pin tables are held to 1.0's files,
and the abstract, Liberty, SDCs, spare table and base-layer record to
``handoff/1.6``. Every project script of release 1.4 runs on release 1.6.

12.6 Bench
----------

The sign-off keeps the twelve runs, and each new case runs inside one of
them, as listed below. The SDRAM model also checks, in every run, that no
refresh at a debt below 6 closes a row that has served no READ or WRITE
(with one interval of slack, since the model's intervals start 16 cycles
after the controller's), and it takes a new refresh_interval when the
interval in progress ends.

===================  ======================  ==========================================================
Case                 Inside sign-off run     Content
===================  ======================  ==========================================================
refresh_drain        registers               TIMING0 0x0D090506, TIMING1 0x02090403, REFRESH 26, wide
                                             mode: a one-line frame, the next with the egress stalled,
                                             and a stop. No READ or WRITE waits more than 2,048 cycles
                                             and ten intervals while tiles are owed, and the drain
                                             ends within its bound
page_size_at_reset   registers               rst_sys_n alone so that the page size changes between
                                             samples 511 and 512 of a line dropped whole, with the
                                             ingest counters checked
pending_in_reset     reset_sys               after three and after two refused starts, command_pending
                                             in rst_sys_n before and after a start written there, the
                                             second with rst_cfg_n inside the reset
===================  ======================  ==========================================================

On release 1.5's RTL the drain fails ("no READ or WRITE for 2309 cycles,
7183 WRITEs issued"), the page case counts 513 samples dropped for one
line, the pending case reads command_pending 1 before any command in the
reset, and the model's row check fails the workload and eight other runs.
On release 1.6 the drain ends after 529,253 cycles with a longest wait of
79. The drain takes the place of the registers run's six-line restart in
FUNC_W at the quick timing, and the bench takes about 0.4 s more in all
(29.75 s against 29.37 s, one load of the machine).

