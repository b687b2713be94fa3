Bestla-CQE integration notes
============================

Bestla-CQE is handed to chip integration as the top level ``cqe_top``, one
per cluster, with the hardened slice ``cqe_slice`` inside it at four places.
Both levels come in two revisions, the base and the ECO revision, which
differ only inside the slice's bank arbiter. The ports, packet formats,
collision outcomes and resets are specified in *Bestla-CQE interface*, and
the floorplan, clocks and budgets in *Bestla-CQE plan*. These notes give
what the chip team needs on top of those.

Hand-off views
--------------

``make handoff`` writes the views of both levels and both revisions to
``build/handoff/REVISION/LEVEL/``, where REVISION is ``base`` or ``eco`` and
LEVEL is ``cqe_slice`` or ``cqe_top``. Each view is built from the routed
database of that revision, and none is committed.

======================  ==============================================
File                    Content
======================  ==============================================
``LEVEL.gds``           layout, with the cells and SRAMs merged (the
                        top's includes the four slices)
``LEVEL.lef``           abstract with pins, supply straps and
                        obstructions up to the level's top layer
``LEVEL_ss.lib``        timing model at the slow corner (SS, 0.63 V,
                        100 C)
``LEVEL_ff.lib``        timing model at the fast corner
``LEVEL_tt.lib``        timing model at the typical corner
``LEVEL.v``             final netlist (the top's instantiates
                        ``cqe_slice`` by name)
``LEVEL.spef``          extracted parasitics (the kit has one RC set)
``LEVEL_func.sdc``      constraints of the functional mode
``LEVEL_shift.sdc``     constraints of the scan shift mode
``LEVEL_pins.csv``      pin order, one pin a line with edge, layer and
                        position, read from the routed layout
``LEVEL_scan.csv``      scan chains with their ports, length and
                        polarity
======================  ==============================================

The timing models are written from constraints without the slow library's
driving cell on the clock ports, one corner per session, so each corner's
model keeps its own clock-to-output. The slice's views are what the top was
built with. A chip that places ``cqe_top`` needs only the top's views, and
the slice's views serve timing or checks of the slice on its own.

Pins
----

Each level keeps its pins on fixed edges:

- ``cqe_top`` has the core ports on the south edge, the response ports on
  the east edge, ``pb_in`` on the north edge and ``pb_out`` on the south
  edge. ``clk`` and ``rst_n`` sit at the middle of the south edge, and
  ``pb_clk``, ``pb_rst_n`` and the scan ports on the north edge. The west
  edge has no pins.
- Core groups run west to east in core order. Within a group the park pins
  come first, then the dispatch pins and the credit, each bus in ascending
  bit order from west to east.
- ``pb_in`` and ``pb_out`` are on M7, bit i of both at the same x, in
  ascending order from west to east. Core pins and the north edge's other
  pins are on M5, and response pins on M4.
- ``cqe_slice`` has all its pins on the south edge on M3, park pins to the
  west, dispatch pins to the east and the others between them.

Pin counts per edge and their pitches are derived in the plan, Top
floorplan. The exact positions are in ``LEVEL_pins.csv``.

Clocks and resets
-----------------

The engine needs two clocks with no phase relation:

- ``clk`` at 1.0 GHz, at the middle of the south edge. It clocks all core
  and response ports.
- ``pb_clk`` at 1.2 GHz, at the middle of the north edge. It clocks only
  ``pb_in`` and ``pb_out``, and no signal crosses between the two clocks.
- In scan shift both clocks run at 100 MHz with ``scan_en`` high.
  ``scan_en`` must be low in functional mode.

The timing views assume a setup uncertainty of 3% of the period and a hold
uncertainty of 8 ps, each input driven by a BUFx2_ASAP7_75t_R and each
output loaded with 5 fF. The delays outside the engine that the chip must
meet at each port are the outside shares in the plan, Timing budgets.

``rst_n`` and ``pb_rst_n`` are asynchronous, active low and synchronised
inside. ``rst_n`` must be the cluster's engine reset, asserted for the cores
and the response fabric at the same time, so that each channel restarts at
a packet boundary and each core restarts with no credits. ``pb_rst_n``
resets the pass-through alone. Each reset must stay low for at least the
minimum given in *Bestla-CQE interface*, Resets, and either may be asserted
while the other clock domain runs.

Scan
----

All flops are on scan chains, and the engine has 42 chains on
``scan_in[41:0]`` and ``scan_out[41:0]``. The interface gives which bits
belong to each slice and to the top. The chains are stitched after
placement, so their lengths are known only from the routed layout and are
listed in ``LEVEL_scan.csv``.

- The scan flops have only an inverted output, so a chain inverts once per
  flop. A chain with an odd length delivers its pattern inverted, and
  ``LEVEL_scan.csv`` gives each chain's polarity.
- No chain mixes ``clk`` and ``pb_clk``. Bits 40 and 41 are the ``pb_clk``
  chains.
- Clock gates are enabled by ``scan_en``, so all registers shift.
- Scan ports have 3 ns of the 10 ns shift period outside the engine.

Supplies and power
------------------

The engine has one supply pair, VDD and VSS. The slice's supply pins are
its M5 straps. The top's supply pins are its M7 straps, and the top must be
fed at the points where the cluster's M8 rails cross them, on the eight
feed rows derived in the plan, Power and IR drop. By that estimate, feeding
fewer points, or feeding straps only at their ends, exceeds the top's share
of the drop budget.

The static IR-drop budget of 3% is shared as 1.0% inside the slice and 2.0%
in the top, counted from those feed points down. The chip's grid above the
feed points is not part of it.

SRAM power, as the specification gives it, which sign-off adds to each
SRAM's Liberty power:

===============  ======  =============  =========
SRAM             Power   Use            Instances
===============  ======  =============  =========
fakeram_256x128  4 mW    payload banks  16
fakeram_256x64   2.5 mW  header SRAMs   4
fakeram7_256x32  1.5 mW  ready queue    4
===============  ======  =============  =========

The plan estimates about 200 mW for the whole engine, SRAM placeholders
included. That figure is an estimate until the workload run gives the power
of the routed design.

Obligations of the cores and the fabric
---------------------------------------

The interface is the reference for each of these. The cores and the response
fabric must keep to the following:

- A core sends its first ``core_credit`` after a reset only once it has seen
  its ``core_park_ready`` high. Each credit pulse offers one task slot, and
  the engine counts at most 255 per core.
- A park is one header beat followed by one register beat per four context
  registers, and a CONFIG packet is a single header beat. Valid stays high
  and the data stable until each beat is taken.
- A core keeps a parked context until it receives either a tag on
  ``core_park_tag`` or a pulse on ``core_park_refused``. Each PARK packet
  gets exactly one of the two, in the order of that core's packets.
- After a refusal the core may send CONFIG, retry the park later or run the
  task elsewhere. The engine keeps nothing of a refused park.
- A core accepts one dispatch at a time, ending with ``core_disp_last``. The
  dispatch-latency bound holds only while the core holds
  ``core_disp_ready`` high.
- The response fabric sends responses only for tags that the engine has
  returned, and at most the pending count that the park announced. Any
  other response is dropped and sets ``resp_err``, which stays set until a
  CONFIG packet clears it.

What is not yet measured
------------------------

No recorded run has measured the design yet, so each figure in these notes
and in the plan is an estimate. The runs that will replace them are:

================================  =====================================
Figure                            Run that measures it
================================  =====================================
outlines and utilization          placement of each level
cell counts and SLVT share        synthesis and the routed netlist of
                                  each level
setup, hold and port timing       sign-off timing of each level, and
                                  flat timing of the placed hierarchy
power and static IR drop          sign-off power and drop checks with
                                  the workload's activity
``merges_per_kcycle``             ``+test=workload``
dispatch latency                  latency check in each bench run
scan chain lengths and polarity   scan stitching and the shift
                                  simulation through every chain
================================  =====================================

The SRAM timing views are typical-only, so the timing of SRAM paths stays
an estimate even after sign-off, which derates those views by 10%.
