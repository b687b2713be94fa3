Spare cells, port reset and the metal-only revision
===================================================

Work toward release 1.2 on 2026-12-24: the port readies at reset entry, spare
cells at both levels, and the configuration-field change of the top in metal
alone. Every run below was made by hand in one build folder at 8 threads (the
trial runs of the clock stage at 4). None of them is a release run.

Port readies at reset entry
---------------------------

The benches' reset entry check offers a transfer at every input port in every
cycle while ``rst_n`` is low. On the previous RTL it failed in every reset run:

.. code-block:: text

   BENCH FAIL cycle 291: core 7: park beat taken at reset entry edge 4, where the port's logic is in reset from edge 4
   BENCH FAIL cycle 291: response port 0: response taken at reset entry edge 4, where the port's logic is in reset from edge 4
   BENCH FAIL cycle 396: park: transfer taken at reset entry edge 2, where the slice is in reset from edge 2

With the readies and their twins on the port reset, one edge ahead of the
logic, both benches pass (runs ``bench_top3``, ``bench_slice3``). The review
of the changed plan then showed the same pattern on the top's readies towards
the slices; they take both resets now, and ``a_slice_transfer_in_reset``
fails on the old readies (``make case-assert_slice_transfer_in_reset``).

Spare cells and the clock tree
------------------------------

With 30 islands at the top (810 cells) the tree builder made 498 to 503
buffers in place of 738, the registers' mean clock arrival came 26 to 48 ps
earlier, and the clock stage stopped: the far slices' clock pins, about
210 um from the root, could not lead the registers by the slice's own 279 ps.

.. code-block:: text

   CLOCK clk registers' mean arrival 945.6 ps, macro clock pins aimed at 666.9 ps
   CLOCK u_slice3/clk on clknet_0_clk: 745.4 ps, 78.5 ps off its aim, 210 um of feed, 28.1 ps slew at its buffer
   Error: cts.tcl, 13 CLOCK u_slice3/clk: the nearest branch leaves it 77.6 ps off its aim

Trial runs of the clock stage on one placement:

=========================================  ==========================================
Variant                                    Worst slice pin off its aim
=========================================  ==========================================
feeds repeated every 60 um                 98.1 ps (stopped)
feeds repeated every 150 um                64.4 ps (stopped)
feed repeaters BUFx24                      82.2 ps (stopped)
4 buffers ahead of the root                -1.5 to +10.2 ps
6 buffers ahead of the root                -1.5 to +10.2 ps
=========================================  ==========================================

Four buffers ahead of the register tree's root are kept, and the clock port's
net is a branch for the feeds. They move the registers about 125 ps later,
which the port budgets follow, since they count from the registers' mean
arrival.

The metal-only revision
-----------------------

The change (244 to 254 gates of spares) went through five layouts of the top:

=====  =======================================================  ==============  ==============
Run    Change                                                   Violations in   Setup at SS,
                                                                the layout      flow's timer
=====  =======================================================  ==============  ==============
M1     chain of 8 muxes a bit, decoder in the east column       5, no short     -616 ps
M2     tree of 4 levels, decoder placed beside the park ports   7,511           not timed
M3     tree, decoder in the east column, ECO reserve 550 ps     9 to 12         -203 to -260 ps
M4     as M3, ECO reserve 400 ps (base top -60.4 ps)            0               -266.6 ps
M5     as M3, the 'any' gates first to the nearest spares       9 (6 after      -304.7 ps
                                                                repair)
=====  =======================================================  ==============  ==============

In M1 the field bits reached the decoder about 640 ps after the clock, over
250 um of weak buffers from the park ports, and the chain added 890 ps. In M2
the decoder's spares stood in the middle of the south strip, and the router
reported 'more nets than tracks' at their islands. The ECO reserve of M3
brought the fields to the decoder at about 880 ps (250 ps after their
registers' clock), but the selects and the 'any' terms of the trees, each
driving 8 to 10 pins from x1 spares up to 43 um apart, took 700 to 900 ps:

.. code-block:: text

   881.0 ^ load_slew38771/Y (BUFx6f_ASAP7_75t_L)
   1107.1 ^ eco_spare_config_decoder_2_oa21x2_0/Y (OA21x2_ASAP7_75t_L)
   1353.8 ^ eco_spare_config_decoder_0_nand2x1_2/Y (NAND2x1_ASAP7_75t_L)
   1538.9 v eco_spare_dispatcher_1_nor2x1_0/Y (NOR2x1_ASAP7_75t_L)
   1716.7 ^ eco_spare_dispatcher_0_nand2x1_3/Y (NAND2x1_ASAP7_75t_L)
   1805.3 ^ u_config_decoder.dispatch_enable[6]$_SDFFE_PP1P_/D
   -260.5 slack (VIOLATED)

The reserve of 400 ps of M4 cost the base top 60 ps of setup elsewhere and
gained the revision nothing, so the base keeps 550 ps. The violations left in
M5 sit at one island where three new nets meet on adjacent pins; routed again
alone, with 63 rounds, they stayed.

In every layout the revision's netlist was proved equal to the patched RTL
(``make eqcheck-cqe_top_meco``, on M5 in 18 s), and the cell count, the cells'
places and masters are the base's. The revision is not signed off: it misses
setup and carries the router's violations (``signoff/pending``).

What stays open
---------------

- The revision's timing. The mapping is bound by the fanout of the selects
  and 'any' terms on x1 spares; the next attempts are spare islands of larger
  drive for those terms beside the decoder, selects formed at the park ports'
  islands, and a tree whose 'any' levels are shared by fewer bits.
- The hold cells at the top rose from 3,081 (release 1.1) to 4,404 in the
  base with spares and the root delay; no run has isolated the cause.
- A release run of ``make signoff`` with the five levels.
