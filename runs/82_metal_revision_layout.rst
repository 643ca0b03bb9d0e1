==========================================
Run 82: layout of the first metal revision
==========================================

Release 1.5 (specification, Section 11) was made on the routed 1.4 layout
of record in the metal and via layers alone, with ``make mf125-route`` in
``build/mf125``, from the RTL patch of commit c65d293 and the stage of
commits b6d9535 and f6dc0a4. The figures below are those of the layout of
record, which a clean clone of commit b8f9327 with an empty build folder
rebuilt byte for byte (last section).

Estimate
========

The cone step ran first on the real patch with the trial's rules
(``make mf125-estimate``): changed registers found by random words, and
every changed cone rebuilt in spares.

.. table:: The change's cones by the trial's rules

   ====================================  =========  ====  =========  ===========
   Cone step                             Changed    New   Gates      Cone inputs
   ====================================  =========  ====  =========  ===========
   registers found by random words       28         3     156        108
   every counter bit and STATUS named    51         3     221        145
   ====================================  =========  ====  =========  ===========

Random words found 25 of the 48 counter bits (the clear needs the held
address, data, write alignment and a 6-bit index together), so 23 bits
would have kept the two-edge clear and failed the equivalence check. With
every bit named, each of the 48 bits took a cone of its own, 221 gates in
all with the STATUS bits and new registers, since the stage rewired only
register data pins and shared no layout net that the clear reaches. The estimate was the reason for the two edits that follow.

Stage
=====

The change names its changed registers and its moves in
``mf125/change.txt``. For each counter, the step looked for the layout net
nearest the root through which the 15 upper bits see the clear, by words
under which each candidate net is justified to 1 and to 0 (half each of
4,096), and found one whose loads, moved onto a new net, give all 16 bits
of the counter the new next state:

.. table:: Moves

   ===================  ==========  =====  =============================
   Counter              Layout net  Loads  New net driven by
   ===================  ==========  =====  =============================
   ECC_CORRECTED        net6428     7      spare_44_nand2_2_0 (nand2)
   ECC_UNCORRECTABLE    net6430     3      spare_39_nand2_2_1 (nand2)
   STRAY_BEATS          _12732_     8      spare_45_inv_2_0 (inv)
   ===================  ==========  =====  =============================

Each bit 0 then keeps its cone: its new next state is its old one (after
the move) OR the moved clear AND the event AND a reset term, found as the
smallest function of the old next state and three layout nets over the
random and justified words. The three STATUS bits and the three new
registers (clear_mark, start_error, stop_error) took cones of their own.
The cones hold 35 synthesized gates with 54 inputs; mapped onto the spare
types, the mapping that the fewest clusters hold (10) has 79 gates (nand2
40, nor2 17, inv 19, mux2 2, xor2 1). The patched netlist, the layout's
netlist with the 79 gates, 3 registers, 24 rewired pins and the three
moves, was proved equal to the resynthesized netlist by the equivalence
tool before the layout step (``make mf125-equiv``, exit 0, 101 cells that
only load a net let off, the unused spares among them).

Layout attempts
===============

.. table:: Attempts of the layout step

   ==  ===============================================  ======  ========================================
   #   Change to the stage                              Spares  Result
   ==  ===============================================  ======  ========================================
   1   moves and named registers                        92      stopped: _12198_ and _01954_ over the
                                                                fanout limit of 8 (10 loads each)
   2   a spare buffer takes the patch's loads, and      92      layout made; setup missed at three patch
       the nearest others, of a net over the limit              ends: -1.304, -0.494 and -0.110 ns
   3   smallest function for bit 0 with free rows;      82      setup missed at axi_rdata[29] (-0.102)
       gates of the moves and kept bits take the
       nearest spares first
   4   gates into every changed register first          82      every patch end met
   ==  ===============================================  ======  ========================================

In attempt 2 the worst path ran from the register file's write decode
(cfg_clk) through the two spare gates of the move, the counter's own
logic and five spare gates of bit 0's function, placed up to 900 um away,
with slews up to 1.06 ns (arrival 11.141 ns against 9.837 ns). Bit 0's
function had been written as a sum of its observed rows, so the mapper
could not use the rows that the words never showed; with those rows free
it became one AND of three terms ORed with the old next state. The spare
choice took the gates in the patch's order, so gates of slack-rich cones
took the near spares; listing the gates of the moves and of the changed
registers first moved the critical ones next to the counters and the
register file.

