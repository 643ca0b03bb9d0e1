===============================
Pelister-CTM chip integration
===============================

Pelister-CTM is one flat, hardened block (``pelister_ctm``) in IHP SG13G2,
closed at 100 MHz at the slow corner with 5% OCV in the modes FUNC_S, FUNC_W
and SHIFT from one routed database. The chip places it as a macro on an
L-shaped outline, times it from the hand-off views and feeds it from
TopMetal2. This document gives what the chip must provide and what it may
rely on. Ports, protocols and registers are given in the Pelister-CTM
interface document, and the function in the Pelister-CTM specification.

Figures are from the release layout, signed off in run 33, unless a
table names another run. Release 1.1 is given in Section 11, release 1.2,
the 125 MHz grade, in Section 12, and release 1.3, the grade at lower
power, in Section 13.

1. Abstract
===========

1.1 Outline and pins
--------------------

The block is a rectangle of 2,910 by 1,940 um from whose north-east corner
a notch of 1,020 by 775 um is taken for the digitizer receive block. Its
origin is the south-west corner. The abstract's SIZE is the bounding
rectangle, and its outline is the L given below.

==============  ===============================================================
Item            Value
==============  ===============================================================
outline         (0, 0), (0, 1940), (1890, 1940), (1890, 1165), (2910, 1165),
                (2910, 0) um
notch faces     west face x = 1,890 um (y 1,165 to 1,940), south face
                y = 1,165 um (x 1,890 to 2,910)
notch pins      ing\_ pins on the south face, smp_clk_s and smp_clk_w on the
                west face near the inner corner
other pins      dfi\_ south edge, egr\_ west edge, axi\_, sys_clk, cfg_clk,
                scan_clk, scan\_ and rst\_ north edge
signal layers   Metal2 and Metal3 pins, Metal1 to Metal5 used inside
==============  ===============================================================

Each pin on a notch face is drawn 0.3 um inside the face (for example
ing_valid on Metal2 from y = 1,163.7 to 1,164.7 um), so that the router's
check does not read the outside of the L as a short against the pin. The
receive block must connect to these pins 0.3 um inside the face. Pins on
the outer edges touch the edge.

1.2 Obstructions
----------------

The abstract obstructs Metal1 to TopMetal1 with the L polygon, and carries
the same polygon on the OVERLAP layer. The notch and TopMetal2 are free, so
the receive block may be placed in the notch and the chip may route
TopMetal2 anywhere over the block. Pin access is through the pin shapes
only.

1.3 Supply pins
---------------

The supply pins VDD and VSS are the block's vertical TopMetal1 straps, as
listed below. They run from y = 11.12 um to 1,928 um west of the notch and
to 1,163.36 um under it.

=========  ==========  ==============  ===============================================
Net        Width (um)  Pitch (um)      Left edges (um)
=========  ==========  ==============  ===============================================
VSS        4.0         75.44           57.865 + n x 75.44, n = 0 to 37
VDD        4.0         75.44           95.585 + n x 75.44, n = 0 to 37
VDD        4.0         single          2,162.86, in two pieces (y 11.12 to 408.87 and
                                       505.89 to 915.39) in the gap between the FIFO
                                       macro columns
=========  ==========  ==============  ===============================================

The chip joins the straps from TopMetal2 with vias on each strap. The block
has no Metal5 core grid, and its Metal5 straps over the SRAMs are internal.

2. Clocks
=========

2.1 Roots
---------

The block has five clock ports, listed below with their periods.

==========  ===========  ============================================================
Clock       Period (ns)  Relation
==========  ===========  ============================================================
sys_clk     10.0         main clock
cfg_clk     20.0         sys_clk divided by 2 in the chip's clock block, rising edges
                         aligned with those of sys_clk
smp_clk_s   10.416       strip-mode sample clock, asynchronous to every other clock
smp_clk_w   16.666       wide-swath sample clock, asynchronous to every other clock
scan_clk    40.0         SHIFT only, reaches every root through its shift-mode mux
==========  ===========  ============================================================

cfg_clk enters on its own port. The hand-off SDC declares it with the same
time origin as sys_clk, so every path between the two is timed over one
sys_clk period. The chip must deliver the two with their rising edges
aligned at the block's pins, within the skew that its own tree allows for
synchronous clocks.

ing_clk is generated inside the block by the glitch-free mux from
smp_clk_s (FUNC_S) or smp_clk_w (FUNC_W). Both sample clocks must keep
running while the ingest select changes. A switch waits for the clock that
must answer, and if that clock stops, ing_clk stays stopped until the
recovery of Section 3. A sample clock that stops must rest low, because a
clock gate holds its state while its clock is high. The sample clock that
carries ing_clk must run from a stop until STATUS.idle is 1. While it is
stopped the drain waits, and asserting rst_ing_n lets it end, with the
lines still in the FIFO discarded.

2.2 Insertion delay
-------------------

The chip's tree must give its registers on sys_clk and cfg_clk the block's
insertion, so that the port budgets of Section 4 and the compressors'
interfaces meet. The mean insertion of each domain on the routed layout,
with extracted wires, is given below (clock report of run 33).

==========  ======  ==========  ==========  ==========
Clock       Mode    Slow (ns)   Typ (ns)    Fast (ns)
==========  ======  ==========  ==========  ==========
sys_clk     FUNC_S  2.654       1.643       1.089
cfg_clk     FUNC_S  2.737       1.781       1.241
ing_clk     FUNC_S  3.002       1.912       1.301
ing_clk     FUNC_W  2.984       1.901       1.295
scan_clk    SHIFT   3.132       1.929       1.276
==========  ======  ==========  ==========  ==========

sys_clk and cfg_clk have the same insertion in FUNC_W as in FUNC_S. The
timing models carry the clock tree as min and max clock tree paths on each
clock pin, at the smallest input slew, as below. The spread on the selected
sample clock covers the mux's own flops and the ing_clk sinks, and the
other sample clock reaches only the mux's flops.

==========  ======  =============  =============  =============
Clock pin   Mode    Slow (ns)      Typ (ns)       Fast (ns)
==========  ======  =============  =============  =============
sys_clk     both    2.574 / 2.720  1.586 / 1.691  1.050 / 1.124
cfg_clk     both    2.700 / 2.715  1.760 / 1.771  1.227 / 1.238
smp_clk_s   FUNC_S  2.623 / 3.075  1.663 / 1.957  1.135 / 1.327
smp_clk_w   FUNC_W  2.659 / 3.051  1.689 / 1.943  1.155 / 1.319
==========  ======  =============  =============  =============

