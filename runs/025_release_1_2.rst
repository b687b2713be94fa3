Release 1.2
===========

``make THREADS=12 signoff`` ran on a clean clone of commit b30f58e, with an
empty build folder, from 02:27 on 2026-12-25 to 04:53 (146 minutes,
``release wall 8771.78 s``); ``PNR_THREADS`` stayed at its default of 8, the
count of the hand runs, so that the layouts are those of the hand runs. It
rebuilt both levels and the three revisions from the RTL to GDS, with the
views on sign-off's own extraction: the base slice and top, the park write
priority revision (the ECO stage on the routed base slice, under the base
top) and the metal-only revision (the routed base top changed from its
spares, over the ECO slices). It checked the feed points and pin orders, ran
the sign-off command whole on each of the five levels, the project's own
checks on every revision and eqcheck on the metal-only netlist, and wrote
the hand-off. The make ended with ``RELEASE_RC=0``.

The layout stages took minutes (the base slice from the start of synthesis
to its GDS in 1.3, the top from floorplan to GDS in 3.5, by the logs'
times); the sign-off command took the
rest: its longest check took 527 s in the slice's run, 2,067 s in the
top's, 451 s, 1,926 s and 1,826 s in those of the revisions.

.. code-block:: text

   feed_points: 3126 points at 9 rows, as configured        (cqe_top, cqe_top_eco, cqe_top_meco)
   pin_order: PASS, 359 pins of build/cqe_slice/5_finish.def as in flow/cqe_slice/pins.csv (south 359)
   pin_order: PASS, 2954 pins of build/cqe_top/5_finish.def as in flow/cqe_top/pins.csv (south 2481, east 97, north 376)
   SIGNOFF PASS cqe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS                                           (cqe_slice, cqe_top)
   RESET CHECK PASS                                          (cqe_slice, cqe_top)
   FLAT func ss setup worst 15.1 ps tns 0.0 ps, 69957 endpoints
   FLAT func ss hold worst 20.7 ps tns 0.0 ps, 69954 endpoints
   FLAT func tt setup worst 166.5 ps tns 0.0 ps, 69957 endpoints
   FLAT func tt hold worst 16.0 ps tns 0.0 ps, 69954 endpoints
   FLAT func ff setup worst 244.6 ps tns 0.0 ps, 69957 endpoints
   FLAT func ff hold worst 5.2 ps tns 0.0 ps, 69954 endpoints
   FLAT shift ss setup worst 461.9 ps tns 0.0 ps, 69957 endpoints
   FLAT shift ss hold worst 20.7 ps tns 0.0 ps, 69954 endpoints
   FLAT shift tt setup worst 583.9 ps tns 0.0 ps, 69957 endpoints
   FLAT shift tt hold worst 16.0 ps tns 0.0 ps, 69954 endpoints
   FLAT shift ff setup worst 652.3 ps tns 0.0 ps, 69957 endpoints
   FLAT shift ff hold worst 5.2 ps tns 0.0 ps, 69954 endpoints
   TARGETS PASS: 15 of 15
   MODEL_COMPARE ss PASS worst optimistic 1.13 ps at u_slice1/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE tt PASS worst optimistic 0.60 ps at u_slice1/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE ff PASS worst optimistic 0.59 ps at u_slice1/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE_TOP ss PASS worst optimistic 1.18 ps at constraints/core_disp_data[316] max rise, tolerance 5.0 ps, 23608 arcs
   MODEL_COMPARE_TOP tt PASS worst optimistic 0.90 ps at constraints/core_disp_data[316] max rise, tolerance 5.0 ps, 23608 arcs
   MODEL_COMPARE_TOP ff PASS worst optimistic 0.54 ps at loaded/pb_out[57] max rise, tolerance 5.0 ps, 23608 arcs
   pin_order: PASS, 359 pins of build/cqe_slice_eco/5_finish.def as in flow/cqe_slice/pins.csv (south 359)
   SIGNOFF PASS cqe_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cqe_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS                                           (cqe_slice_eco, cqe_top_eco)
   RESET CHECK PASS                                          (cqe_slice_eco, cqe_top_eco)
   FLAT func ss setup worst 14.5 ps tns 0.0 ps, 70053 endpoints
   FLAT func ss hold worst 28.4 ps tns 0.0 ps, 70050 endpoints
   FLAT func tt setup worst 166.7 ps tns 0.0 ps, 70053 endpoints
   FLAT func tt hold worst 16.0 ps tns 0.0 ps, 70050 endpoints
   FLAT func ff setup worst 242.4 ps tns 0.0 ps, 70053 endpoints
   FLAT func ff hold worst 5.2 ps tns 0.0 ps, 70050 endpoints
   FLAT shift ss setup worst 461.9 ps tns 0.0 ps, 70053 endpoints
   FLAT shift ss hold worst 28.4 ps tns 0.0 ps, 70050 endpoints
   FLAT shift tt setup worst 583.9 ps tns 0.0 ps, 70053 endpoints
   FLAT shift tt hold worst 16.0 ps tns 0.0 ps, 70050 endpoints
   FLAT shift ff setup worst 652.3 ps tns 0.0 ps, 70053 endpoints
   FLAT shift ff hold worst 5.2 ps tns 0.0 ps, 70050 endpoints
   TARGETS PASS: 15 of 15
   MODEL_COMPARE and MODEL_COMPARE_TOP: PASS at ss, tt, ff, as above
   MECO 249 spares taken ({113 AO22x1_ASAP7_75t_L}, {12 OA21x2_ASAP7_75t_L}, {14 INVx1_ASAP7_75t_L}, {15 OA22x2_ASAP7_75t_L}, {16 AO21x1_ASAP7_75t_L}, {31 NAND2x1_ASAP7_75t_L}, {48 NOR2x1_ASAP7_75t_L}), the farthest 42.975 um from the decoder's centre
   MECO router violations in the spliced layout: 7
   MECO_AVOID 7 violations; 10 spares and taps added to build/cqe_top_meco/change/avoid.txt
   MECO 249 spares taken ({114 AO22x1_ASAP7_75t_L}, {12 OA21x2_ASAP7_75t_L}, {14 INVx1_ASAP7_75t_L}, {14 OA22x2_ASAP7_75t_L}, {16 AO21x1_ASAP7_75t_L}, {31 NAND2x1_ASAP7_75t_L}, {48 NOR2x1_ASAP7_75t_L}), the farthest 43.623 um from the decoder's centre
   MECO 45681 nets held as special wiring, 409 to route
   MECO router violations in the spliced layout: 0
   MECO the layout of pass 2 goes on
   Verdict: EQUIVALENT (exit 0)                              (eqcheck, cqe_top_meco against its patched RTL)
   SIGNOFF PASS cqe_top_meco: 31 passed; not applicable: antenna, rebuilt, faults
   SCAN SHIFT PASS                                           (cqe_top_meco)
   RESET CHECK PASS                                          (cqe_top_meco)
   FLAT func ss setup worst 11.3 ps tns 0.0 ps, 70053 endpoints
   FLAT func ss hold worst 17.0 ps tns 0.0 ps, 70050 endpoints
   FLAT func tt setup worst 171.0 ps tns 0.0 ps, 70053 endpoints
   FLAT func tt hold worst 16.0 ps tns 0.0 ps, 70050 endpoints
   FLAT func ff setup worst 246.4 ps tns 0.0 ps, 70053 endpoints
   FLAT func ff hold worst 1.8 ps tns 0.0 ps, 70050 endpoints
   FLAT shift ss setup worst 461.9 ps tns 0.0 ps, 70053 endpoints
   FLAT shift ss hold worst 17.0 ps tns 0.0 ps, 70050 endpoints
   FLAT shift tt setup worst 583.9 ps tns 0.0 ps, 70053 endpoints
   FLAT shift tt hold worst 16.0 ps tns 0.0 ps, 70050 endpoints
   FLAT shift ff setup worst 652.3 ps tns 0.0 ps, 70053 endpoints
   FLAT shift ff hold worst 1.8 ps tns 0.0 ps, 70050 endpoints
   TARGETS PASS: 15 of 15
   MANIFEST build/handoff/cqe_slice: 12 files, commit b30f58ea8455
   MANIFEST build/handoff/cqe_top: 12 files, commit b30f58ea8455
   MANIFEST build/handoff/cqe_slice_eco: 12 files, commit b30f58ea8455
   MANIFEST build/handoff/cqe_top_eco: 12 files, commit b30f58ea8455
   MANIFEST build/handoff/cqe_top_meco: 12 files, commit b30f58ea8455

