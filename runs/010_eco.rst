The park write priority ECO
===========================

The ECO (*Bestla-CQE interface*, "ECO revision: park write priority") was
made on the routed base slice, layouts of commit f6fc23c for the ECO and of
8498b4d for the base, which the release run rebuilt unchanged. Each try ran
the ECO stage on the base ``5_finish.odb`` with the flow's timer on
extracted wires; the figures are setup at SS and hold at FF.

Tries
-----

E1. The first edit formed each bank's refusal from the old grant logic
(``park_request`` and ``park_grant``) and read the last loss as a count of
3 with the park write requesting. Setup missed by 93.1 ps, on the path from
the park write's bank register through the last-loss test, the second tie
rule, the turn that the old grant logic reads, that logic itself and the
refusal into the counters:

.. code-block:: text

   u_park._1051_/Y (AND3x1)               655.7 ^
   u_arbiter.eco_bank1_last/Y (AND3x1)    749.8 ^
   u_arbiter.eco_wins_n/Y (OR2x2)         862.7 ^
   u_arbiter._0496_/Y (AND3x2)           1100.3 v   (old grant logic)
   u_arbiter.eco_bank0_lost/Y (AND3x1)   1284.5 ^
   u_arbiter.park_loss_count[2]/D        1356.3     slack -93.1

A refused park write holds its request, so a count of 3 already means that
it asks again, and the RTL patch dropped the request from the test. The
refusal is now formed from the masked requests and the turn, in parallel to
the old grant logic, which equals it bit for bit.

E2. Setup missed by 121.3 ps over many endpoints. The new cells stood up to
50 um from the arbiter: cells joined only to new cells had kept their
starting place at the origin while the others moved to the mean of their
pins. Every new cell now starts at the turn register and moves to the mean
of all its pins four times.

E3, E4. Setup missed by 53.3 and 22.1 ps, hold at FF by 34.5 and 52.1 ps.
The flops had joined the nearest leaf (E3) and then the leaf of the nearest
old flop (E4). Both leaves hang on the SRAMs' early branch, clocked about
90 ps before the arbiter's leaf, and hold failed in the shift chain:

.. code-block:: text

   clkbuf_leaf_9_clk/Y                 108.4   (launch, early branch)
   park_loss_count[3]/QN -> [2]/SI     156.6
   clkbuf_leaf_63_clk/Y                200.5   (capture)
   slack                               -52.1

The flops now join the leaf of the turn register, the flop that reads their
logic and whose chain place they take, and the script fails unless that
leaf reaches the clock port through buffers alone.

E5. Setup missed by 9.5 ps into an SRAM address pin, from the dispatch
reader through the new mask (an AOI22, an AND2 and an AND2x4 in series) into
the old select logic. Each mask became one AND3x4, and the two AOI22s
before the masks were doubled so that each pair drives one load group:
+9.6 ps, then +5.3 ps.

E6. One round of repair on the extracted wires, with a margin of 30 ps for
the ECO, moved two cells to LVT: +31.5 ps setup, +8.1 ps hold at FF, no
router violation. This is the ECO revision that was signed off.

Sign-off
--------

``full_cqe_slice_eco`` (whole, both modes, every corner, excerpt in
``excerpts/full_cqe_slice_eco.txt``) gives SIGNOFF PASS with 29 checks:

.. code-block:: text

   PASS  frozen   ports, pins, pin_order, outline: 0 changes; clock_tree: 0 changes (frozen.except allows 12 changes)
   PASS  equiv    6 of 6 items passed (final netlist against the patched RTL's synthesis)
   PASS  slack    setup/func/SS: 0.045665 ns, u_dispatch.front_phase[1]$_SDFFE_PP0P_/QN to u_park.write_valid$_SDFFE_PP0P_/D
   PASS  goals    cells_added: 80 (at most 150); cells_moved: 0 (at most 400)

=====================================  ===========  ===========
Figure                                 Base         ECO
=====================================  ===========  ===========
setup at SS (sign-off)                 +174.8 ps    +45.7 ps
hold at FF (sign-off)                  +5.7 ps      +5.8 ps
port-register skew at SS               13.5 ps      13.3 ps
cells (sign-off, placed)               15,760       15,839
cell area                              3,251 um2    3,263 um2
power at TT                            36.9 mW      36.9 mW
merges per 1,000 cycles (workload)     1,957        1,948
=====================================  ===========  ===========

The ECO cost the slice 129 ps of setup at sign-off: its worst path now runs
from the dispatch reader through the dispatch mask and the second tie rule
into the park write's register. The flow's timer read that path 14 ps more
pessimistically than sign-off.

The mutant run drew 50 mutants of the ECO revision and caught 86.7% of all
and 80% of the control mutants. Its eight survivors lie outside the
arbiter, and the mutants of the new logic that it drew, such as
``merge_yields`` held at 0, were caught.