3. Resets
=========

The three resets are active low and asynchronous at the pins. All three
must be asserted together at power-up, so that they overlap, and each must
be held low for at least four cycles of its domain's clock (for rst_ing_n,
four cycles of the slower sample clock, with both sample clocks running).
After power-up each reset may be asserted alone, with the effects below.

==========  =====================================================================
Reset       Effect when asserted alone
==========  =====================================================================
rst_sys_n   resets the sys_clk logic and the working copies. The DFI is
            deselected with dfi_cke 0, and an apply with the full SDRAM
            initialisation is needed before the next start
rst_cfg_n   resets the register file alone. Traffic and the working copies are
            untouched
rst_ing_n   resets the ingest port, the FIFO write side and the glitch-free
            mux. ing_clk stops while it is asserted
==========  =====================================================================

If a sample clock stops during a switch of the ingest clock, ing_clk can
stay stopped. The chip recovers by asserting rst_sys_n and rst_ing_n so
that they overlap, in either order, with the stopped clock still stopped
and resting low, and by releasing them in either order. ing_clk then runs
from smp_clk_s, and software applies the configuration again and starts.
smp_clk_s itself must run for the recovery. The Pelister-CTM
specification, Section 4.1.1, gives the procedure and its timing.

Each reset reaches its synchronizers under a maximum delay of 10 ns from
the pin, and has no hold requirement (Section 5.3). In SHIFT the
synchronizers are bypassed.

4. Port budgets
===============

A delay range from 0 is counted from the mean clock arrival at the block's
port registers. The ingest delay is the digitizer's fixed launch offset
after the sample clock at the pin, so its minimum equals its maximum. Every
input, clocks included, is taken as driven by sg13g2_buf_4. The budgets in
FUNC_S and FUNC_W are given below.

=========  ==========  ==========  ===========  ============  ========
Ports      Clock       Input (ns)  Output (ns)  Counted from  Load
=========  ==========  ==========  ===========  ============  ========
dfi\_      sys_clk     0 to 4.0    0 to 4.0     mean arrival  20 fF
egr\_      sys_clk     0 to 5.0    0 to 5.0     mean arrival  50 fF
axi\_      cfg_clk     0 to 9.0    0 to 9.0     mean arrival  50 fF
scan\_     sys_clk     0 to 4.0    0 to 4.0     mean arrival  50 fF
ing\_      smp_clk_s   3.6                      clock pin
ing\_      smp_clk_w   5.8                      clock pin
=========  ==========  ==========  ===========  ============  ========

The DFI load is about 100 um of wire to the adjoining PHY. The egress, AXI
and scan loads are the wire to the chip's first repeater, at most about
270 um. A longer net must be repeated by the chip. In SHIFT every input
other than the clocks, scan_mode and scan_en has a budget of 0 to 10 ns and
every output 0 to 10 ns, on scan_clk.

5. Timing views and constraints
===============================

5.1 Timing models
-----------------

The timing models are single Liberty cells of the routed block, one for
each functional mode and corner, and each was written in a session with
only that corner loaded. They are listed below.

==============================  ======  ======  =================================
File                            Mode    Corner  Libraries of the corner
==============================  ======  ======  =================================
pelister_ctm_func_s_slow.lib    FUNC_S  slow    slow_1p08V_125C
pelister_ctm_func_s_typ.lib     FUNC_S  typ     typ_1p20V_25C
pelister_ctm_func_s_fast.lib    FUNC_S  fast    fast_1p32V_m40C, SRAMs m55C
pelister_ctm_func_w_slow.lib    FUNC_W  slow    slow_1p08V_125C
pelister_ctm_func_w_typ.lib     FUNC_W  typ     typ_1p20V_25C
pelister_ctm_func_w_fast.lib    FUNC_W  fast    fast_1p32V_m40C, SRAMs m55C
==============================  ======  ======  =================================

A model holds the setup and hold checks of every input against its clock
pin, the clock-to-output arcs, the clock tree paths of Section 2.2, the pin
loads and the limits. It was written without the input driving cell, so
the chip's own driver is counted once. Each arc is given twice, and the
timing group with ``sdf_cond : "1'b1"`` holds the early (min) times. The
internal crossings and the reset exceptions are not in a model, because
they do not reach a port.

SHIFT has no model. The chip times scan from the block's netlist with the
SHIFT hand-off SDC and the SPEF, as it does for a flat check of any mode.

5.2 Hand-off SDC
----------------

Each mode has one SDC that stands alone (pelister_ctm_func_s.sdc,
pelister_ctm_func_w.sdc, pelister_ctm_shift.sdc). It is generated from the
project's constraints on the routed layout, with every computed value
written out as a plain command, and it keeps each constraint's written
reason as a comment above it. Clocks are propagated.

The project's constraints count the port budgets from the mean clock
arrival by a helper of the sign-off installation, which the chip does not
have. The hand-off SDC replaces each call with the form
``-clock CLOCK -reference_pin PIN``, where PIN is the clock pin of the
register whose arrival lies nearest the mean at the slow, typical and fast
corners. The reference pin follows the layout, so the budget keeps its
meaning at every corner. The pins chosen on the release layout are listed
below.

==========  ======  =============================================================
Clock       Modes   Reference pin
==========  ======  =============================================================
sys_clk     FUNC_*  ``u_sdram_ctrl.u_queue.stored_col[320]$_DFFE_PP_/CLK``
cfg_clk     FUNC_*  ``u_regfile.staged_init_wait[9]$_DFFE_PP_/CLK``
scan_clk    SHIFT   ``u_sdram_ctrl.u_queue.stored_payload[812]$_DFFE_PP_/CLK``
==========  ======  =============================================================

With the block's netlist, Liberty and SPEF, each hand-off SDC reads without
a warning and gives the same worst slack as the project's constraints
within 1 ps (run 33).

At the chip, the block is a model, and only the hand-off SDC's clocks,
uncertainties, derates and case analysis on ports apply. Its lines on inner
pins, on ing_clk and the port budgets belong to the block. The chip's own
SDC takes the clock definitions of the mode whose model it reads.

5.3 Exceptions
--------------

Every exception of the hand-off is listed below by mode with its reason.
Each crossing bound is the shortest period in the block, so that the bits
of a Gray word or a handshake arrive within one period of either clock.