Lines marked with a level in brackets stand once for each level named; the
log holds each of them in full. Every level passed ``record`` against
``runs/signoff.csv`` as commit b30f58e holds it, and ``frozen`` of the
metal-only revision passed all eleven items against the base top's routed
DEF: base layers, placement, clock tree, ports, pins, pin order, outline and
the held layers M6, V5, V6 and M7, with 0 cells added, removed, resized or
moved and 409 nets routed again.

The release build's routed DEFs of the slice, the top, the ECO slice and the
metal-only top are the same bytes as those of the hand runs' builds
(``runs/023_spares_and_meco.rst``, ``runs/024_meco_closure.rst``; md5 of
the top's DEF 6837cd17cce80b59a5e2dfaf2a790bf6, of the metal-only top's
c0087a6b47b607f12a41bd1759aaba94).

Figures
-------

Sign-off's figures of the five runs; power at TT on the workload, with the
slices' views at the top; cells by kind from ``make census`` on the
release build's base layouts.

===============================  ============  ============  ============  ============  ============
Figure                           cqe_slice     cqe_top       cqe_slice_eco cqe_top_eco   cqe_top_meco
===============================  ============  ============  ============  ============  ============
setup at SS, func                +157.5 ps     +25.9 ps      +33.9 ps      +25.9 ps      +22.7 ps
hold at FF, func                 +8.4 ps       +5.2 ps       +8.4 ps       +5.2 ps       +1.9 ps
placed cells                     15,575        44,162        15,654        44,162        44,162
spare cells (used)               270           810           270           810           810 (249)
hold cells (census)              268           4,829
clock-tree cells (census)        299           781
insertion delay at SS, FF        299.4,        605.9,        299.4,        605.9,        608.4,
                                 161.4 ps      364.5 ps      161.5 ps      364.5 ps      366.4 ps