Result (attempt 4)
==================

.. table:: What the revision took

   ======================================  ==========================================
   Figure                                  Release 1.5
   ======================================  ==========================================
   changed registers                       6 (bit 0 of each counter, STATUS bits 29 to 31)
   new registers                           3 (clear_mark, start_error, stop_error), all sys_clk
   moved nets                              3, 18 loads
   spare gates and registers               79 and 3, in 10 clusters by the mapping
   spare buffers for fanout                3 (_12198_, _01954_, net6240)
   distance from gate to spare             median 157 um, at most 720.5 um
   nets rerouted                           173
   tie pins changed                        174
   cells added, moved, removed, resized    0, 0, 0, 0
   antenna faults, router faults           0, 0
   ======================================  ==========================================

.. table:: Spares taken (``handoff/1.5/spares.tsv`` gives each one's use)

   ====================  =======  =====  ====
   Cell                  Layout   Taken  Free
   ====================  =======  =====  ====
   sg13g2_a21oi_2        48       8      40
   sg13g2_buf_4          48       3      45
   sg13g2_inv_2          96       16     80
   sg13g2_mux2_2         96       2      94
   sg13g2_nand2_2        96       24     72
   sg13g2_nor2_2         96       17     79
   sg13g2_o21ai_1        48       9      39
   sg13g2_sdfrbpq_1      96       3      93
   sg13g2_xor2_1         48       3      45
   ====================  =======  =====  ====

Twenty gates sit on a spare of another type with inputs tied (17 nand2 on
a21oi or o21ai, one inv on a21oi and two on xor2). By the stage's own extraction the block's
worst setup went from +0.157 to +0.154 ns (FUNC_S and FUNC_W, slow) and
hold stayed +0.049 ns (fast). The patch ends:

.. code-block:: text

   patch end                                                 setup       hold
   u_read_path.ecc_corrected_count\[0\]$_DFFE_PP_            2.612      0.494
   u_read_path.ecc_uncorrectable_count\[0\]$_DFFE_PP_        1.709       0.49
   u_read_path.stray_beat_count\[0\]$_DFFE_PP_               1.177      0.424
   u_regfile.axi_rdata\[29\]$_DFFE_PP_                       0.648      0.296
   u_regfile.axi_rdata\[30\]$_DFFE_PP_                       1.728      0.462
   u_regfile.axi_rdata\[31\]$_DFFE_PP_                       0.608      0.324
   spare_39_sdfrbpq_1_1                                       2.87      0.372
   spare_39_sdfrbpq_1_0                                      2.108      0.628
   spare_34_sdfrbpq_1_1                                      1.891      0.443

Repairs: the fanout repair by spare buffer was needed and made three
times. Setup was met by the spare choice (attempts 3 and 4), not by a
repair step; the stage still only checks setup. Hold (least +0.296 ns)
needed no delay gate and no antenna fault occurred, so the delay-gate,
layer-hop and spare-diode repairs stay untried on this revision.

Base layers and masks
=====================

``scripts/base_record.py`` wrote the record of each layout (37 layer
digests, 223,578 components of 66 masters, 74 to 97 s). Against 1.4's
record, ``make mf125-masks`` lists the layers that differ:

.. code-block:: text

   GDS layers that differ: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
   Placement digest: equal (223578 components)
   base_compare: PASS, 9 metal and via digests differ, base layers and placement equal

The comparison fails on a 1.4 record whose Activ digest was changed
(``make mf125-masks-fault``), and the record changed the placement digest
and nine layer digests (Activ, GatPoly, Cont, pSD, NWell, prBoundary and
Metal1's drawing, pin and text) for one decap cell moved by one site.

Clean rebuild
=============

A clean clone of commit b8f9327 with an empty build folder ran ``make
mf125-views sp125-views`` in 629 s. Its 1.4 base-layer record, spare
table, abstract, Liberty and SDCs equal the committed ``handoff/1.4``
files, its 1.5 DEF equals the layout of record, and its 1.5 base-layer
record, spare table, abstract, Liberty and SDC equal ``handoff/1.5``.