======  ===========================================================  ==============================================
Mode    Exception                                                    Reason
======  ===========================================================  ==============================================
FUNC_*  case analysis scan_mode 0, scan_en 0                         scan off. The root muxes pass the functional
                                                                     clocks and the clock gates follow their enables
FUNC_S  case analysis strip gate GATE 1, wide gate GATE 0            ing_clk has one source in each mode
FUNC_W  case analysis strip gate GATE 0, wide gate GATE 1            ing_clk has one source in each mode
FUNC_S  generated clock ing_clk from smp_clk_s, -combinational, on   output of the glitch-free mux (OR of the two
        ``u_clock_reset.u_ing_mux.u_output.u_cell/X``                gated sample clocks)
FUNC_W  generated clock ing_clk from smp_clk_w, as above             as above
FUNC_*  max delay 10 ns from rst\_*, hold false                      asynchronous assertion, release through each
                                                                     domain's synchronizer
FUNC_*  max delay 10 ns, hold false: ing_clk to sys_clk              FIFO write pointers, stop flag and clear
                                                                     handshake into the read side
FUNC_*  max delay 10 ns, hold false: sys_clk to ing_clk              FIFO read pointers, run flag, clear handshake
                                                                     and the static page size
FUNC_*  max delay 10 ns, hold false: ing_clk to cfg_clk              Gray event counters into the register file
FUNC_*  max delay 10 ns, hold false: sys_clk to smp_clk_s            ingest select into the strip side of the mux
FUNC_*  max delay 10 ns, hold false: smp_clk_s to smp_clk_w          grant of the mux into its wide side
FUNC_*  max delay 10 ns, hold false: smp_clk_w to smp_clk_s          acknowledge of the mux into its strip side
FUNC_*  max delay 10 ns, hold false: smp_clk_s to sys_clk            strip enable, read as the mux's state
FUNC_*  max delay 10 ns, hold false: smp_clk_w to sys_clk            wide enable, read as ing_clk_source
SHIFT   case analysis scan_mode 1                                    the shift-mode muxes select scan_clk and the
                                                                     synchronizers are bypassed
SHIFT   case analysis scan_en 1                                      shift, which also opens both mux clock gates
======  ===========================================================  ==============================================

Every maximum delay ignores clock latency. SHIFT has no other exception.

5.4 Parasitics
--------------

The SPEF of each corner comes from one extraction with the kit's rules
(IHP_rcx_patterns.rules), with the via resistances of the technology LEF.
The slow corner scales the capacitance by 1.12 and the fast corner by 0.88,
through the unit of the file. This is the method of the sign-off
extraction, but the router's extractor gives 2.4% more capacitance and
0.5% less resistance than the one that sign-off runs. The totals and the
worst slack with each set are given below (run 33).

===========  ==================  ==================  ==================  ==================
Corner       Hand-off C (pF)     Sign-off C (pF)     Hand-off R (kohm)   Sign-off R (kohm)
===========  ==================  ==================  ==================  ==================
slow         478.8               467.6               8,236               8,275
typ          427.5               417.5               8,236               8,275
fast         376.2               367.4               8,236               8,275
===========  ==================  ==================  ==================  ==================

The worst slack of each mode with the two sets, both read with the
hand-off SDC, is given below.

======  ===========================  ===========================
Mode    Setup, slow (ns)             Hold, fast (ns)
        hand-off / sign-off SPEF     hand-off / sign-off SPEF
======  ===========================  ===========================
FUNC_S  +1.334 / +1.332              +0.031 / +0.032
FUNC_W  +1.334 / +1.332              +0.031 / +0.032
SHIFT   +16.407 / +16.400            +0.031 / +0.032
======  ===========================  ===========================

The two sets agree within 7 ps of setup and 1 ps of hold on this layout.
Sign-off is judged on its own extraction.

6. Hand-off files
=================

The hand-off files and how each is made are given below. ``make views``
builds them from the routed database into the views folder, and
``make handoff`` copies those that are committed into ``handoff/``. Each
committed view is proved equal to the one just built by the sign-off
check of rebuilt views, and the same database gives the same bytes.

==============================  =========  ======================================================
File                            Committed  Made by
==============================  =========  ======================================================
6_final.gds                     no         merge of the routed DEF with the cells' GDS
pelister_ctm.lef                yes        abstract of the routed block, obstructions redrawn
                                           as the L
pelister_ctm.v                  no         routed netlist without fill cells
pelister_ctm_CORNER.spef        no         extraction of Section 5.4, slow, typ and fast
pelister_ctm_MODE_CORNER.lib    yes        timing model of Section 5.1
pelister_ctm_MODE.sdc           yes        hand-off SDC of Section 5.2, by scripts/handoff_sdc.tcl
pins_EDGE.txt                   yes        pin table of each edge and notch face, from the
                                           routed DEF by scripts/pin_table.py
==============================  =========  ======================================================

The files in ``handoff/`` were made from the release layout.

7. Supply and IR drop
=====================

The block takes 3% of the supply as static IR drop on each rail, as its
share of the chip's budget. With the grid fed over every TopMetal1 strap,
the drop on the workload was 0.055% on VDD and 0.037% on VSS at 50.0 mW
(run 33). The chip's own drop to the straps adds to this.

8. PHY obligations
==================

The block's DFI port relies on the PHY for the rules below.

=====================================  ======================================================
Rule                                   Note
=====================================  ======================================================
exactly four beats for every READ      returned in issue order with dfi_rddata_valid, gaps
                                       allowed, no back-pressure
last beat within 60 cycles of READ     counted from the READ on the command pins, so that
                                       the 16-entry tag FIFO never overflows
no beat while no READ is outstanding   a stray beat is dropped and counted in STRAY_BEATS
                                       (0x44). It does not reach the egress buffer
=====================================  ======================================================

An extra beat that arrives while a later READ is outstanding cannot be told
from that READ's first beat, so a PHY that breaks the four-beat rule
corrupts data without a count.

9. Scan
=======

The block has eight scan chains of 943 or 944 flops (7,550 in all), from
scan_in[i] to scan_out[i]. Four lockup latches (sg13g2_dllrq_1) stand where
a chain passes from one clock tree to another, and the two stages of each
synchronizer are kept together in one chain. The settings of shift are
given below.

==========  =================================================================
Port        Shift setting
==========  =================================================================
scan_mode   1, static. Every root carries scan_clk, synchronizers bypassed
scan_en     1 for shift, 0 for capture
scan_clk    25 MHz (40 ns)
rst\_*      held at 1
scan_in     driven by the tester within 0 to 10 ns of the scan_clk edge
scan_out    strobed by the tester up to 10 ns before the next edge
==========  =================================================================

