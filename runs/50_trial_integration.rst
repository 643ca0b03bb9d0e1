=================================================
Run 50: hand-off views and a trial integration
=================================================

The hand-off views were rebuilt from the reference layout of commit c67846c
(``build/flow/6_final.odb``) into a separate views folder, with ``make
views-only handoff`` on the changed views stage, and then read as a chip
integrator would. Nothing in the layout changed.

Cause and fix
-------------

The views' own timing had shown a hold miss of 1 ps at the fast corner
that the sign-off run did not see (run 40). The database carries the via
resistances of the placement estimate, a tenth of the technology LEF's
(2 ohm for Via1 to Via4 against 20), and the views extracted with them.
The sign-off extraction puts the LEF's values back first. The flow's
setup now sets the LEF's values back after the platform's wire values
(commit 50a6d0b), so the hand-off SPEFs, the clock trim and every later
extraction use them, with the same rules and corner scaling as sign-off. The totals
of the two extractions are given below.

.. code-block:: text

   hand-off before  slow  nets 45703  C 498.825 pF  R 1961.890 kohm
   hand-off after   slow  nets 45703  C 498.825 pF  R 8251.412 kohm
   sign-off         slow  nets 45697  C 488.062 pF  R 8290.404 kohm
   hand-off after   fast  nets 45703  C 391.934 pF  R 8251.412 kohm
   sign-off         fast  nets 45697  C 383.477 pF  R 8290.404 kohm

The remaining 2.2% of capacitance is the router's extractor against the
one that sign-off runs, with the same rules.

The views stage also gained typical-corner models, a separate constraint
copy for each mode and corner (two sessions had shared one), and a
stand-alone SDC for each mode, written by ``scripts/handoff_sdc.tcl`` in
place of the timer's own SDC writer, which dropped every comment and kept
nothing of the reference-pin choice. The writer's stamp line is taken out
of the LEF and the models. A second build into another folder gave the
same bytes for all ten committed files.

The views' routed timing before and after the change is compared below
with sign-off's.

.. table:: Worst slack in FUNC_S and FUNC_W, ns

   ====================  ==============  ==============  ==============
   Figure                Views before    Views after     Sign-off
   ====================  ==============  ==============  ==============
   setup, slow           +1.322          +1.304          +1.368
   hold, fast            -0.001          +0.010          +0.012
   SHIFT setup, slow     +15.671         +15.657         +15.656
   ====================  ==============  ==============  ==============

Hand-off SDC against the project's
----------------------------------

Each mode was timed in openroad on the routed DEF, one session for each
mode, corner, SDC and SPEF, with the project's SDC (which sources the
sign-off helper) and with the hand-off SDC. No hand-off SDC gave a warning
while it was read. The largest gap was 2 ps of setup at the fast corner,
where sign-off picks another reference pin than the one chosen over all
three corners.

.. code-block:: text

   block timing: func_s slow signoff project  setup    1.368  hold    0.190
   block timing: func_s slow signoff handoff  setup    1.368  hold    0.190
   block timing: func_s fast signoff project  setup    3.517  hold    0.012
   block timing: func_s fast signoff handoff  setup    3.515  hold    0.012
   block timing: shift slow signoff handoff   setup   15.656  hold    0.190
   block timing: shift fast signoff handoff   setup   17.617  hold    0.012
   integration: ok   func_s fast signoff setup -0.002 hold +0.000 ns (hand-off minus project)

FUNC_W gave the same figures as FUNC_S. The sign-off run of the slack
check on the same layout (``--only slack``) passed 63 of 63 items, with
+1.368 ns of setup at the slow corner and +0.012 ns of hold at the fast
one.

Trial top
---------

The trial top (``tests/integration``) instantiates pelister_ctm as a black
box with eight registers of its own on dfi_rddata_valid, dfi_cs_n,
egr_ready, egr_valid, axi_awvalid, axi_awready, ing_valid (smp_clk_s) and
ing_line (smp_clk_w). It reads the cell LEF, the block's abstract, the cell
Liberty and one block model, and takes the clocks, uncertainties, derates
and port case analysis from the mode's hand-off SDC (16 lines, 45 left to
the block). Each of FUNC_S and FUNC_W was timed at the slow and fast
corners, once with ideal clocks, where the model's checks count from its
own registers as a balanced tree would give, and once with the top's
registers on the bare clock ports.

.. table:: Worst port slack of the trial top in FUNC_S, ns

   ==================  ===============  ===============  ===============  ===============
   Block pin           Balanced slow    Balanced fast    Bare slow        Bare fast
                       setup / hold     setup / hold     setup / hold     setup / hold
   ==================  ===============  ===============  ===============  ===============
   dfi_rddata_valid    7.917 / 1.244    9.048 / 0.437    10.587 / -1.582  10.152 / -0.750
   dfi_cs_n            8.713 / 0.580    9.340 / 0.195    5.888 / 3.250    8.153 / 1.299
   egr_ready           6.444 / 1.143    8.446 / 0.413    9.114 / -1.682   9.549 / -0.774
   egr_valid           8.583 / 0.676    9.287 / 0.234    5.758 / 3.346    8.100 / 1.337
   axi_awvalid         16.922 / 1.329   18.387 / 0.518   19.604 / -1.367  19.596 / -0.705
   axi_awready         18.196 / 0.492   18.924 / 0.168   15.500 / 3.174   17.701 / 1.377
   ing_valid           8.383 / 1.634    9.413 / 0.620    10.959 / -1.467  10.563 / -0.739
   ==================  ===============  ===============  ===============  ===============

FUNC_W gave the same figures for the sys_clk and cfg_clk pins, and 14.501 /
1.611 (slow) and 15.490 / 0.614 (fast) balanced on ing_line. The hold
misses on the bare ports are the block's insertion, which the chip's tree
must give its own registers. The models' clock tree paths give it, for
example 2.670 to 2.825 ns on sys_clk at the slow corner.

Every warning of the trial is listed below. Both come from the hand-off
SDC's uncertainty lines on ing_clk, a clock made inside the block, which
the trial top does not have. They are expected, and nothing was changed for
them.

.. code-block:: text

   [WARNING STA-0351] clock 'ing_clk' not found.
   [WARNING STA-0351] clock 'ing_clk' not found.

Each model session warned once that the model writer leaves out path
exceptions with -through or -to, so that the model may be too tight. Only
the internal crossings use them.

Checks seen to fail
-------------------

The SDC generator stopped with no file written when the comment above one
crossing bound was taken out of a copy of the constraints. The integration
script failed on a hand-off SDC with one misspelt pin and one changed
budget. The check of rebuilt views failed against the views of the old
stage (five of five items) and passed against the new ones.

Not checked
-----------

The pin tables were taken into the views with the generator as it stood
before its own review. The hand-off SPEF was not made with the sign-off
extractor itself, and its figures differ as given above. The models were read only
by openroad. The typical corner was not timed in the trial.
