Project checks
==============

The sign-off command judges each level on its own, with the slice standing
in the top as its abstract and timing views. Scripts of ours cover what it
leaves out. Flat timing times both levels at once, the target check holds
the specification's targets that no limit of the command holds, and the
feed-point check keeps the drop check's supply points on the top's grid.
The scan shift simulation and the four-state reset check are described in
*Verification* (Scan shift and reset checks). The flat timing and target
rules live in ``tools/checks.mk``. They read the finished layouts under
``build/`` as they stand, exit non-zero on a miss, and build their inputs
only when these are missing, never because a source is newer, so a check
never starts a rebuild.

``make eco-checks`` runs the same checks on the ECO revision: the ECO slice
alone and in the top, flat timing with the ECO slice's netlist and
sign-off's extraction of the ECO revision, the targets from the ECO
revision's sign-off runs and the comparison of the ECO revision's timing
models (``make model-compare-eco``). The
ECO's own limits are goals of ``signoff/cqe_slice_eco.toml`` (at most 150
cells added and 400 moved), the frozen clock tree takes the new flops only
as sinks of existing leaves, and the scan shift fails on any scan flop that
is on no chain.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the whole engine in one session, with the
slice's netlist in place of its abstract, and checks setup and hold in the
same session. ``make flat-timing`` runs it six times, once for each mode and
corner, in the place-and-route tool on eight threads, and fails at the end
if any run failed:

==============  =====  ======
Rule            Mode   Corner
==============  =====  ======
flat-func_ss    func   SS
flat-func_tt    func   TT
flat-func_ff    func   FF
flat-shift_ss   shift  SS
flat-shift_tt   shift  TT
flat-shift_ff   shift  FF
==============  =====  ======

It reads:

- ``build/cqe_top/5_finish.v`` and ``build/cqe_slice/5_finish.v``, linked
  with their hierarchy kept;
- sign-off's extraction of the corner, ``build/cqe_top/extract/parasitics/CORNER.spef``
  and ``build/cqe_slice/extract/parasitics/CORNER.spef`` once under each
  slice instance (``read_spef -path u_sliceN``), made by ``make extract``;
- the kit's cell views for the corner, and the SRAMs' typical views;
- ``constraints/cqe_top.sdc`` with ``SDC_MODE`` set, after
  ``clock_tree_built``, so clocks are propagated through both levels' trees.

The top's constraints don't name the slice's SRAMs, which lie inside the
abstract at the top, so the script gives them the same 10% derate as the
slice's own constraints do. The parasitics are read again after the
constraints, since a load that is set later is timed wrongly until then.

Port budgets count from the mean clock arrival of every register, the
slices' registers included, while the top's sign-off run takes the top's
registers alone. The reference register differs, so a path from or to a top
port can read a few ps apart in the two runs. In func at FF, the worst hold
at the top read +4.3 ps flat and +6.9 ps in ``full_cqe_top``. Port budgets
are judged by the top's run, and the flat run is meant for the paths between
the levels.

Each endpoint's worst path is sorted by where it starts and ends: inside a
slice, from a slice to the top, from the top into a slice, or within the top.
Because every slice port is registered on both sides, the two crossing
classes hold exactly the paths between a slice's port registers and the
top's. Each session writes ``build/flat/MODE_CORNER/``:

- ``summary.txt``: worst and total negative slack, then endpoints, failing
  endpoints and worst slack by class, and the three worst paths of each;
- ``worst_setup.rpt``, ``worst_hold.rpt``: the ten worst paths of each
  check in full, clock paths expanded;
- ``crossing_setup.rpt``, ``crossing_hold.rpt``: the three worst paths of
  each crossing class in full;
- ``flat.log``: the session's log, whose ``FLAT`` lines ``make`` prints.

A session fails on a negative slack of either check, on a parasitics file
that is missing, and when a driver with loads has no parasitics, which means
that a SPEF does not fit its netlist. Drivers with no load (unused SRAM
outputs, spare tie cells) are allowed to lack them. ``FLAT_TOP_LEVEL`` and
``FLAT_SLICE_LEVEL`` choose whose extraction is read (the ECO revision's in
``eco-checks``). ``FLAT_TOP_SPEF`` and ``FLAT_SLICE_SPEF`` name one file for
every corner instead, and ``FLAT_SDC`` and ``FLAT_OUT`` replace the
constraints and the output folder.

Targets
-------

``scripts/targets.py`` (``make targets``) prints one table of target,
limit, measured figure, where the figure came from and verdict. It reads:

- ``build/cqe_slice/5_finish.def`` and ``build/cqe_top/5_finish.def``;
- the kit's cell and SRAM LEFs, and ``build/cqe_slice/views/cqe_slice.lef``
  for the slice's outline at the top;