In FUNC_S and FUNC_W, scan_mode and scan_en must be 0. The chain ends are
then timed against sys_clk like a neighbour's port, and the chip must
neither drive scan_in nor read scan_out.

10. Known limits
================

The known limits of the hand-off are listed below with their reasons.

=============================================  =============================================================
Limit                                          Reason
=============================================  =============================================================
fast-corner hold slack of +0.032 ns            the write address of an egress SRAM. Flat timing across
(sign-off, run 33)                             the chip may read a few ps less
models leave out exceptions with -to           the model writer drops them and warns that the model may be
                                               too tight. Only internal crossings use them
no SHIFT model                                 scan is timed flat with the SHIFT hand-off SDC
hand-off SPEF differs from sign-off's          another extractor with the same rules (Section 5.4)
reference pins follow the layout               a new layout can choose other registers. The SDC must be
                                               taken with the views of the same layout. A later release
                                               keeps the released pins while they stay within 5 ps of
                                               the mean (Section 11)
cfg_clk has no generated-clock relation        the divider lies in the chip, so the edge alignment is the
                                               chip's to keep
a sample clock stopped high                    a clock gate holds its state while its clock is high, so
                                               the recovery after a stopped clock needs it to rest low
an extra read beat inside a READ's window      taken as that READ's data, so the PHY must keep to four
                                               beats per READ (Section 8)
ingest counters wrap in release 1.1            SAMPLES_DROPPED, LINES_DAMAGED and LINES_CUT count in
                                               ing_clk, and a clear would need a new synchronizer
READ and WRITE can stop for good at a short    releases 1.0 to 1.5: a refresh at a debt of 4 closes rows
refresh interval, releases 1.0 to 1.5          opened after the one before it unused. Seen at REFRESH 26
                                               and 31 with TIMING0 0x0D090506 and TIMING1 0x02090403, where
                                               a stop never drains. Mended in release 1.6 (Section 16.3)
command_pending during rst_sys_n, releases     the sys_clk domain clears its copy of the toggles in reset,
1.0 to 1.5                                     so the bit can read 1 before any command is written in the
                                               reset, and 0 after one. Mended in release 1.6
page size at the ingest port after rst_sys_n   rst_sys_n alone reloads page_code while the port accepts
alone, releases 1.0 to 1.5                     for two or three more ing_clk edges, so a sample there can
                                               be judged against another line length and the ingest
                                               counters can gain or miss a count. The static crossing's
                                               reason in these releases' configurations says so. Mended in
                                               release 1.6
=============================================  =============================================================

11. Release 1.1
===============

Release 1.1 changes three registers and nothing at the block's edge.
ECC_CORRECTED, ECC_UNCORRECTABLE and STRAY_BEATS hold at 0xFFFF instead of
wrapping, and a write of any value to one of them clears it (access WC in
the interface document, Sections 5.1, 5.6 and 6). The chip's software may
now read them at a low rate and take differences without losing a burst,
and clear them without a reset. The other six counters are unchanged.

The change was made as a functional ECO on the routed 1.0 layout. No port,
pin, outline, register or clock tree cell changed, and no cell of 1.0
moved. The ECO added 251 cells and removed 215, all in the counters'
next-state logic, and rerouted the nets that they touch. The sign-off
command's frozen check holds every other register and cell of 1.0 to the
1.0 layout. The views of 1.1 are listed below.

=====================================  ===============================  ===========================================
View                                   1.1 file                         Against 1.0
=====================================  ===============================  ===========================================
abstract (``pelister_ctm.lef``)        ``handoff/pelister_ctm.lef``     unchanged, proved equal
pin tables                             ``handoff/pins_*.txt``           unchanged, proved equal
SDC of each mode                       ``handoff/pelister_ctm_*.sdc``   unchanged, proved equal
timing models (``.lib``)               ``handoff/1.1/``                 changed, see below
netlist, SPEF, GDS                     built in ``build/eco``           changed (the ECO's cells and wires)
=====================================  ===============================  ===========================================

The port budgets, exceptions and clocks are those of 1.0. The 1.1 SDCs keep
1.0's reference pins, which lie within 1.1 ps (sys_clk), 0.5 ps (cfg_clk)
and 0.5 ps (scan_clk) of their clocks' mean arrival on the 1.1 layout. The
clock insertion of 1.1 differs from 1.0 by at most 4 ps at the slow corner
(sys_clk 2.658 ns against 2.654 ns, worst skew 0.276 ns against 0.273 ns on
scan_clk in SHIFT).

The timing models change where the new logic loads a register that also
reaches a port, and where rerouted wires pass port paths. Read at 1.0's
breakpoints, the largest changes are given below (scripts/model_change.py,
FUNC_S; FUNC_W gives the same).

==========  ==============  ============================================  ===========
Corner      Tables moved    Largest change                                Next
==========  ==============  ============================================  ===========
slow        871 of 1,414    +68 ps, scan_out[2] clock to output           39 ps, axi_araddr[0:1] setup
typical     752 of 1,414    +38 ps, scan_out[2] clock to output           22 ps, axi_araddr[0:1] setup
fast        351 of 1,414    +21 ps, scan_out[2] clock to output           12 ps, axi_araddr[0:1] setup
==========  ==============  ============================================  ===========

A table counts as moved at 0.5 ps or 0.5 fF. The port budgets hold in the
1.1 sign-off, and the project's trial top (a small top that reads the
hand-off views) passes on the 1.1 views as it did on 1.0's, with the
hand-off SDCs timing the block within 1 ps of the project's. A chip that integrated 1.0 takes the six models of
``handoff/1.1/`` and the 1.1 netlist, SPEF and GDS, and keeps everything
else.

12. Release 1.2
===============

Release 1.2 is the 125 MHz grade of the block, for a chip whose compressors
and SDRAM run at 125 MHz. It has the function and registers of release 1.1,
with sys_clk at 8.0 ns and cfg_clk at 16.0 ns. It is a new layout,
synthesized, placed and routed on the floorplan of release 1.0 from the 1.1
source with two patches of the grade (the FIFO read and the reset values of
the SDRAM timing), and it is a drop-in for 1.0 and 1.1. Its sign-off holds
the ports, pins, pin order and outline to the final 1.0 layout. Figures in
this section are from the first grade layout (run 66, commit 7999451),
whose views are committed, unless a run is named.

