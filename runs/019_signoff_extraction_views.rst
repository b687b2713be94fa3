Views, hand-off and flat timing on sign-off's extraction
========================================================

Release 1.0 wrote the timing views of both levels, the mode constraints and
the hand-off SPEF from the flow's own extraction (``5_finish.spef``), while
sign-off times on its own, which reads about 7% less capacitance
(``013_layout_analysis.rst``). Against sign-off's extraction the slice's
model was optimistic by up to 13.6 ps at SS (``016_model_comparison.rst``,
MC2), beyond the 5 ps that ``make model-compare`` allows. Flat timing also
read the flow's parasitics, with setup at SS and hold at FF only.

The change
----------

- ``make extract-LEVEL`` (``mk/extract.mk``) runs the sign-off command's
  parasitics step alone, ``signoff run signoff/LEVEL.toml --only
  parasitics --out build/LEVEL/extract``, for ``cqe_slice``, ``cqe_top``,
  ``cqe_slice_eco`` and ``cqe_top_eco``. It leaves
  ``parasitics/{SS,TT,FF}.spef``, the files that sign-off's timing checks
  read, and fails when the run fails or a corner's file is missing or not a
  SPEF (``make case-extract_failures``).
- Every timing view is written from its own corner's file, one corner a
  session as before, and the mode constraints from the SS file. A view now
  depends on its SPEF, so the top's layout, which reads the slice's views,
  waits for the slice's extraction.
- ``make handoff`` ships ``LEVEL_ss.spef``, ``LEVEL_tt.spef`` and
  ``LEVEL_ff.spef`` from that extraction. Today the three are the same
  bytes, which the MANIFEST's checksums show. The ECO revision's top gets
  its own mode constraints, written over the ECO slice's views.
- ``make model-compare`` reads sign-off's extraction of both levels. It now
  also compares the top's model with the routed top (below), and
  ``make model-compare-eco`` compares the ECO slice's model in the ECO
  revision's top and the ECO top's model. ``eco-checks`` runs the latter.
- ``make flat-timing`` times setup and hold in every session, at SS, TT and
  FF in both modes, on sign-off's extraction of both levels. The ECO flat
  run in ``eco-checks`` reads the ECO revisions' extractions.

We checked that the views are still written from constraints without
``set_driving_cell``: ``flow/common/views.tcl`` sets ``SDC_FOR_VIEWS``
before the constraints are read, and both constraint files skip the driver
when it is set. The comparisons below agree with it, since a driver would
put about 25 ps into every arc.

The top's model against the routed top
---------------------------------------

The top has no parent here to take slews and loads from. The routed top is
timed alone, on sign-off's extraction and over the slice's views of the
same corner, with its view constraints and every data input counted from
the edge at its clock port, at two conditions: the constraints' own
(inputs without a driver, 5 fF on every output) and 40 ps slews with
20 fF loads. ``scan_en`` has arcs from both clocks and is timed once for
each. The resets, bounded by ``set_max_delay -ignore_clock_latency`` from
the pin, have no setup or hold check to compare and are listed under
``PINS NOT COMPARED``. Like the slice's, the top's clock-to-output arcs
carry no derate, and the comparison puts the constraints' 5% on them
(``delay_derates 1.05 0.95`` in the report). The release top model
compared this way with the routed top on the flow's SPEF read 1.48 ps at
SS, so the method itself adds little error.

Results on the 1.0 layouts
--------------------------

The layouts, synthesized netlists and views of release 1.0 were copied
into the build folder. The extractions took 126 s (slice), 99 s (ECO
slice), 247 s (top) and 218 s (ECO top). The ECO top's SPEF is the base
top's apart from its date line, since both revisions share the top's
layout. The new views have the same abstracts as release 1.0's, byte for
byte.

