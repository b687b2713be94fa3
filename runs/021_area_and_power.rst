Clock trees, scan order and hold repair for area and power
=========================================================

Release 1.0's top placed 44,295 cells from a netlist of 28,188, 6,211 of
them hold cells, and its slice 16,365 from 13,212, 809 of them in the clock
tree and 835 hold cells (``runs/018_baseline_1_0.rst``). This record
follows the changes that took them out, judged at the tree and global route
of both levels before routing. The trials ran the tree stage of the flow on
a saved placement with four threads, with the stage's options set from the
command line; their databases are not kept. Cell counts by kind are read by
instance name from the DEF (``clkbuf*``, clock buffers, feeds and trims for
the tree, ``hold*`` for hold cells), as ``make census`` does.

Slice tree
----------

The slice's tree served 5,765 registers behind 540 clock gates, 513 of which
drive 5 or 8 registers. Each ICGx1 could not drive its registers at the
leaves' 37.5 ps slew, so the tree builder put two buffers behind it, and
the gated branches set the depth: seven stages from the port to the gate's
parent in the trace of 1.0's tree (``BUFx12 > BUFx24 > BUFx12f > BUFx24 >
ICGx1 > BUFx24 > BUFx8``). Runs on 1.0's placement, at SS on the estimate:

=====  ==========================================  =======  ======  ==========  ==============
Run    Change                                      Buffers  Depth   Insertion   Hold cells at
                                                                    (ps)        the tree
=====  ==========================================  =======  ======  ==========  ==============
S0     none (1.0)                                  797      7-9     319-335     567
S1     leaves of 24 within 40 um, slew aim 50 ps   769      7-9     345-361     582
S2     LVT buffers x4 to x16f                      801      6-8     245-266     378
S3     gates sized, RVT                            392      7-9     329-341     499
S4     gates sized, LVT, LVT buffers x4 to x16f    203      7-9     245-260     243
S6     S4 with leaves of 40 within 50 um           253      6-7     221-233     stopped
=====  ==========================================  =======  ======  ==========  ==============

S6 stopped because no branch of the shallower tree reached an SRAM's clock
pin 40 ps ahead of the registers (the nearest left it 54.8 ps late). The
slice's tree power then decided the buffers (below).

Top tree and the slices' clock pins
-----------------------------------

The top's tree had 10 to 12 buffer levels above its 84 gates, and the
slices' clock pins must lead the top's registers by the slice's own latency.
A shallower top tree (leaves of 64 within 100 um, runs U1 and U2) left no
branch early enough for ``u_slice0``: the nearest left it 38.6 and 97.5 ps
late. Leaves of 50 within 70 um with the slices' feeds repeated every
100 um in place of 60 (Z5) reached every slice pin and took the tree from
773 buffers (U0, leaves of 40 within 50 um) to 531.

After the slices were hung, the tree's load moved the top registers' mean
by 36 ps, which left the slices 20 to 29 ps early (U0); an early slice costs
hold cells on every path out of it (485 in the build C2). The slice pins are
now trimmed against the final mean (W0 onward): 2.6 to 4.2 ps early or up to
19.4 ps late in the builds since, and no hold cell behind a slice output.

Scan order
----------

With the chains stitched by place alone, 2,317 of the top's hold cells and
583 of the slice's served scan links between the branches of two gates.
Ordered by clock gate and then by rows (build C2), the top's scan links took
29 hold cells and the slice's 11, with the same chain counts (8 a slice,
8 + 2 at the top) and lengths.

Hold repair and margin
----------------------

The tree stage repaired hold on the placement estimate of the tree's wires,
which read up to 40 ps off the global routes: at global route the top's
worst hold was again -40.7 ps at FF (4,626 ps of TNS) after the tree's
repair. Hold is now repaired from global routes on only. The top's hold
margin is 3 ps (its flow hold read within 1.8 ps of sign-off's in
``runs/013_layout_analysis.rst``); the slice keeps 8 ps, since flat timing
reads hold inside the slice a few ps worse than the slice alone.

=====  ===================================================  ==========  ======  =======
Build  Top                                                  Hold cells  Cells   Setup,
                                                                                routed
=====  ===================================================  ==========  ======  =======
1.0    release                                              6,211       44,295  +47.2
W0     gate-ordered scan, sized gates, LVT tree, trims,     4,132       41,757  +68.0
       hold repaired at the tree and at global route