- ``signoff/cqe_slice.limits.toml`` and ``signoff/cqe_top.limits.toml``;
- each level's sign-off report, ``build/signoff/full_cqe_slice/report.json``
  and ``build/signoff/full_cqe_top/report.json`` (``SIGNOFF_RUN_cqe_slice``
  and ``SIGNOFF_RUN_cqe_top`` name other runs).

A report counts only if it lists the DEF that is read, with the same
checksum. A missing or older report fails its own row, and a figure that
nobody measured is reported as not measured, which also fails. Each sign-off
run keeps a copy of the DEF that it read, so a run can be checked after
``build/`` has moved on:

.. code-block:: sh

   make targets TARGETS_SLICE_DEF=build/signoff/full_cqe_slice/layout/final.def \
     TARGETS_TOP_DEF=build/signoff/full_cqe_top/layout/final.def

===============================  ===================  =========================================
Target                           Limit                Measured from
===============================  ===================  =========================================
slice utilization                53%, within 2        the DEF: cells, taps and macros over the
                                 points               box of the rows and macros, as the
                                                      architecture counts it; sign-off's
                                                      ``utilisation_pct``, cells over the rows
                                                      alone, is shown beside it
top utilization                  none; reported       the same rule as the slice's
top outline width:height         2:1, within 10%      the top's die area
channels between slices          12 um                gaps between neighbouring ``cqe_slice``
                                                      instances along their row
SLVT share, each level           28% of cells         DEF cells whose master is SLVT, over all
                                                      cells but fill, decap, taps and macros
SLVT share, whole engine         28% of cells         the top's cells plus each slice copy's
port clocks, each level          the sign-off clocks  ``port_skew_ns`` and ``clock_latency_ns``,
                                 check                with the check's own verdict
IR drop, each level              the limits files     ``ir_drop_pct`` with the sign-off ir
                                 (1.0% and 2.0%)      check's verdict
IR drop, both levels             3%                   the two levels' ``ir_drop_pct`` added
===============================  ===================  =========================================

Each level's ``ir_drop_pct`` is its worst rail, so their sum bounds the drop
of any one rail through both levels. The table also shows that the two
limits files share out no more than the 3% budget.

Feed points
-----------

``scripts/feed_points.py`` writes the top's feed points into
``signoff/cqe_top.toml``: one point on every M7 stripe of VDD and VSS that
crosses a feed row, read from ``build/cqe_top/5_finish.def`` (``make
feed-points``). With ``--check`` (``make feed-points-check``, the first check
of ``make signoff``) it writes nothing and fails when the configuration's
generated block differs from the grid, so that the drop check never runs on
points that no longer lie on a strap. A row that crosses no stripe of a net
is an error.

Pin order
---------

``scripts/pin_order.py`` writes a level's pin order file from its floorplan
DEF and, with ``--check``, holds a routed DEF to that file (``make
pin-order-check``, on ``build/cqe_slice/5_finish.def`` and
``build/cqe_top/5_finish.def``). Every signal pin must stand on the file's
edge, at its index along that edge, on its layer, at its position, with
its size and status. A pin that the file or the layout lacks, a pin on
no edge or on an edge that the level may not use (the slice has the south
edge alone), and a line of either file that the script cannot read all
fail the check. ``make pin-order-check-eco`` holds the ECO revision's
slice, ``build/cqe_slice_eco/5_finish.def``, to the slice's file. The
columns are listed in *Bestla-CQE integration notes* (Pins).

With ``--spread FIRST LAST FROM TO`` the script writes the pins from FIRST
to LAST of their edge's order evenly between FROM and TO (um), centred in
that window at the largest whole number of tracks of their layer that
fits. It writes no file when the run's pins use more than one layer, when
the order along the edge would change, or when two neighbours on one layer
would come closer than two tracks.

Hand-off manifest
-----------------

``scripts/manifest.py``, the last step of ``make handoff``, writes a
``MANIFEST`` into each revision's folder under ``build/handoff``: the
commit that the views were built from, whether the checkout differed from
it (an untracked file counts, since make picks up every source in a
folder), and every file with its sha256 and size. It first checks every
folder against ``scripts/handoff.list`` and fails, writing no manifest,
when a listed file is missing.

Cell census
-----------

``make census`` takes one routed level apart and writes
``build/LEVEL/census/``. ``CENSUS_LEVEL`` names the level (``cqe_slice`` by
default, also ``cqe_top`` and ``cqe_slice_eco``), and ``CENSUS_DEF``,
``CENSUS_DB``, ``CENSUS_SPEF``, ``CENSUS_NETLIST``, ``CENSUS_ACTIVITY`` and
``CENSUS_REPORT`` replace its inputs, so that another release's layouts can
be read where they lie. Like ``make hold-paths`` it builds nothing. Four
timer sessions on four threads come first: the worst hold path into each
endpoint at FF (``scripts/hold_paths.tcl``), the clock arrivals at SS and at
FF, each corner alone, and the power at TT (``scripts/census.tcl``). Then
``scripts/cell_census.py`` sorts every placed cell of the DEF into exactly
one kind, fill and decap cells left out:

====================  ===============================================Kind                  Cells
====================  ======================================================
registers             synthesized flops
clock gates           synthesized clock gates
combinational logic   the other cells of the synthesized netlist
clock tree            buffers and inverters on the network traced from the
                      clock ports: the tree builder's ``clkbuf_*``, and the
                      macro clock buffers, feeds, trims and split leaves of
                      ``flow/common/clock_pins.tcl``
hold                  hold repair's ``hold*``, delay cells included
setup repair          ``rebuffer*``
electrical repair     ``load_slew*``, ``max_length*``
port buffers          ``input*``, ``output*`` and the scan ports'
                      ``*_port_buffer``
scan enable tree      ``scan_enable_l*_buffer``
long-wire repeaters   ``*_repeater``
pass-through drivers  ``u_pass_through.north_drive_*``
tie cells             tie cells added after synthesis
ECO cells             the ECO stage's ``u_arbiter.eco_*`` and park loss
                      counters
tap cells             tap and row end cells
SRAMs, slices         macros, by master
====================  ======================================================

A cell that is not synthesized and that no step names, or that two names
match, stops the census. So do a clock tree name off the clock network, a
buffer or inverter on it under another name, and a delay cell that is not
named as hold. Each hold cell then takes the class of the endpoints whose
worst paths it lies on (``scripts/hold_classes.py``), or is counted as on
several classes or on no worst path.

A clock tree's depth is the number of buffers and inverters from the port
to a register, with the clock gates passed counted apart. Its insertion
delay is the rising edge's late arrival at the registers, with the
constraints' 5% derate, on ``CENSUS_SPEF``.

Power is summed per cell kind from the timer's power of each instance, at
TT, with the workload activity that sign-off's power check wrote for the
same layout (``activity/activity.tcl`` of its run folder), read as it is.
Every pin must take the file's activity or, on the clock network, the
clock's own. The timer's own groups are printed beside the figures of the
sign-off report. The split is an analysis beside sign-off's power check and
judges nothing. The SRAMs carry only their Liberty view's placeholder power
here, and a slice at the top only the switching of its pins, where sign-off
adds each macro's locked power and each slice's own.

The census also fails when an input is missing, when a table of a session
lacks a cell of the DEF or names one that the DEF lacks, when a register
has no arrival, and when a power group is missing from the report.
=======
Sign-off excerpts
-----------------

``scripts/signoff_excerpt.py`` (``make excerpts``) writes the verdict and
every check's items of a whole sign-off run into ``runs/excerpts/``. It
rewrites each absolute path in the report relative to the project, or as
``build/...`` when it lies in the build folder (``EXCERPT_BUILD`` names the
build folder of another checkout), and fails, writing nothing, on a path
under neither.

Tests
-----

Each script has been seen to fail on the bad inputs in ``tests/cases/``;
each case's ``README`` gives its command.

=================================  ==========================================
Case                               Expected failure
=================================  ==========================================
``flat_clock_uncertainty``         setup at SS and hold at FF, from 330 ps of
                                   setup and 48 ps of hold uncertainty on clk
``flat_single_net_parasitics``     loaded drivers inside the slices without
                                   parasitics
``targets_wide_channels``          20 um channels between slices
``targets_slvt_share``             a slice with 33% SLVT cells
``targets_ir_split``               a top drop of 2.95%, over its 2.0% and,
                                   with the slice's, over 3%
``targets_slice_utilization``      a slice at 1.8% utilization
``targets_port_skew``              a top report with 73.5 ps of port-register
                                   skew and a failing clocks check
``feed_points_stale``              a feed point 0.5 um off the only VSS
                                   stripe of its row
``eco_ports_shared_net``           an arbiter port whose net also carries
                                   another of its ports
``eco_readers_moved``              an ECO port file that names a reader of
                                   another net (needs the routed slice)
``manifest_missing_file``          a hand-off folder without the slice's FF
                                   timing view that the list names
``pin_order_swapped``              two slice pins whose places are swapped
                                   (``make case-pin_order_swapped``)
``census_unclassified``            four cells that the cell census cannot
                                   class (``make case-census_unclassified``)
``excerpt_foreign_path``           a sign-off report that names a file
                                   outside the project and the build folder
                                   (``make case-excerpt_foreign_path``)
``pin_order_spread_crowded``       eight slice pins to be spread one track
                                   apart (``make
                                   case-pin_order_spread_crowded``)
=================================  ==========================================

The ECO stage's own guards also stop it when the new flops' leaf is not on
the ungated tree, and the ECO's make rule when the rerun of the base
synthesis differs from the base netlist. These two were not run on a bad
input. A reader found on its swapped input, which the readers' guard
reports and accepts, was seen in the ECO's runs.
