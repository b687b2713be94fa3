Bestla-CQE integration notes
============================

Bestla-CQE is handed to chip integration as the top level ``cqe_top``, one
per cluster, with the hardened slice ``cqe_slice`` inside it at four places.
A second revision with the ECO inside the slice's bank arbiter is planned
and not yet built. The ports, packet formats,
collision outcomes and resets are specified in *Bestla-CQE interface*, and
the floorplan, clocks and budgets in *Bestla-CQE plan*. These notes give
what the chip team needs on top of those.

Hand-off views
--------------

``make handoff`` writes each level's views under ``build/handoff/LEVEL``,
with a ``SHA256SUMS`` file beside them, and ``make signoff`` ends with it.
Nothing under ``build/`` is committed.

=========================  ==============================================
File                       Content
=========================  ==============================================
``LEVEL.gds``              layout with the cells merged (the top's
                           includes the four slices), the SRAMs as
                           abstracts without layout
``LEVEL.lef``              abstract with pins, supply straps and
                           obstructions up to M5 for the slice and up to
                           M7 for the top
``LEVEL_{ss,tt,ff}.lib``   timing models at the slow, typical and fast
                           corners
``LEVEL.v``                final netlist (the top's instantiates
                           ``cqe_slice`` by name)
``LEVEL.spef``             extracted parasitics (the kit has one RC set)
``LEVEL.sdc``              constraints of both modes, chosen by
                           ``SDC_MODE`` (``func`` or ``shift``)
=========================  ==============================================

The timing models are written from the routed level with its tree built and
extracted parasitics, one corner per session, so each corner's model keeps
its own clock-to-output, and from constraints without a driving cell on
the clock. The slice's models are what the top was built with. The LEF of
each level holds its pin positions. A pin list and a scan-chain list are
not written.

The ECO revision comes under ``build/handoff/cqe_slice_eco`` with the same
files as the base slice, and under ``build/handoff/cqe_top_eco``, whose
GDS holds the ECO slice. The ECO revision's top is the base top's layout,
so its LEF, netlist, parasitics and constraints are the base top's, and
its timing was judged with the ECO slice's models. The slice's pins, pin
order, outline and clock tree are those of the base, so either revision
of the slice fits the same top. One scan chain of each ECO slice is 12
flops longer than in the base, ahead of the arbiter's turn register.

Pins
----

Each level keeps its pins on fixed edges:

- ``cqe_top`` has the core ports and ``pb_out`` on the south edge on M3 and
  M5, in eight core groups that run west to east in core order under the
  slices, each group with its eighth of ``pb_out``. ``clk`` sits in the
  middle of the south edge, in a 6 um gap between the groups of cores 3
  and 4.
- The response ports are on the east edge, on M4 and M6, in its south
  78 um.
- ``pb_in`` is on the north edge on M5, in ascending bit order from west
  to east at a pitch of 1.392 um. ``pb_clk``, ``rst_n``, ``pb_rst_n`` and
  the scan ports are on the same edge. The west edge has no pins.
- ``cqe_slice`` has all its pins on the south edge on M3, park pins to the
  west, dispatch pins to the east and the others between them.

Within each group the pin placer sets the order. Pin counts per edge are
given in the plan, Top floorplan, and the exact positions are in the final
DEF of each level.

Clocks and resets
-----------------

The engine needs two clocks with no phase relation:

- ``clk`` at 1.0 GHz, on the south edge. It clocks all core
  and response ports.
- ``pb_clk`` at 1.2 GHz, near the middle of the north edge. It clocks only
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
not yet written to a list for the chip team.

- The scan flops have only an inverted output, so a chain inverts once per
  flop. A chain with an odd length delivers its pattern inverted, and
  the scan shift simulation (``make scan-shift``) follows each chain's
  polarity.
- No chain mixes ``clk`` and ``pb_clk``. Bits 40 and 41 are the ``pb_clk``
  chains.
- Clock gates are enabled by ``scan_en``, so all registers shift.
- Scan ports have 3 ns of the 10 ns shift period outside the engine.

Supplies and power
------------------

The engine has one supply pair, VDD and VSS. The slice's supply pins are
its M5 straps. The top's supply pins are its M7 straps, and the top must be
fed at the points where the cluster's M8 rails cross them, on the ten feed
rows derived in the plan, Power and IR drop (27.9 um apart from 14.04 um,
the last over the north strip). By that derivation, feeding fewer points,
or feeding straps only at their ends, exceeds the top's share of the drop
budget. Fed there, the top dropped 0.55% on VDD and 0.74% on VSS in
``full_cqe_top``.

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

The workload run of ``full_cqe_top`` gives 178.8 mW for the whole engine at
the typical corner, each slice at 36.9 mW (``full_cqe_slice``). It rests on
the SRAMs' placeholder views and leaves out glitch power, so it is an
estimate.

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

What is measured
----------------

The figures of these notes and of the plan come from the whole sign-off
runs ``full_cqe_slice`` and ``full_cqe_top``, both SIGNOFF PASS, and from
the records in the run table. The one open item is the top's outline,
1.55:1 against about 2:1, which the project's target check misses.

The SRAM timing views are typical-only, so the timing of SRAM paths stays
an estimate even after sign-off, which derates those views by 10%.