X0     as W0, hold repaired from global route on            3,732       41,326  +76.2
Y0     as X0, hold repair without buffers (delay cells)     3,720       41,322  +77.1
C3     as X0, with the slice of C3 and margin 3 ps          2,983       41,168  +76.1
Z5     C3's placement, top leaves of 50 within 70 um        3,040       40,908  +76.2
=====  ===================================================  ==========  ======  =======

Delay cells only (Y0) took the same count, so the hold repair's own choice
of cells stands. The input ports keep most of what is left: in C3,
``core_park_data`` took 2,177 of 2,959 hold cells on endpoint paths, 1.5 a
bit, where each bit's register is clocked late against the input delay's
reference and both carry the 5% derates.

Slice tree power
----------------

Build C3's slice (LVT buffers x4 to x16f) passed sign-off but drew 2.294 mW
of clock power against 1.0's 1.994 (``full_cqe_slice``), although its tree
had 296 cells against 809: its LVT buffers all sit above the gates and
switch every cycle, where 1.0's small buffers behind the gates switched only
when enabled. Slice builds from C3's placement through finish, power at TT
on the workload's activity of C3's sign-off run and the flow's SPEF
(``scripts/census.tcl``), in mW:

=====  ======================  ======================  =======  ==========  =====  ==========  =============
Build  Gates                   Tree buffers            Buffers  Insertion   Clock  Sequential  Combinational
                                                                (ps, SS)
=====  ======================  ======================  =======  ==========  =====  ==========  =============
1.0    ICGx1 RVT               the builder's, RVT      809      319-335     2.014  1.503       1.619
P0     sized, LVT              LVT x4 to x16f          296      240-248     2.313  1.510       1.583
P1     sized, RVT              RVT x4 to x16f          389      299-316     2.275  1.509       1.606
P3     sized, LVT              LVT x2 to x8            428      253-262     2.126  1.505       1.593
P5     ICGx1 RVT               LVT x2 to x8            970      310-321     2.028  1.505       1.593
P7     sized, RVT              LVT x2 to x8            675      253-266     2.120  1.507       1.585
P10    sized, RVT              RVT x2 to x8            587      344-356     2.146  1.506       1.606
P11    sized, LVT              RVT x2 to x8            396      300-317     2.076  1.510       1.618
=====  ======================  ======================  =======  ==========  =====  ==========  =============

No tree that cut the insertion or the cells drew less clock power than
1.0's. P3 is kept: 381 fewer tree cells and about 65 ps less insertion for
6% more clock power. The sequential power is 0.1 to 0.5% above 1.0's in
every build, with the same registers and activity. In sign-off's power of
C3 against 1.0 the registers' switching power rose by 0.002 mW in the slice
and 0.016 mW at the top, and their internal power by 0.005 and 0.006 mW.
The switching part is the register outputs' wires, which the chains' new
order changes; that cause was not isolated by a run of its own.

Release build
-------------

With the top's margin at 3 ps, flat timing on sign-off's extraction read
the core input ports at +0.1 ps of hold at FF (``core_park_data[121]``),
3.3 ps below the top's own figure, and the ECO revision's flat hold ran
1 ps below the base's in release 1.0. The top therefore keeps 6 ps, which
put flat hold at +3.7 ps (base) and +4.0 ps (ECO) at FF and took the top's
hold cells from 2,904 to 3,081.

The release layouts, with the P3 slice tree and the top of Z5 at 6 ps of
hold margin, against release 1.0 (``make census``; sign-off's power at TT):

=========================  ==========  ==========  ==========  ==========
Figure                     Slice 1.0   Slice 1.1   Top 1.0     Top 1.1
=========================  ==========  ==========  ==========  ==========
placed cells               16,360      15,270      44,287      40,889
hold cells                 835         234         6,211       3,081
- from input ports         243         219         3,629       2,885
- scan links               583         13          2,317       15
- slice outputs                                    1           136
clock-tree cells           809         442         691         608
setup repair cells         873         749         2,434       2,409
insertion at SS (ps)       313.0       266.5       543.1       430.9
clock power (mW)           1.994       2.103       2.998       2.823
sequential power (mW)      1.496       1.499       4.013       4.027
combinational power (mW)   1.577       1.562       5.984       5.978
=========================  ==========  ==========  ==========  ==========

The top's hold cells fell by 3,130 and its placed cells by 3,398. Not met:
the slice's clock power (the trees above), the sequential power of both
levels (0.2 and 0.3% above 1.0's), and with the slices the engine's total,
182.12 mW against 181.91 mW. They stand in ``signoff/pending``.
