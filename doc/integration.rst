Bestla-CQE integration notes
============================

Bestla-CQE is handed to chip integration as the top level ``cqe_top``, one
per cluster, with the hardened slice ``cqe_slice`` placed inside it four
times (``u_slice0`` to ``u_slice3``). It comes in three revisions: the
base, the ECO revision "park write priority" of the slice, and the
metal-only revision "configuration fields" of the top over the ECO slices.
The ports and their protocols are specified in *Bestla-CQE interface* and
the floorplan and budgets are derived in *Bestla-CQE plan*. These notes
give what the chip needs to place, connect, clock, feed, time and test the
engine. The figures below are those of the release 1.3 run
(``runs/026_release_1_3.rst``, commit 5feedd8) unless a section says
otherwise.

Outlines
--------

Every outline and pin coordinate stands in this table, and the rest of
these notes refer to its rows. Sizes and coordinates are in um, from the
lower left corner of the level's die. The outlines are those of
``full_cqe_slice`` and ``full_cqe_top``, and the pin positions were read
from the routed layouts of those runs. Each pin group has the region in
which the pin placer put it and the span that the placer used inside it.
The pin order files (Pins) have kept every pin in that place since.

.. list-table::
   :header-rows: 1

   * - Row
     - ``cqe_slice``
     - ``cqe_top``
   * - die
     - 101.304 x 183.33
     - 470.34 x 236.79
   * - core, at (0.54, 0.54)
     - 100.224 x 182.25
     - 469.26 x 235.71
   * - slice instances, lower left corners, all R0
     -
     - (0.54, 48.60), (113.832, 48.60), (227.124, 48.60), (340.416, 48.60)
   * - south pin regions
     - park x = 2.54 to 42.95, middle 42.95 to 58.35, dispatch 58.35 to
       98.76
     - core group c from x = 0.54 + 54.402 c, plus 6 for c >= 4, each
       54.402 wide; ``clk`` 221.13 to 223.13
   * - south pins placed
     - park x = 32.88 to 42.89, dispatch 58.37 to 68.45, the other pins
       42.96 to 58.3 and the scan ports up to 99.01
     - ``clk`` at 222.11
   * - east pins
     -
     - region y = 0.54 to 78.6, placed 27.98 to 44.60
   * - north pins
     -
     - ``pb_in[i]`` at x = 7.884 + 1.584 i; ``rst_n`` at 218.57,
       ``pb_rst_n`` at 221.16, ``pb_clk`` at 234.05, ``scan_en`` at
       262.20, ``scan_in`` and ``scan_out`` spread over 0.55 to 469.77
   * - feed rows
     -
     - y = 14.04 + 27.7 k, k = 0 to 8

Pins
----

The top has 2,954 signal pins on three edges. Core port groups run west to
east in core order under the slices, so that each core's park and dispatch
pins face the core that abuts them, and each group carries its eighth of
``pb_out``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
     - Order
   * - south
     - M3, M5
     - 2,481: eight core groups of 274 (park 142, dispatch 131,
       ``core_credit``) with 36 bits of ``pb_out`` each, and ``clk``
     - group c holds core c's share of every ``core_*`` vector and
       ``pb_out[36c+35:36c]``
   * - east
     - M4, M6
     - 97: ``resp_*`` of both ports and ``resp_err``
     - near the south end of the edge, next to the response registers
   * - north
     - M3, M5
     - 376: ``pb_in`` (M5), ``pb_clk``, ``rst_n``, ``pb_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - ``pb_in`` in ascending bit order from west to east at a fixed
       pitch; the others as the order file lists them
   * - west
     -
     - none
     -

