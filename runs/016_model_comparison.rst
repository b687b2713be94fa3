Slice timing model against the routed slice
===========================================

The top is timed over the slice's timing model, ``cqe_slice_{ss,tt,ff}.lib``,
which ``flow/common/views.tcl`` writes from the routed slice on the flow's
extracted wires, one corner a session, from constraints without the input
driver. Whatever the model gets wrong comes out of the top's margin.
Sign-off times the top by the model and does not judge the model against
the slice's layout, and ``make flat-timing`` covers only setup at SS and
hold at FF. ``make model-compare`` (``mk/model_compare.mk``,
``scripts/model_compare.tcl``, ``scripts/model_compare.py``) now compares the model with the routed slice
on every arc that the top uses, at SS, TT and FF.

Both levels were built from commit be11cfb with ``make THREADS=4
PNR_THREADS=4 views-cqe_slice gds-cqe_top`` in 4 min 42 s. The layout tool
was held to four threads as well, since ``tools/pnr.mk`` gives it eight
unless told. The stage summaries equal those of runs W4 and T-W5, as K1
found for the top at four threads. The slice has +136.5 ps at SS, +8.2 ps
at FF and 16,175 cells, and the top +26.3 ps, +8.1 ps and 42,869 cells with
2,115 tracks of quick-route overflow.

The comparison
--------------

Each corner takes two sessions of the layout tool and one script:

- The routed top with its own SPEF and constraints, in the flow's mode
  (``scan_en`` free, as for the views), over the model of that corner. It
  writes the slew at every clock and data input of the four slices, the
  capacitance of the net on every output, the model's arcs as the top's
  timer evaluates them, and the top's worst slack on paths into and out of
  the slices.
- The routed slice (``5_finish.v`` and a SPEF) with
  ``constraints/cqe_slice.sdc`` as the views read it, once for each slice
  instance, with those slews set on its ports and those loads on its
  outputs. Every data input counts from the clock pin's edge. A setup
  constraint is the worst path's data arrival less the capture latency
  plus the setup time, and a hold constraint the latency plus the hold
  time less the arrival. An output's delay is its latest or earliest
  arrival.
- ``model_compare.py`` reads the model's tables and interpolates them at
  the same slews and loads. Its lookup of the constraint tables agreed with
  the top's timer within 0.001 ps on all 3,120 input arcs at each corner,
  and the script fails at 0.05 ps.

The slice's ``slice_index`` inputs are tied in the top and are listed as
untimed. Every other input is compared for setup and hold on both edges and
every output for its late and early delay on both edges: 5,696 arcs a
corner over the four instances.

The model's delays carry no derate
----------------------------------

The constraint arcs match the routed slice with its 5% OCV. The
clock-to-output arcs are written without it, and the top's own 5% on cell
delays completes them. The top's timer read exactly 1.0500 times the arc
for late and 0.9500 times it for early paths, on every output at every
corner. The
comparison therefore takes the model's delays as the top times them. Taken
as written they would be optimistic by 22.46 to 37.33 ps (late) and 21.11
to 34.70 ps (early) at SS, and 11.91 to 18.25 and 11.05 to 17.16 ps at FF
(``optimistic_*_raw_ps`` in the reports). A chip-level timer that reads
these views must therefore put the same 5% on the slice's model cells,
and most likely on the top's, which the same writer produced. One that
leaves hard macros underated would lose up to 17 ps of hold at FF, over the
top's +6.5 ps.

Results
-------

Errors are the model less the routed slice, in ps. Optimistic is the
largest error on the side that flatters the top: a setup or hold constraint
or a late delay that the model gives too small, or an early delay that it
gives too large. The median and the worst error are signed. Run MC1 times
the slice on the flow's SPEF, from which the model was written (``make
model-compare``). Run MC2 times it on sign-off's extraction of the same
layout, from ``signoff run signoff/cqe_slice.toml --only timing``
(``build/signoff/timing_cqe_slice``, 7 min, all eight timing checks passed,
setup +144.8 ps and hold +6.4 ps as in ``full_cqe_slice``), with ``MODEL_COMPARE_SLICE_SPEF_CORNER`` pointing at its
``parasitics/CORNER.spef``.

SS:

=========  =====  =====  ======  =====  ==========  ======  =====  ==========
                         Flow's SPEF                Sign-off's SPEF
                         -------------------------  -------------------------