12.1 What stays
---------------

The chip keeps the items below from release 1.0.

- the outline and notch, every pin with its layer and position, and the
  pin order (Section 1.1), with the pin tables of ``handoff/``
- the TopMetal1 supply straps and the obstructions (Sections 1.2 and 1.3)
- the port budgets in nanoseconds, the input drivers and the output loads
  (Section 4)
- the resets and their rules (Section 3), the PHY obligations, which count
  cycles (Section 8), and the scan settings (Section 9)
- the ports, protocols and registers of the interface document, apart
  from the reset values of the timing registers

The grade's abstract equals 1.0's line for line once the antenna
statements are left out (3,033 lines, 366 pins), so its pins, supply straps
and obstructions are 1.0's. The neighbours keep their share of every port
budget, and the block's own share of each sys_clk path is 2 ns shorter and
of each cfg_clk path 4 ns shorter. At
8 ns the PHY's limit of 60 cycles from a READ to its last beat is 480 ns.

12.2 What changes
-----------------

The chip changes the items below.

========================  ==========================================================
Item                      Release 1.2
========================  ==========================================================
sys_clk                   8.0 ns, setup uncertainty 0.24 ns
cfg_clk                   16.0 ns with waveform {0 8}, setup uncertainty 0.48 ns,
                          still sys_clk divided by 2 with rising edges aligned
reset maximum delay       8.0 ns from each rst\_ pin to its synchronizers
timing models             the six models in ``handoff/1.2/``
SDC of each mode          the three SDCs in ``handoff/1.2/``
abstract                  ``handoff/1.2/pelister_ctm.lef``, with the grade's antenna
                          figures
netlist, SPEF, GDS        built from the grade's layout in ``build/g125``
SDRAM                     the 125 MHz grade of the part
timing register resets    TIMING0, TIMING1, REFRESH and INIT_WAIT reset to the
                          cycles of the default timing at 8 ns (interface document,
                          Section 5.5)
========================  ==========================================================

The antenna statements of the abstract come from the grade's own routing,
and every route changes them. The grade's abstract holds 2,808 antenna
lines against 3,021 in 1.0's. On egr_ready, for example, the Metal5 partial
metal area is 86.266 um\ :sup:`2` with 2.0154 um\ :sup:`2` of diode
diffusion, where 1.0 had 40.579 um\ :sup:`2` and no diode. The chip's antenna check
must read the grade's abstract.

Software that writes the timing registers must write the grade's values or
slower ones. At 8 ns the values of 1.1 fall short of every minimum of the
default timing.

12.3 Clocks
-----------

The chip's tree must give its registers on sys_clk and cfg_clk the block's
insertion, as in Section 2.2. The mean insertion of each domain on the
grade's routed layout, with extracted wires at the slow corner, is given
below (clock report of run 66, 0 misses).

==========  ======  ==========  ==========
Clock       Mode    Mean (ns)   Skew (ns)
==========  ======  ==========  ==========
sys_clk     FUNC_S  2.700       0.267
cfg_clk     FUNC_S  2.681       0.022
ing_clk     FUNC_S  2.993       0.116
ing_clk     FUNC_W  2.977       0.116
scan_clk    SHIFT   2.971       0.353
==========  ======  ==========  ==========

The timing models carry the clock tree as min and max clock tree paths on
each clock pin, at the smallest input slew, as below (read from the
committed models).

==========  ======  =============  =============  =============
Clock pin   Mode    Slow (ns)      Typ (ns)       Fast (ns)
==========  ======  =============  =============  =============
sys_clk     both    2.576 / 2.843  1.617 / 1.786  1.087 / 1.199
cfg_clk     both    2.641 / 2.664  1.704 / 1.717  1.178 / 1.189
smp_clk_s   FUNC_S  2.627 / 3.049  1.656 / 1.945  1.124 / 1.326
smp_clk_w   FUNC_W  2.655 / 3.028  1.677 / 1.933  1.140 / 1.319
==========  ======  =============  =============  =============

12.4 Timing views and constraints
---------------------------------

The timing models and the hand-off SDCs are made from the grade's layout
as in Sections 5.1 and 5.2. The grade's layout chooses its own reference
pins, listed below, so the grade's SDCs must be taken with the grade's
views.

==========  ======  ================================================================
Clock       Modes   Reference pin
==========  ======  ================================================================
sys_clk     FUNC_*  ``u_read_path.tag_memory[9][5]$_DFFE_PP_/CLK``
cfg_clk     FUNC_*  ``u_regfile.u_sync_samples_dropped.q[12]$_DFF_P_/CLK``
scan_clk    SHIFT   ``u_sdram_ctrl.u_queue.stored_payload[1222]$_DFFE_PP_/CLK``
==========  ======  ================================================================

The exceptions are those of Section 5.3 with every maximum delay at 8.0 ns
in place of 10 ns, because each crossing bound is the shortest period in
the block. The grade adds one exception inside the block, given below.

======  ===========================================================  ==============================================
Mode    Exception                                                    Reason
======  ===========================================================  ==============================================
FUNC_*  multicycle, setup 2 and hold 1, from B_CLK of each FIFO      the FIFO read is a two-cycle path by design.
        macro (``u_ingest_fifo.ram0`` to ``ram3``) to its own        A macro is never read at two consecutive
        ``read_data`` capture flops                                  edges, and its capture flops load exactly
                                                                     two edges after its read, which the bench
                                                                     asserts (specification, Section 8.3)
======  ===========================================================  ==============================================

The multicycle does not reach a port, so the timing models are not affected
by it. The stand-alone SDCs in ``handoff/1.2/`` carry it with its reason,
one command for setup and one for hold per macro, so a flat check of the
block with them times the FIFO read over two periods as the project's
constraints do.

With the grade's netlist, models and SPEF, the trial integration gave
PASS.

12.5 Supply and IR drop
-----------------------

The grade keeps 1.0's grid. The static IR drop on the workload at 8 ns was
0.088% on VDD and 0.041% on VSS at 61.99 mW (run
68). Switching activity at 125 MHz raises the current, and the dynamic drop
is not analysed for any release.

12.6 Hand-off files
-------------------

The hand-off files of the grade are listed below. ``make g125-views``
builds them from the grade's routed database into ``build/g125/views``, and
``make g125-handoff`` copies the abstract, the models and the SDCs into
``handoff/1.2/``. The sign-off check of rebuilt views holds each of them to
the file just built, and the grade's pin tables to 1.0's files in
``handoff/``.