Model comparison, worst optimistic error in ps and its arc, with the
release views (written on the flow's SPEF) and the new ones, both against
sign-off's extraction:

=========  ======  =============================================  ===============================================
Model      Corner  Release 1.0 views                              New views
=========  ======  =============================================  ===============================================
slice      SS      11.40 ``u_slice1/disp_data[95]`` min fall      0.96 ``u_slice1/disp_data[102]`` max rise
slice      TT      6.84 ``u_slice0/disp_data[95]`` min fall       0.62 ``u_slice1/disp_data[102]`` max rise
slice      FF      4.69 ``u_slice3/park_data[38]`` setup fall     0.46 ``u_slice1/disp_data[102]`` max rise
ECO slice  SS      11.39 ``u_slice1/disp_data[95]`` min fall      0.96 ``u_slice1/disp_data[102]`` max rise
ECO slice  TT      6.83 ``u_slice0/disp_data[95]`` min fall       0.61 ``u_slice1/disp_data[102]`` max rise
ECO slice  FF      4.68 ``u_slice3/park_data[38]`` setup fall     0.46 ``u_slice1/disp_data[102]`` max rise
top        SS      26.57 ``core_park_data[933]`` hold rise        1.29 ``core_disp_data[865]`` max rise
top        TT      20.52 ``core_park_data[933]`` hold rise        0.98 ``core_disp_data[865]`` max rise
top        FF      18.14 ``scan_in[4]`` setup fall (loaded)       0.40 ``core_disp_data[865]`` max rise (loaded)
ECO top    SS      26.57 ``core_park_data[933]`` hold rise        1.29 ``core_disp_data[865]`` max rise
ECO top    TT      20.52 ``core_park_data[933]`` hold rise        0.98 ``core_disp_data[865]`` max rise
ECO top    FF      18.20 ``scan_in[4]`` setup fall (loaded)       0.40 ``core_disp_data[865]`` max rise (loaded)
=========  ======  =============================================  ===============================================

Each slice comparison covers 5,696 arcs and each top comparison 23,608.
The top's arcs are at the constraints' condition unless marked. With the
new views every early delay of the slice's model is pessimistic again
(``outputs min`` at SS: median -0.66 ps, least pessimistic -0.26 ps).
The top's release model was worse off than the slice's, because its long
pin wires change most between the two extractions.

.. code-block:: text

   MODEL_COMPARE ss PASS worst optimistic 0.96 ps at u_slice1/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE_TOP ss PASS worst optimistic 1.29 ps at constraints/core_disp_data[865] max rise, tolerance 5.0 ps, 23608 arcs

The top's slack on paths out of the slices, read over the new models at
FF, is +24.2 ps of hold, and +54.6 ps at SS.

Flat timing, worst slack in ps on sign-off's extraction of both levels
(``make flat-timing`` and the flat part of ``eco-checks``):

========  ======  ==============  ==============  =============  ==================
Revision  Mode    SS setup/hold   TT setup/hold   FF setup/hold  Before (1.0)
========  ======  ==============  ==============  =============  ==================
base      func    +38.8 / +4.4    +173.0 / +12.4  +230.5 / +3.3  +25.0 SS / +5.9 FF
base      shift   +638.3 / +4.4   +692.3 / +12.4  +723.0 / +3.3  +636.1 SS / +5.9 FF
ECO       func    +38.8 / +4.5    +171.5 / +11.0  +229.6 / +2.4  +25.0 SS / +5.1 FF
ECO       shift   +638.3 / +4.5   +692.3 / +11.0  +723.0 / +2.4  +636.1 SS / +5.1 FF
========  ======  ==============  ==============  =============  ==================

The before column is release 1.0's flat runs on the flow's parasitics,
which judged setup at SS and hold at FF only. Every session passed. The
worst hold at FF, +3.3 ps (+2.4 ps in the ECO revision), is the output
port path ``u_dispatch_crossbar.g_core[4].output_data_register[42]`` to
``core_disp_data[554]``, whose budget counts from the mean arrival of
every register, the slices' included. The worst paths between the levels
keep +24.2 ps of hold at FF (``slice_to_top``) and +42.7 ps into the slices.
Within the slices the worst hold is +5.7 ps at FF, on a scan path of the
tag table.

.. code-block:: text

   FLAT func ff hold worst 3.3 ps tns 0.0 ps, 69814 endpoints
   FLAT   slice_to_slice  49988 endpoints, 0 failing, worst 5.7 ps
   FLAT   slice_to_top      620 endpoints, 0 failing, worst 24.2 ps
   FLAT   top_to_slice      760 endpoints, 0 failing, worst 42.7 ps
   FLAT   top_to_top      18446 endpoints, 0 failing, worst 3.3 ps

The bad cases still fail: ``model_compare_shifted_arcs`` at 32.47 ps,
the new ``model_compare_top_shifted_arcs`` at 32.79 ps, the single-net
SPEF of ``flat_single_net_parasitics`` on 67,157 loaded drivers without
parasitics, and ``flat_clock_uncertainty`` at -261.2 ps of setup and
-35.6 ps of hold. ``case-extract_failures`` failed on both of its inputs.

Notes and what was not run
--------------------------

- The first build of the slice's views after the make files changed also
  rebuilt the slice's layout, since ``tools/pnr.mk`` is an input of every
  stage. The five DEFs came out equal to release 1.0's apart from their
  header lines, and were kept.
- The top's layout was not rebuilt. It was placed and routed over the
  release views of the slice, and the new slice views would now make
  ``make`` rebuild it. Its own views, constraints, extraction and GDS were
  made again. The ECO top's GDS was streamed again for the same reason.
- Whole sign-off runs were not repeated on the new views. The top's
  slack check alone (``signoff run signoff/cqe_top.toml --only slack``,
  and the same for ``cqe_top_eco``), which times the top over the new
  slice views, passed 36 of 36 items at both revisions with the release's
  figures, setup +47.2 ps and hold +7.4 ps::

     figures: period_ns=1 setup_slack_ns=0.047183 hold_slack_ns=0.007397

- The ECO revision's scan shift, reset check and targets, which
  ``eco-checks`` also runs, were not run, since nothing that they read
  changed.
- The extraction has one RC corner on this kit, so the three SPEFs of a
  level are the same bytes. The rules and views treat them per corner.