Class      Check  Arcs   Median  Worst  Optimistic  Median  Worst  Optimistic
=========  =====  =====  ======  =====  ==========  ======  =====  ==========
park       setup  1,032  -0.09   -0.11  0.11        -0.03   4.44   2.77
park       hold   1,032  0.04    0.08   -0.03       -0.20   -4.56  4.56
dispatch   setup  80     -0.09   -0.10  0.10        0.75    5.73   0.58
dispatch   hold   80     0.04    0.07   -0.03       -0.63   -2.39  2.39
responses  setup  360    -0.08   -0.12  0.12        0.65    3.07   -0.04
responses  hold   360    0.04    0.06   -0.03       -0.56   -2.18  2.18
ready      setup  8      -0.08   -0.08  0.08        0.43    0.79   -0.05
ready      hold   8      0.04    0.05   -0.03       0.56    0.79   -0.30
control    setup  80     -0.09   -0.11  0.11        0.26    10.59  3.31
control    hold   80     0.05    0.06   -0.03       -0.18   -4.66  4.66
outputs    max    1,288  0.07    -0.86  0.86        6.96    15.55  -1.00
outputs    min    1,288  -0.67   -1.54  -0.20       5.62    13.59  13.59
=========  =====  =====  ======  =====  ==========  ======  =====  ==========

TT:

=========  =====  =====  ======  =====  ==========  ======  =====  ==========
                         Flow's SPEF                Sign-off's SPEF
                         -------------------------  -------------------------
Class      Check  Arcs   Median  Worst  Optimistic  Median  Worst  Optimistic
=========  =====  =====  ======  =====  ==========  ======  =====  ==========
park       setup  1,032  -0.01   -0.04  0.04        0.41    3.47   1.69
park       hold   1,032  -0.01   -0.01  0.01        -0.69   -3.66  3.66
dispatch   setup  80     -0.01   -0.03  0.03        0.78    3.88   0.42
dispatch   hold   80     -0.01   -0.01  0.01        -0.75   -1.76  1.76
responses  setup  360    -0.01   -0.02  0.02        1.23    2.77   -0.82
responses  hold   360    -0.01   -0.02  0.02        -1.19   -2.42  2.42
ready      setup  8      -0.01   -0.01  0.01        0.49    0.66   -0.34
ready      hold   8      -0.01   -0.01  0.01        0.26    0.29   -0.18
control    setup  80     -0.01   -0.03  0.03        0.45    6.45   3.63
control    hold   80     -0.01   -0.01  0.01        -0.50   -4.12  4.12
outputs    max    1,288  -0.14   -0.70  0.70        3.76    9.54   0.35
outputs    min    1,288  -0.65   -1.15  -0.34       2.89    8.27   8.27
=========  =====  =====  ======  =====  ==========  ======  =====  ==========

FF:

=========  =====  =====  ======  =====  ==========  ======  =====  ==========
                         Flow's SPEF                Sign-off's SPEF
                         -------------------------  -------------------------
Class      Check  Arcs   Median  Worst  Optimistic  Median  Worst  Optimistic
=========  =====  =====  ======  =====  ==========  ======  =====  ==========
park       setup  1,032  -0.01   -0.04  0.04        0.79    3.02   0.94
park       hold   1,032  0.00    0.01   0.01        -0.93   -3.03  3.03
dispatch   setup  80     -0.01   -0.03  0.03        0.72    2.75   0.07
dispatch   hold   80     0.00    0.01   0.01        -0.54   -1.50  1.50
responses  setup  360    -0.01   -0.02  0.02        1.50    2.43   -1.24
responses  hold   360    0.00    0.01   0.01        -1.61   -2.40  2.40
ready      setup  8      -0.01   -0.01  0.01        0.41    0.55   -0.25
ready      hold   8      0.00    0.00   0.00        0.34    0.43   -0.22
control    setup  80     -0.02   -0.04  0.04        0.57    4.75   3.36
control    hold   80     0.00    -0.01  0.01        -0.53   -4.03  4.03
outputs    max    1,288  -0.11   -0.52  0.52        2.04    5.85   0.98
outputs    min    1,288  -0.41   -0.77  -0.20       1.50    4.94   4.94
=========  =====  =====  ======  =====  ==========  ======  =====  ==========

.. code-block:: text

   MODEL_COMPARE ss PASS worst optimistic 0.86 ps at u_slice3/disp_last max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE tt PASS worst optimistic 0.70 ps at u_slice2/disp_last max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE ff PASS worst optimistic 0.52 ps at u_slice3/disp_last max rise, tolerance 5.0 ps, 5696 arcs

and for MC2:

.. code-block:: text

   MODEL_COMPARE ss FAIL worst optimistic 13.59 ps at u_slice0/disp_data[84] min fall, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE tt FAIL worst optimistic 8.27 ps at u_slice0/disp_data[84] min fall, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE ff PASS worst optimistic 4.94 ps at u_slice1/disp_data[105] min fall, tolerance 5.0 ps, 5696 arcs