==============================  ===================================  ======================================
File                            Made from                            Committed
==============================  ===================================  ======================================
pelister_ctm.lef                the grade's routed layout            ``handoff/1.2/``
pelister_ctm_MODE_CORNER.lib    the grade's routed layout, six       ``handoff/1.2/``
                                models as in Section 5.1
pelister_ctm_MODE.sdc           the grade's constraints on its       ``handoff/1.2/``
                                layout, three modes
pins_EDGE.txt                   the grade's routed DEF               no, proved equal to 1.0's files in
                                                                     ``handoff/``
pelister_ctm.v, SPEF, GDS       the grade's routed layout            no, built in ``build/g125``
==============================  ===================================  ======================================

The rebuilt check of the grade in run 69 gave 15 of 15 files equal to their committed copies.

12.7 Known limits of release 1.2
--------------------------------

The limits of Section 10 hold for the grade, except that its hold slack
and its reference pins are its own, and the ones below are added.

=============================================  =============================================================
Limit                                          Reason
=============================================  =============================================================
fast-corner hold slack of +0.038 ns            in SHIFT on the first grade layout (run 66). Sign-off's figure
                                               is +0.036 ns
ID reads the same as in 1.0 and 1.1            software cannot tell the grade from 1.1 by ID. The timing
                                               registers read the grade's values after reset
models, SDCs and abstract are the grade's own  a new layout, so nothing of 1.0's or 1.1's timing views
                                               applies to it
=============================================  =============================================================

13. Release 1.3
===============

Release 1.3 is the 125 MHz grade of Section 12 at lower power. Its RTL is
the source of release 1.2 without a patch, so its function, registers and
reset values are those of release 1.2. It is a new layout from synthesis
on, with register clock gates that synthesis inserts and decoupling cells
in the free sites (specification, Section 9). Its sign-off holds the ports,
pins, pin order and outline to the final 1.0 layout, so the chip can take it
in place of release 1.2.

13.1 What stays
---------------

The chip keeps the items below from release 1.2.

- the outline and notch, every pin with its layer and position, and the
  pin order, with the pin tables of ``handoff/``
- the TopMetal1 supply pins and the obstructions
- the clocks, the port budgets, the resets, the PHY obligations and the
  scan settings (Sections 2, 3, 4, 8, 9 and 12)
- the SDC of each mode, which is the grade's constraints as handed off
  (Section 12.4), taken from ``handoff/1.3/``
- the ports, protocols and registers of the interface document, with the
  grade's reset values of the timing registers

The abstract of release 1.3 equals 1.0's once the antenna lines are left
out. The rules of Section 12 for the grade apply to the SDCs of
``handoff/1.3``. Their reference pins are chosen on the 1.3 layout, so they
must be taken with the 1.3 views.

13.2 What changes
-----------------

The chip changes the items below.

========================  ==========================================================
Item                      Release 1.3
========================  ==========================================================
timing models             the six models in ``handoff/1.3/``
abstract                  ``handoff/1.3/pelister_ctm.lef``, with the antenna figures
                          of the 1.3 routing
netlist, SPEF, GDS        built from the 1.3 layout in ``build/lp125``
power                     the figures below
========================  ==========================================================

The chip's antenna check must read the 1.3 abstract. The power of both
releases on the workload at 8 ns, in FUNC_S at the typical corner with
extracted wires, is given below. The steady window runs from the first
egress sample to the end of the run, where the ingest and the egress both
stream, as they do in operation (specification, Section 9.5).

======================================  ==================  ==================
Figure                                  Release 1.2         Release 1.3
======================================  ==================  ==================
whole run (power_mw of the sign-off)    61.99 mW (run 69)   45.52 mW (run 75)
steady window                           64.47 mW (run 75)   48.56 mW (run 75)
======================================  ==================  ==================

13.3 Clocks and scan
--------------------

The chip's tree must give its registers the block's insertion, as in
Section 2.2. On the 1.3 layout, with extracted wires at the slow corner,
the mean insertion is 2.638 ns on sys_clk and 2.668 ns on cfg_clk, with the
3,690 sinks behind clock gates included (specification, Section 9.2).

The test enable of every clock gate is tied to scan_en, and a flop behind a
gate shifts only while scan_en is high. The chip must therefore hold
scan_en high for the whole shift, as for release 1.2, and set scan_mode as
in Section 9.

13.4 Supply and decoupling
--------------------------

Release 1.3 keeps the grid of release 1.0 and the 3% share of static IR
drop on each rail. Its rows hold decap cells in the free sites, whose count
and capacitance are given in the specification (Section 9.4).

13.5 Hand-off files
-------------------

The hand-off files of release 1.3 are listed below. ``make lp125-views``
builds them from the routed database into ``build/lp125/views``, and
``make lp125-handoff`` copies the abstract, the models and the SDCs into
``handoff/1.3/``. The sign-off check of rebuilt views holds each of them to
the file just built, and the pin tables to 1.0's files in ``handoff/``.

==============================  ===================================  ======================================
File                            Made from                            Committed
==============================  ===================================  ======================================
pelister_ctm.lef                the 1.3 routed layout                ``handoff/1.3/``
pelister_ctm_MODE_CORNER.lib    the 1.3 routed layout, six models    ``handoff/1.3/``
                                as in Section 5.1
pelister_ctm_MODE.sdc           the grade's constraints on the 1.3   ``handoff/1.3/``
                                layout, three modes
pins_EDGE.txt                   the 1.3 routed DEF                   no, proved equal to 1.0's files in
                                                                     ``handoff/``
pelister_ctm.v, SPEF, GDS       the 1.3 routed layout                no, built in ``build/lp125``
==============================  ===================================  ======================================

13.6 Known limits of release 1.3
--------------------------------

The limits of Sections 10 and 12.7 hold for release 1.3, except that its
hold slack and reference pins are its own, and the ones below are added.

=============================================  =============================================================
Limit                                          Reason
=============================================  =============================================================
ID reads the same as in 1.2                    the RTL is release 1.2's, so software cannot tell the two
                                               releases apart
dynamic drop not analysed                      no tool analyses it for any release. The per-tile decap
                                               estimate gives a pessimistic bound and has no pass bar
=============================================  =============================================================

14. Release 1.4
===============