port-register skew               15.5 ps       29.7 ps       15.4 ps       29.7 ps       31.4 ps
power at TT                      37.88 mW      181.81 mW     37.91 mW      181.87 mW     181.90 mW
clock, seq., comb. power (mW)    1.976, 1.492, 2.837, 4.092, 1.982, 1.510, 2.829, 4.069, 2.838, 4.069,
                                 1.580         6.071         1.587         6.049         6.067
IR drop                          0.17%         1.56%         0.17%         1.56%         1.56%
coverage (lines, branches)       100%, 99.6%   98.5%, 97.2%  100%, 99.6%   98.5%, 97.3%  98.5%, 97.3%
mutants (all, control)           96.7%, 95%    96.7%, 85%    96.7%, 100%   96.7%, 85%    93.3%, 85%
===============================  ============  ============  ============  ============  ============

The IR drop of the slice and the top together is 1.73% (``make targets``).
The engine places 106,462 cells (4 x 15,575 + 44,162), 106,778 in the park
write priority revision.

Survivors of the mutant runs, each answered in ``doc/verification.rst``:
the slice's 29 and control 105 (the ECO slice's 29; its 8 and 106 proved by
sign-off), proved equivalent by ``make mutant-proofs``; the top's 1, 97 and
106 (control), slice logic caught by the slice's bench, and 99 (control),
proved equivalent; the metal-only revision's the same and 27, a stuck bit
of slice 2's free list, which the top's bench misses in this revision's
order of allocation.

Spare cells
-----------

``make spare-cost`` (``scripts/spare_cost.py``) on the release build's routed DEFs and sign-off's
per-instance power tables (``build/signoff/full_LEVEL/power/instances.tsv``):

.. code-block:: text

   SPARE_COST build/cqe_slice/5_finish.def: 270 cells, 30.76 um2, leakage 0.179 uW, power 24.49 uW (20 flops 24.31 uW)
   SPARE_COST build/cqe_top/5_finish.def: 810 cells, 92.29 um2, leakage 0.538 uW, power 73.42 uW (60 flops 72.90 uW)

The spare gates draw leakage alone; nearly all of the spares' power is that
of their flops' clock pins, which stand on the clock tree. At the top the 60
spare flops draw 72.9 uW of the 79 uW by which the top's sequential power
(4.092 mW) exceeds release 1.0's 4.013 mW; the other 8,714 flops draw
4.019 mW, 0.15% above 1.0's. The row stays in ``signoff/pending``.

Release 1.2 beside release 1.1
------------------------------

===============================  ============  ============  ============  ============
Figure                           slice 1.1     slice 1.2     top 1.1       top 1.2
===============================  ============  ============  ============  ============
setup at SS, hold at FF          +160.3, +7.9  +157.5, +8.4  +65.5, +4.1   +25.9, +5.2
placed cells                     15,270        15,575        40,889        44,162
spare cells, hold cells          0, 234        270, 268      0, 3,081      810, 4,829
clock-tree cells                 442           299           608           781
insertion delay at SS            266.5 ps      299.4 ps      430.9 ps      605.9 ps
clock, seq., comb. power (mW)    2.103, 1.499, 1.976, 1.492, 2.823, 4.027, 2.837, 4.092,
                                 1.562         1.580         5.978         6.071
power at TT                      38.00 mW      37.88 mW      182.12 mW     181.81 mW
===============================  ============  ============  ============  ============

Release 1.1's figures are from ``runs/022_release_1_1.rst``.