On the SPEF that it was written from, the model is exact up to the
interpolation of its tables: at most 0.12 ps on any constraint and 1.54 ps
on any delay, and the early delays are pessimistic throughout. The largest
errors are delays at loads between the tables' coarse points, such as
``u_slice3/disp_last`` at 5.3 fF, between points at 2.88 and 11.52 fF.

On sign-off's extraction the slice's wires are faster, and the model,
written on the flow's, gives early delays up to 13.6 ps too late at SS,
8.3 ps at TT and 4.9 ps at FF, and hold constraints up to 4.7 ps too small.
MC2 thus fails the 5 ps tolerance at SS and TT. The worst arcs are
``disp_data[84]`` and ``disp_data[105]``, whose registers stand far from
their pins: on ``disp_data[84]`` the flop's output net reads 12.67 fF in the
flow's SPEF and 11.55 fF in sign-off's, and the early path 585.6 against
571.6 ps (SS, 5 fF load, no slew at the clock port). This is the flow's
extra capacitance, about 7%, that ``013_layout_analysis.rst`` found, seen
from the slice's ports.

What it means for the top
-------------------------

The tolerance is 5 ps of optimistic error at every corner, below the top's
slimmest margin, its hold slack of +6.5 ps at FF in ``full_cqe_top``. The
flow's timer on the top's own SPEF reads these worst slacks on paths that
start or end at a slice pin (``TOP SLACK AT THE SLICE PINS``):

===================  =======  =======  =======  ============================
Paths                SS       TT       FF       MC2 optimistic, worst corner
===================  =======  =======  =======  ============================
setup into slices    +138.7   +379.2   +513.1   3.6
hold into slices     +138.3   +87.4    +53.8    4.7
setup out of slices  +107.1   +384.7   +515.6   1.0
hold out of slices   +39.3    +23.3    +13.6    13.6 (SS), 8.3 (TT), 4.9 (FF)
===================  =======  =======  =======  ============================

The top's worst paths, +26.9 ps of setup and +6.5 ps of hold in
``full_cqe_top``, therefore lie inside the top, at least as the flow's timer
sees them. With the flow's SPEF the
model takes under 1 ps from any boundary path. With sign-off's extraction
of the slice, the paths out of the slices keep +25.7 ps of hold at SS,
+15.0 ps at TT and +8.6 ps at FF, and every other boundary path keeps over
49 ps. The model's error thus leaves the top's worst slacks as they are,
but at FF the hold out of the slices is the boundary's tightest figure and
loses over a third of it to the choice of extractor.

No compared arc passes through an SRAM, since every slice port is
registered on both sides. The SRAMs' typical-only views still load the
slice's clock tree with their clock-pin capacitance at every corner, so the
absolute latencies within the arcs at SS and FF are estimates. The errors
are not, since the model and the routed slice share those views.

Extraction corners
------------------

The flow extracts one RC corner. ``flow/common/finish.tcl`` runs the
extraction once with the platform's ``rcx_patterns.rules``, which holds a
single model (``DensityModel 0``), and writes ``5_finish.spef`` for every
corner. ``flow/common/load.tcl`` takes the platform's single set of layer
values (``setRC.tcl``, clock wires at M5's) for the estimates before
routing. The views read that one SPEF at SS, TT and FF, and ``make
handoff`` ships it as ``LEVEL.spef``.

Sign-off also extracts one. ``signoff help timing`` gives slow with maximum
RC, fast with minimum RC and typical, with "ASAP7 has one set". In
``timing_cqe_slice`` it ran one extraction (``parasitics/SS.tcl``: the same
rules file, model index 0, and the platform's via resistances), and its
``SS.spef``, ``TT.spef`` and ``FF.spef`` are the same byte for byte. The
``corners`` check notes "one set of RC rules serves the slow and the fast
corner".

A SPEF for each extraction corner in the hand-off would therefore be three
copies of one file, until the kit has minimum and maximum rules. The
difference that matters is between the two extractors on the one corner,
which MC2 measures. The hand-off recipe was not changed.

Not checked
-----------

- The top's timing views (``cqe_top_*.lib``) come from the same writer and
  were not compared with the routed top. That their delays also need the
  chip's derate is inferred, not measured.
- The boundary slacks are the flow's timer on the top's own SPEF in the
  flow's mode. Sign-off's figures for those paths, and flat timing on
  sign-off's SPEFs of both levels, were not run. ``make flat-timing`` still
  judges only setup at SS and hold at FF.
- The ECO slice's model was not compared. ``make model-compare
  MODEL_COMPARE_VIEWS=build/cqe_slice_eco/views`` would need the ECO
  slice's netlist and SPEF as inputs too, which the target does not take.
- The slews and loads are the top's as routed. Each output is loaded by its
  net's total capacitance, on both sides of the comparison, where the top's
  timer works with the effective capacitance of the net's RC network.