Release 1.4 replaces release 1.3 as the 125 MHz grade. Its RTL, function,
registers, reset values and constraints are release 1.3's, and its layout
is built anew from release 1.3's synthesized netlist with 48 clusters of
spare cells in the base layers (specification, Section 10). A later
functional change can then be made in the metal and via layers alone. Its
sign-off holds the ports, pins, pin order and outline to the final 1.0
layout, so the chip can take it in place of release 1.3.

14.1 What stays
---------------

The chip keeps the items below from release 1.3.

- the outline and notch, every pin with its layer and position, and the
  pin order, with the pin tables of ``handoff/``
- the TopMetal1 supply pins and the obstructions
- the clocks, the port budgets, the resets, the PHY obligations and the
  scan settings (Sections 2, 3, 4, 8, 9 and 12), with scan_en held high
  for the whole shift as in Section 13.3
- the SDC of each mode, which is the grade's constraints as handed off
  (Section 12.4), taken from ``handoff/1.4/``
- the ports, protocols and registers of the interface document, with the
  grade's reset values of the timing registers

The abstract of release 1.4 equals 1.0's once the antenna lines are left
out. The SDCs' reference pins are chosen on the 1.4 layout, so they must be
taken with the 1.4 views.

14.2 What changes
-----------------

The chip changes the items below.

========================  ==========================================================
Item                      Release 1.4
========================  ==========================================================
timing models             the six models in ``handoff/1.4/``
abstract                  ``handoff/1.4/pelister_ctm.lef``, with the antenna figures
                          of the 1.4 routing
netlist, SPEF, GDS        built from the 1.4 layout in ``build/sp125``
spare table               ``handoff/1.4/spares.tsv``, for a later metal-only change
power                     the figures below
========================  ==========================================================

The chip's antenna check must read the 1.4 abstract. Each chain now begins
and ends on a sys_clk flop beside its scan ports, so the scan ports' setup
and hold slack grow (specification, Section 10.2). The chains keep their
ports and length within one flop of each other, and the tester's patterns
must be generated again from the 1.4 netlist, because the order of the
flops in each chain changed and the 96 spare registers shift with their
chains (they hold 0 in function).

The power of releases 1.3 and 1.4 on the workload at 8 ns, in FUNC_S at
the typical corner with extracted wires, is given below, with the steady
window of Section 13.2.

======================================  ==================  ==================
Figure                                  Release 1.3         Release 1.4
======================================  ==================  ==================
whole run (power_mw of the sign-off)    45.52 mW (run 75)   45.69 mW (run 78)
steady window                           48.56 mW (run 75)   48.73 mW (run 78)
======================================  ==================  ==================

14.3 Clocks and scan
--------------------

On the 1.4 layout, with extracted wires at the slow corner, the mean
insertion is 2.673 ns on sys_clk and 2.702 ns on cfg_clk, with the 3,691
sinks behind clock gates and the 88 spare registers on those trees
included (specification, Section 10.2). The chip's tree must give its
registers the block's insertion, as in Section 2.2.

The scan ports keep their pins, budgets and roles. In function scan_in
and scan_out now meet sys_clk flops within 260 um of their pins, with
+2.351 ns of setup and +0.125 ns of hold at worst against the budgets of
Section 9, where release 1.3 had +0.012 and +0.066 ns.

14.4 Hand-off files
-------------------

The hand-off files of release 1.4 are those of release 1.3 with the spare
table added. ``make sp125-views`` builds them from the routed database into
``build/sp125/views``, and ``make sp125-handoff`` copies the abstract, the
models, the SDCs and the spare table into ``handoff/1.4/``. The sign-off
check of rebuilt views holds each of them to the file just built, and the
pin tables to 1.0's files in ``handoff/``.

==============================  ===================================  ======================================
File                            Made from                            Committed
==============================  ===================================  ======================================
pelister_ctm.lef                the 1.4 routed layout                ``handoff/1.4/``
pelister_ctm_MODE_CORNER.lib    the 1.4 routed layout, six models    ``handoff/1.4/``
                                as in Section 5.1
pelister_ctm_MODE.sdc           the grade's constraints on the 1.4   ``handoff/1.4/``
                                layout, three modes
spares.tsv                      the 1.4 routed DEF, by               ``handoff/1.4/``
                                ``scripts/spare_table.tcl``
pins_EDGE.txt                   the 1.4 routed DEF                   no, proved equal to 1.0's files in
                                                                     ``handoff/``
pelister_ctm.v, SPEF, GDS       the 1.4 routed layout                no, built in ``build/sp125``
==============================  ===================================  ======================================

14.5 Known limits of release 1.4
--------------------------------

The limits of Section 13.6 hold for release 1.4, and the ones below are
added.

=============================================  =============================================================
Limit                                          Reason
=============================================  =============================================================
a metal-only change needs the spare table      the table of the released layout names every spare, its
                                               place and its chain, and a change must start from that
                                               layout's database, not from a new routing
a spare register resets only to 0              the kit's scan flops have a reset to 0 alone, so a bit that
                                               resets to 1 takes an inverter on each side
=============================================  =============================================================

15. Release 1.5
===============

Release 1.5 replaces release 1.4 as the 125 MHz grade. It is release 1.4's
layout changed in the metal and via layers alone, on 1.4's spare cells
(specification, Section 11), so a chip that has the 1.4 base masks takes it
with new metal masks only. Its sign-off holds every cell, fill and decap
included, to 1.4's final layout, and the ports, pins, pin order and outline
too.

15.1 Masks
----------

The chip orders the masks of the layers whose digest differs between the
base-layer records of the two releases (``handoff/1.4/base_layers.txt`` and
``handoff/1.5/base_layers.txt``, ``make mf125-masks``):

=================================  ====================================================
Masks                              Layers
=================================  ====================================================
new for release 1.5                Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4,
                                   Via4, Metal5
kept from release 1.4              every other layer, Activ, GatPoly, Cont, NWell, pSD
                                   and the markers among them, and TopVia1 and
                                   TopMetal1
=================================  ====================================================

The placement of all 223,578 cells is equal. A wafer started with the 1.4
base masks takes the 1.5 metal masks; one started with the 1.4 metal masks
stays a 1.4 chip.

15.2 What stays
---------------

The chip keeps the items below from release 1.4.

- the outline and notch, every pin with its layer and position, and the
  pin order, with the pin tables of ``handoff/``
- the TopMetal1 supply pins and the obstructions
- the clocks, the port budgets, the resets, the PHY obligations and the
  scan settings, and the chains with their ports and lengths
- the SDC of each mode, the grade's constraints as handed off; the 1.5
  SDCs keep 1.4's reference pins
