==============================================
Run 83: first sign-off of the revision, goals
==============================================

``make mf125-signoff-record`` on the layout of run 82 (commit 82ffad4),
with 19 faults of the revision and the grade's 40, reached the goals after
2,962 s and failed one figure; the run was then stopped in its faults
check, so it gave no final verdict:

.. code-block:: text

   FAIL  goals        7 of 8 items passed, 0 s
           fail cells_added: 2 (at most 0)

Each of the 31 other checks that had ended passed, frozen among them
(base_layers, ports, pins, pin_order and outline held to 1.4's DEF), and
the bench, gatesim, rtl, equiv, mutants, coverage, slack, electrical, drc,
lvs and rebuilt. The peak memory in use was 24.3 GB, with a continuous
integration run beside it.

Diagnosis
=========

The DEFs of 1.4 and the revision hold the same 223,578 components, every
one with the same master, place and orientation, and the base-layer
record found the placement equal. The frozen check counts a cell only
where one of its pins has a net. The two cells counted as added were
``spare_33_tiehi_1`` and ``spare_39_tiehi_1``, the spare tiehi of two
clusters, which have no net in 1.4. The stage took a held-high level from
the nearest tiehi with a load to spare, a cluster's spare tie among them,
and wired its output, so the netlist gained two cells.

Fix
===

A held level now comes only from a tie that already drives a net (commit
68ca850); the spare tie of a cluster is taken only where
``METAL_SPARE_TIES`` is set. The layout step ran again in 17 s: the same 82
spares, 173 nets rerouted, 151 tie pins changed instead of 174, and every
patch end met (least setup +0.637 ns at ``axi_rdata[31]``, least hold
+0.288 ns). The 96 spare ties of 1.4 are all still without a net, the
abstract and SDCs are unchanged, and the models, spare table and
base-layer record were written again (commit 9f616b3). The trial change of
run 79 takes the same 32 spares with the fix.
