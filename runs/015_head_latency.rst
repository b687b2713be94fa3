Dispatch latency within 12 cycles, and what the layout needed for it
====================================================================

The head-to-first-beat assertions of ``cqe_top`` found the RTL over the
specification's 12 cycles in 10 of the 12 bench runs of the base and 11 of
the ECO revision (design review A-1). We took out the two cycles by which
the RTL differed from the plan's budget, then rebuilt both levels and the
ECO, and three layout problems came up on the way.

Cause and fix
-------------

The plan lets the dispatcher see a header one cycle after it leaves the
slice. The RTL took two, since ``header_sent`` and ``binding_queued``
passed through a second register in the dispatcher (``outstanding`` and
``queued_seen``). The dispatcher now reads the crossbar's registers in the
cycle of its pop, and ``binding_queued`` is a register of its own in the
crossbar instead of the OR of eight core bits.

The plan's idle path sends the header beat from the header SRAM's read data
and reads the live banks in the same cycle. The RTL stored the header in
the record buffer first and requested the banks from a register a cycle
later, which put a seventh cycle into the idle path. The dispatch reader
now requests the banks straight from ``header_banks`` in the cycle of the
read data and sends the header beat from the SRAM's output when the record
is the next to stream. The first word follows from the bank's output a
cycle later, so a record still streams without a gap, and a refused read
retries from the register as before. A header beat that cannot leave at
once waits in the record buffer as every later one does.

The change brought up a fault in the assertions' tracking. A core is
eligible again once its last beat has left the slice's side of the
crossbar, so in ``+test=random +seed=3`` of the ECO revision a pop bound
core 4 while its previous header-only beat still waited at the pins, and
``a_beat_tag`` took that beat for the new tag's. A header beat now counts
only in the first cycle in which it stands at the pins.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Worst before, base / ECO (cycles)
     - Worst after, base / ECO (cycles)
   * - ``+test=workload``
     - 13 / 14
     - 12 / 12
   * - ``+test=dispatch +seed=6``
     - 15 / 14
     - 12 / 12
   * - ``+test=banks +seed=7``
     - 13 / 15
     - 11 / 12
   * - ``+test=random_targets``
     - 13 / 14
     - 12 / 12
   * - worst of the twelve runs
     - 15 / 15
     - 12 / 12

The figures after are from ``signoff run --only lock,design,bench`` on the
RTL of this change (runs ``bench_top`` and ``bench_top_eco``), and every
run of both revisions passes with the assertions fatal. The workload still
gives 1,957 merges per 1,000 cycles (1,948 in the ECO revision), and the
random-target run 1,669 (1,688). ``doc/verification.rst`` gives every run.

Slice
-----

The header SRAM's output now reaches the bank arbiter and, through the
merge hold, the merge pipeline's clock gates. After routing, that path
stood at +188.6 ps at SS in the flow's timer, and the slice's worst path
lay elsewhere (+183.7 ps).

The ECO stage then stopped: ``ECO u_arbiter._0046_/A no longer reads
merge_request``. Repair at the clock tree stage had dropped
``u_arbiter._0046_``, the inverter of ``merge_request`` that synthesis put
at the arbiter's input, and its output net with it (the cell stands in
``2_place.odb`` and is gone in ``3_cts.odb``), so the reader that the
stage must move no longer existed. The slice's stages and its ECO
stage now keep the synthesized logic: no pin swaps, no rebuilt cones and
no dropped inverters (``tools/pnr.mk``). The ECO stage then went through.

Top
---

Two steps of the top failed on the new netlist:

- The clock tree stage stopped at its 30 ps guard: ``CLOCK u_slice1/clk:
  the nearest branch leaves it 42.8 ps off its aim``, with the next branch
  58.2 ps early. A pin in that position now hangs on the nearest early
  branch and is brought to its aim by small buffers in its feed. In the
  final layout every slice pin found a branch within 12 ps, so no buffer
  was added.
- Placement missed setup by 178.3 ps on the pass-through wires. Global
  placement had put 244 of the 288 second-stage flops more than 50 um east
  or west of their first stage, so the wires ran diagonally across the
  slices. The strips' fences are now split into eight per stage, one for
  each group of 36 bits over its pins: ``pb_in`` in the north and the core
  group's ``pb_out`` in the south. Then 7 flops stood over 50 um off, and
  placement met setup by 53.3 ps.

Every pin of both levels now comes from its pin order file
(``runs/014_pin_order.rst``), so the pins stay where they were whatever the
netlist.

Results
-------

Flow's timer, worst setup at SS and hold at FF, from each stage's summary
line. The layouts after are those of the release commit.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - slice, before (be11cfb)
     - +136.5
     - +8.2
     - 16,175
   * - slice, new RTL, logic not kept
     - +183.7
     - +8.1
     - 16,269
   * - slice, new RTL, logic kept, pins from the file
     - +170.0
     - +8.1
     - 16,360
   * - ECO slice, new RTL
     - +34.8
     - +8.1
     - 16,441 (80 added)
   * - top placement, before / one fence a strip / a fence a group
     - +75.2 / -178.3 / +53.3
     -
     - 35,364 / 39,850 / 38,119
   * - top, before (be11cfb)
     - +26.3
     - +8.1
     - 42,869
   * - top, new RTL, a fence a group
     - +25.0
     - +8.1
     - 44,287

The ECO slice's setup margin fell from +79.3 ps in sign-off to +34.8 ps
in the flow's timer. Nine of its ten worst paths run from the merge
pipeline's read slot through the ECO's merge gating and the arbiter's
write-data select into a payload bank, and one from the header SRAM. Sign-off's figures for every level are in
the release run's record.