- the ports and protocols of the interface document, and every register
  but those of Section 15.4

The abstract of release 1.5 equals 1.0's once the antenna lines are left
out, as 1.4's does (``make mf125-lef-compare``).

15.3 What changes
-----------------

=========================  ==========================================================
Item                       Release 1.5
=========================  ==========================================================
metal and via masks        the nine of Section 15.1
timing models              the six models in ``handoff/1.5/``
abstract                   ``handoff/1.5/pelister_ctm.lef``, with the antenna figures
                           of the 1.5 routing
netlist, SPEF, GDS         built from the 1.5 layout in ``build/mf125``
spare table                ``handoff/1.5/spares.tsv``, with each spare's use
base-layer record          ``handoff/1.5/base_layers.txt``
software                   Section 15.4
test patterns              generated again from the 1.5 netlist: three spare
                           registers now hold state, and the changed logic has
                           faults of its own
=========================  ==========================================================

15.4 Software
-------------

The registers change as the interface document gives, at the rows marked
for release 1.5.

- A write to ECC_CORRECTED, ECC_UNCORRECTABLE or STRAY_BEATS clears the
  counter at the first sys_clk edge of the write's cfg_clk cycle, and an
  event at that edge is counted, so a read after a clear returns the events
  from the clear edge on; in release 1.4 the events at both edges of that
  cycle were lost. A read followed by a clear still loses the events
  between the read's capture and the clear edge.
- STATUS bit 29 (start_error) and bit 31 (stop_error) are set by a start or
  stop that the block sees and does not take, and cleared by the next one
  of their kind that is taken and by rst_sys_n, as apply_error is for an
  apply. A command written during rst_sys_n or just after it is dropped
  without a flag.
- STATUS bit 30 reads 1 in release 1.5 and 0 before it; ID reads the same
  in every release, so software tells 1.5 from 1.4 by that bit. STATUS reads
  0x4000_0010 after reset.

15.5 Timing and power
---------------------

The timing models of ``handoff/1.5/`` replace 1.4's; the block's own worst
paths are those of 1.4 within a few picoseconds (specification, Section
11.4). The power on the workload at 8 ns, in FUNC_S at the typical corner
with extracted wires, is given below.

======================================  ==================  ==================
Figure                                  Release 1.4         Release 1.5
======================================  ==================  ==================
whole run (power_mw of the sign-off)    45.69 mW (run 78)   45.70 mW (run 84)
steady window                           48.73 mW (run 78)   48.74 mW (run 84)
setup, FUNC_S and FUNC_W, slow          +0.253 ns           +0.248 ns
hold, every mode, fast                  +0.057 ns           +0.057 ns
======================================  ==================  ==================

15.6 Known limits of release 1.5
--------------------------------

The limits of Section 14.5 hold for release 1.5, and the ones below are
added.

=============================================  =============================================================
Limit                                          Reason
=============================================  =============================================================
a second metal-only revision starts from 1.5   its spare table gives each spare's use, and 1.5's spares
                                               are no longer free; 85 of 816 logic spares are taken
the 1.5 metal masks fit only 1.4 base masks    the base-layer record of 1.4 is the one the masks were made
                                               against; a chip with other base masks takes a release of its
                                               own
=============================================  =============================================================

16. Release 1.6
===============

Release 1.6 replaces release 1.5 as the 125 MHz grade. It mends three
faults of the RTL (specification, Section 12) and is synthesized and laid
out anew, so it is a drop-in for the chip as release 1.4 was, with base
masks of its own. It keeps the outline, ports, pins and pin order of
release 1.0, and the registers of release 1.5.

16.1 What stays
---------------

- the outline and notch, every pin with its layer and position, and the
  pin order, with the pin tables of ``handoff/``
- the TopMetal1 supply pins, the clocks, the port budgets, the resets, the
  PHY obligations and the scan settings, chain ports included
- every register and STATUS bit of release 1.5, with STATUS bit 30 at 1,
  so software cannot tell 1.6 from 1.5
- spare cell clusters of release 1.4's mix for later metal-only revisions

16.2 What changes
-----------------

=========================  ==========================================================
Item                       Release 1.6
=========================  ==========================================================
all masks                  a new layout in ``build/rv125``
timing models, SDCs        ``handoff/1.6/``; the SDCs carry 1.6's reference pins and
                           the comment on the page-size crossing
abstract                   ``handoff/1.6/pelister_ctm.lef``
spare table, base layers   ``handoff/1.6/spares.tsv`` (55 clusters) and
                           ``handoff/1.6/base_layers.txt``, the base of a later
                           metal-only revision
test patterns              generated again from the 1.6 netlist
=========================  ==========================================================

16.3 Software
-------------

- REFRESH: data keeps moving at any refresh_interval of at least
  t_rfc + max(t_rcd + max(t_wr, 4) + t_rp, t_ras + t_rp, t_rc), one more
  for each of t_rfc and t_rcd below 2 (interface document, Section 5.5).
- command_pending reads 0 during rst_sys_n until a command is written, then
  1 until the reset ends; rst_cfg_n within rst_sys_n clears it.
- Nothing else that software sees changes.

16.4 Timing and power
---------------------

The timing models of ``handoff/1.6/`` replace 1.5's. The figures below
are the sign-off's (run 88) and the steady-window comparison's on release
1.6's layout, in FUNC_S at the typical corner with extracted wires for
power.

======================================  ==================  ==================
Figure                                  Release 1.5         Release 1.6
======================================  ==================  ==================
whole run (power_mw of the sign-off)    45.70 mW (run 84)   45.74 mW (run 88)
steady window                           48.74 mW (run 84)   48.77 mW (run 88)
setup, FUNC_S and FUNC_W, slow          +0.248 ns           +0.249 ns
hold, every mode, fast                  +0.057 ns           +0.084 ns
setup, SHIFT, slow                      +16.588 ns          +15.578 ns
======================================  ==================  ==================

16.5 Known limits of release 1.6
--------------------------------

The limits of Section 10 hold for release 1.6 but for the three that it
mends, and the ones below are added.

=============================================  =============================================================
Limit                                          Reason
=============================================  =============================================================
new base masks                                 a chip with the 1.4 or 1.5 masks takes release 1.6 as a new
                                               layout, not a metal-only change
software cannot tell 1.6 from 1.5              ID and STATUS read alike. Only the refresh and
                                               command_pending behaviour differ
=============================================  =============================================================