Every signal pin of a level stands where its pin order file puts it:
``flow/cqe_slice/pins.csv`` and ``flow/cqe_top/pins.csv``. The floorplan
script places each pin from its row and stops when a port of the netlist
has no row or a row names no port. The files were written by
``scripts/pin_order.py`` from the floorplans in which the pin placer had
put the pins into the regions above, and the layouts did not change
(``runs/014_pin_order.rst``). Each row gives:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``edge``
     - ``south``, ``east``, ``north`` or ``west``
   * - ``index``
     - order along the edge from 0, west to east on the south and north
       edges, south to north on the east and west edges
   * - ``pin``
     - port name
   * - ``layer``
     - layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape, rounded down to the 1 nm grid, from the
       lower left corner of the die
   * - ``width_um``, ``height_um``
     - size of the pin shape
   * - ``status``
     - ``FIXED`` or ``PLACED``, as the DEF gives it

``make pin-order-check`` holds the routed layout of each level to its file
and fails on any difference, a missing pin or a line that it cannot read.

The slice has 359 signal pins, all on its south edge on M3, in three groups
from west to east: park (``park_*``, 140 pins), then clock, reset, scan,
``slice_index``, responses and ready records (78), then dispatch requests
and beats (``disp_*``, 141). No pin stands under the west column of SRAMs.

Layers and blockages
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Supply grid
     - Abstract
   * - ``cqe_slice``
     - M2 to M5 (clock M4 and M5)
     - M1 and M2 rails, M5 straps 0.12 um wide at a 2.16 um pitch, M4 and
       M5 ring in the die margin
     - M1 to M5 blocked over the whole outline except the pins; the M5
       straps are the supply pins
   * - ``cqe_top``
     - M2 to M7 (clock M4 to M7)
     - M1 and M2 rails, M5 in the strips and channels, M6 straps 0.544 um
       wide at a 5.4 um pitch and M7 straps 0.544 um wide at a 2.7 um
       pitch over the whole die
     - M1 to M7 blocked over the whole outline except the pins; the M7
       straps are the supply pins

The chip may route over the engine from M8 up. The top uses M6 and M7 over
the slices for its supply, the long crossbar and steering wires and the
288-bit pass-through bus, which crosses from the north strip to the south
strip once. The SRAMs' 2 um halos and the top's fences are inside the
outline and need nothing from the chip.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func``
     - ``shift``
     - Port registers' mean clock latency, SS / TT / FF
     - Skew of port registers, SS
   * - ``clk``
     - 1000 ps, uncertainty 30 ps setup, 8 ps hold
     - 10 ns, 300 ps setup
     - 553 / 407 / 325 ps
     - 17.5 ps (50 ps allowed)
   * - ``pb_clk``
     - 833.3 ps, 25 ps setup, 8 ps hold
     - 10 ns, 300 ps setup
     - 299 / 228 / 187 ps
     - 15.4 ps (41.7 ps allowed)

The latencies and skews are those of ``full_cqe_top``. The two clocks have
no phase relation and no signal crosses between them. The timing models
carry the engine's own insertion delay in their arcs, and the port budgets
count from the mean clock arrival at the port registers, not from the
clock pin.

``rst_n`` and ``pb_rst_n`` are asynchronous and active low, and each is
synchronised by two stages beside its pin. The chip must meet these rules,
which *Bestla-CQE interface* (Resets, and Ready queue and dispatch) gives
in full:

- ``rst_n`` is the cluster's engine reset, asserted for the cores and the
  response fabric at the same time, so that every channel restarts at a
  packet boundary and every core restarts with no credits.
- ``rst_n`` stays low for at least 4 ``clk`` cycles and ``pb_rst_n`` for
  at least 4 ``pb_clk`` cycles. Either may be asserted while the other
  clock runs.
- While ``rst_n`` is low, every ``core_park_ready``, ``resp_ready``,
  ``core_disp_valid``, ``core_park_tag_valid`` and ``core_park_refused``
  is low from at most the fifth ``clk`` edge after it falls. The readies
  rise within 8 cycles after it rises.
- While ``pb_rst_n`` is low, ``pb_out`` is zero from at most the fourth
  ``pb_clk`` edge. It follows ``pb_in`` again from at most the sixth edge
  after release.
- A core sends its first ``core_credit`` after a reset only once it has
  seen its ``core_park_ready`` high. The engine counts up to 255 credits a
  core.

Port budgets
------------

The budgets are the delays outside the engine, counted from the mean clock
arrival at the port registers. Every minimum delay is 0 ps, every input is
driven by a BUFx2_ASAP7_75t_R and every output is loaded with 5 fF. Both
modes apply 5% OCV on cells and wires, and 10% on the typical-only SRAMs.

.. list-table::
   :header-rows: 1

   * - Ports of ``cqe_top``
     - Clock
     - ``func``, in and out
     - ``shift``, in and out
   * - ``core_*``
     - ``clk``
     - 400 ps
     - 3 ns
   * - ``resp_*``
     - ``clk``
     - 550 ps
     - 3 ns
   * - ``pb_in``, ``pb_out``
     - ``pb_clk``
     - 350 ps
     - 3 ns
   * - ``scan_in``, ``scan_out`` bits 0 to 39, ``scan_en``
     - ``clk``
     - 10 ps, nominal, since ``scan_en`` is held low
     - 3 ns, ``scan_en`` held high
   * - ``scan_in``, ``scan_out`` bits 40 and 41
     - ``pb_clk``
     - 10 ps, nominal
     - 3 ns
   * - ``rst_n``, ``pb_rst_n``
     - none
     - at most one period (1000 ps, 833 ps) from the pin to the first
       synchroniser stage, no hold check
     - as in ``func``

The slice's budgets hold inside the top and matter only where the slice is
placed again: 250 ps for the park and dispatch beats, whose top registers
stand in the strip under the slice, 400 ps for every other port, 10 ps for
scan ports in ``func`` and 3 ns for every port in ``shift``.

Supply and IR drop
------------------

The engine has one supply pair, VDD and VSS. The top is fed where the
cluster's M8 rails cross its M7 straps, on the nine feed rows of the outline
table, at every strap that crosses a row (3,126 points in all). The last
row must cross the north strip's VSS stubs, which start at y = 235.47 um,
1.32 um below the die's north edge. Fewer rows, or feeding the straps at
their ends only, exceed the top's share of the drop (*Bestla-CQE plan*, Power
and IR drop, which derives a row pitch of at most 31.8 um).

The specification's 3% static drop is shared between the levels and
counted from the feed points down. The chip's grid above them is outside
it.

=============  ======  ================================  =====================
Level          Share   Worst drop, VDD and VSS           Run
=============  ======  ================================  =====================
``cqe_slice``  1.0%    0.145% and 0.139%                 ``full_cqe_slice``
``cqe_top``    2.0%    1.43% and 1.57%, at ``u_slice0``  ``full_cqe_top``
=============  ======  ================================  =====================

The engine draws 182.7 mW at TT in the workload run of ``full_cqe_top``
(38.1 mW a slice in the slice bench's workload, ``full_cqe_slice``), about
260 mA at 0.7 V. The
power, and so the drop, are estimates: each SRAM's power is its Liberty
placeholder plus the specification's figure (4 mW per 256x128, 2.5 mW per
256x64, 1.5 mW per 256x32), and glitch power is left out.

Scan
----

Every flop is a scan flop, and the engine has 42 chains on
``scan_in[41:0]`` and ``scan_out[41:0]``, shifted with ``scan_en`` high
at 100 MHz on both clocks. No chain mixes ``clk`` and ``pb_clk``, and no
chain crosses a level boundary: each slice chain passes through the top
between its own pair of top ports.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
     - Flops
   * - 8s to 8s+7
     - slice s (s = 0 to 3)
     - ``clk``
     - 725 (slice chains 0, 1, 3, 4 and 6) or 726 (2, 5 and 7), spare
       flops included
   * - 32 to 39
     - top
     - ``clk``
     - 1,024 (bits 32 to 34 and 36 to 38) or 1,025 (35 and 39)
   * - 40, 41
     - top, one in each pass-through strip
     - ``pb_clk``
     - 290

The lengths are those of the release 1.3 run's scan shift check
(*Verification*, Scan shift). ``make scan-shift`` traces every chain in the routed netlists and
writes its length and inversion to ``build/LEVEL/scan_shift/chains.txt``.
The scan flops have only an inverted output, so a chain with an odd number
of flops and inverters delivers its pattern inverted. Clock gates are open
while ``scan_en`` is high. A load takes 1,025 shift cycles, about 10.3 us.

Views
-----

``make handoff`` writes one folder a revision under ``build/handoff``, each
with a ``MANIFEST`` (``scripts/manifest.py``) that lists every file with
its sha256 and size and the commit that it was built from, flagged when
the checkout differed from that commit. The target fails when a file of
``scripts/handoff.list`` is missing.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout with the kit's cells merged; the top's holds the four
       slices; the SRAMs are abstracts without layout
   * - ``LEVEL.lef``
     - abstract, as under Layers and blockages
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing models at the kit's SS, TT and FF corners, written from the
       routed level with its tree built on sign-off's extraction of that
       corner, one corner a session, from constraints without the input
       driver
   * - ``LEVEL.v``
     - final netlist without fill and taps; the top's instantiates
       ``cqe_slice`` by name
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - sign-off's extracted parasitics of each corner, from which the
       timing models and constraints were written; the kit has one set of
       wire values, so the three files are the same bytes today
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - each mode's constraints, written out from the finished level with
       every value resolved, so they need neither ``SDC_MODE`` nor the
       sign-off command's helper; the reasons for the exceptions stand in
       ``constraints/``
   * - ``LEVEL_pins.csv``
     - the level's pin order file, as under Pins

The slice's timing models were compared with the routed slice on every arc
that the top uses, at the slews and loads that the top presents, and the
top's models with the routed top at the constraints' own slews and loads
and at 40 ps and 20 fF (``make model-compare``, ``make model-compare-eco``).
Both levels are read on sign-off's extraction, from which the models are
written. On the release 1.3 layouts every model is within 1.5 ps of its
routed level at SS, TT and FF (``make model-compare`` in the release run;
the method in ``runs/019_signoff_extraction_views.rst``).
Note that the setup and hold arcs of the models include the level's 5%
derate, while the clock-to-output arcs carry none: a chip timer must derate
the instances' cell delays by its own OCV, as the top's constraints do with
5% on the slices.

The SRAMs have typical-only timing views, which every corner takes with a
10% derate. Every slack through an SRAM at SS or FF is therefore an
estimate, as are the power and drop figures above. The ports of both
levels are registered next to their pins, so no arc of the timing models
passes through an SRAM. At sign-off the worst setup slack at SS was
+163.8 ps in the slice and +39.6 ps in the top, and the worst hold slack
at FF +8.3 ps and +8.6 ps (``full_cqe_slice``, ``full_cqe_top``). Flat
timing across the levels on sign-off's extraction reads +25.9 ps of setup
at SS, on a path between the top's own registers and ports, and +8.3 ps of
hold at FF, inside a slice, at its worst (``make flat-timing``). The top's route
stage keeps 12 ps more hold on its ``clk`` input ports than its constraints
ask, since read flat, the slices' registers pull the mean clock arrival
that the ports' budgets count from about 12.6 ps earlier.

Base and ECO revisions
----------------------

The ECO revision changes the slice alone. Its top is the base top's
layout, whose GDS takes the ECO slice. The ECO revision's hand-off folders
are ``cqe_slice_eco``, with the same files as the base slice, and
``cqe_top_eco``, whose LEF and netlist are the base top's. Its parasitics
are sign-off's extraction of the ECO revision, which equals the base top's,
and its constraints are written over the ECO slice's views. Every top port
is registered in the top's own logic, which the ECO leaves unchanged, but
paths through the slices are not, so
``cqe_top_eco`` has timing models of its own, written from the base top's
routed layout over the ECO slice's models.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO revision
   * - slice outline, pins, pin order, clock tree, macros
     - as in the outline table
     - unchanged (``frozen`` in ``full_cqe_slice_eco``)
   * - slice cells, placed
     - 15,829
     - 15,910 (83 added, 2 removed, none moved)
   * - slice scan chains
     - as under Scan
     - the chain that holds the bank arbiter's turn register has 12 more
       flops
   * - worst setup at SS, slice
     - +163.8 ps
     - +36.8 ps
   * - worst hold at FF, slice
     - +8.3 ps
     - +8.3 ps
   * - engine power at TT, estimate
     - 182.7 mW
     - 182.6 mW
   * - park write against merges on one payload bank
     - the merge wins, so merges that keep a bank busy can hold a park
       until they stop
     - a park write refused four cycles running wins the next, and a
       16-register park returns its tag at most 21 cycles later than in
       an idle slice
   * - latest merge m(k) of the k-th response accepted for a slice in
       cycle a(k)
     - max(a(k) + 5, m(k-1) + 4)
     - max(a(k) + 11, m(k-1) + 10)

The figures are those of ``full_cqe_slice``, ``full_cqe_top``,
``full_cqe_slice_eco`` and ``full_cqe_top_eco``, and the rules are given
in *Bestla-CQE interface* (Ready queue and dispatch, and ECO revision: park
write priority). Either slice fits the same top. Both revisions meet the
specification's 12 cycles from ready-queue head to first dispatch beat only
under the condition that *Bestla-CQE interface* (Ready queue and dispatch)
gives.


Metal-only revision
-------------------

The third revision, ``cqe_top_meco``, changes the top's configuration
decoder in metal alone: a CONFIG field of zero leaves its mask as it is,
and each mask takes the field of the highest core whose field is nonzero
(*Bestla-CQE interface*, ECO revision: configuration fields). Its slices
are the ECO revision's, ``cqe_slice_eco``. Its hand-off folder
``cqe_top_meco`` has the same files as ``cqe_top``.

Nothing changes at the ports. The pins, their order, layers and shapes, the
outline, the blockages, the supply pins, the clock and reset pins, the
port budgets and the scan chains are the base top's, and the cells, their
places and the clock tree are the base top's as well; sign-off's
``frozen`` check passed on all of them in the release run's
``full_cqe_top_meco``. The change uses 249 of the top's spare cells and
routes on M2 to M5, so the masks made again for it are M1 to M5 and the
vias V1 to V4; M6, M7 and the vias V5 and V6 are held by the same check,
and no cell layer changes. Ten of its branches start beside a via landing
on M5 and are bridged to it on M5.

In behaviour, a core can write one mask without knowing the other, and no
CONFIG can disable every slice or every core: a CONFIG that would have
done so in the base now leaves that mask unchanged. A park is still
refused when no enabled slice has a free record, as in the base. Software
that relied on a zero field to stop parks or dispatches must use another
nonzero mask instead.

In the release 1.3 run (``runs/026_release_1_3.rst``) its netlist is
proved equal to its patched RTL (``make eqcheck-cqe_top_meco``), its setup
at SS is +40.8 ps and its hold at FF +8.8 ps in sign-off, and flat timing
reads +29.5 ps of setup at SS and +8.3 ps of hold at FF. Its run
``full_cqe_top_meco`` ends SIGNOFF PASS (30 checks), its own checks pass
(``make meco-checks``), and ``make handoff`` wrote its folder: GDS,
abstract, netlist, Liberty and sign-off's SPEF at SS, TT and FF, the two
mode constraints and the pin order file. Its engine power at TT is
182.7 mW.


Limits
------

These stand in both revisions:

- A response beyond a task's pending count is caught as an error only when
  its slice merges it before the record's next tag return. Near a slice
  with every other record in use and a full response queue, such a stray
  can reach the next task parked in that record. The response fabric must
  therefore never send more responses than the pending count that the park
  announced, and the pending count must equal the responses that the
  fabric will send to live registers, or the record waits until reset
  (*Bestla-CQE interface*, Allocation and stray responses).
- The SRAMs are the kit's macros with typical-only timing views and
  placeholder power, and without layout. SRAM timing, power and IR drop
  are estimates, and the GDS holds the SRAMs as empty cells.
- The slice's pins keep the bunching of the pin placer's layout (design
  review F-3): the order and places are fixed by the pin order file, not
  spread at a fixed pitch.
