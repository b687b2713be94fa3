Verification
============

The engine is verified by two self-checking testbenches, both written from
the interface specification alone and both checking against the same
transaction-level reference model. ``cqe_tb`` drives ``cqe_top`` at its ports,
tests every slice where it stands and is the top's sign-off bench.
``cqe_slice_tb`` drives one slice at the slice's own ports and is the slice's
sign-off bench (section "Slice testbench"). The benches use delays and event
controls, so they need a simulator with timing support. Each runs once for
each of its plusargs entries, from the project root, with ``+period_ns=1``
appended.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/cqe_tb.sv``
     - clocks, resets, the eight core models, the two-port response fabric,
       the scoreboard, the protocol and timing checks, and the test sequences
   * - ``tb/cqe_slice_tb.sv``
     - drivers, scoreboard, checks and test sequences of one slice at its
       own ports
   * - ``tb/cqe_ref_model.sv``
     - package ``cqe_ref_model``: record table, allocation order, expected
       dispatch packets, packet builder and the bench's own random generator
   * - ``tb/cqe_pb_agent.sv``
     - ``pb_clk`` source of ``pb_in`` and checker of ``pb_out``
   * - ``tb/sram/*.sv``
     - simulation models of the SRAM macros

The core and fabric models change their outputs on the falling edge of
``clk`` and sample the engine on the rising edge. Every random choice comes
from a generator seeded by ``+seed=N``, so a run repeats exactly in any
simulator. ``+verbose`` prints each header, tag return and first dispatch
beat with its cycle.

The reference model applies each response when it is accepted at its port,
port 0 before port 1 in one cycle. A response is applied when its record is
waiting, its register is live and its count is above zero. Otherwise the
model expects it to be dropped. When the count reaches zero the record is
ready. At its first dispatch beat the model builds the exact packet: header
with tag, mask and resume PC and zero elsewhere, then the live registers packed
in slot order with zero lanes after the last one.

Checks
------

These checks run in every cycle of every run.

- Each dispatch packet equals the model's, beat by beat, including
  ``core_disp_last``, and starts only for a ready record. Beats of one core
  never interleave, since each beat is compared with the packet in progress.
- A dispatch goes only to a core that holds an unused credit and whose
  dispatch enable bit was set within the last 24 cycles. A valid beat stays
  valid and stable until ``core_disp_ready`` takes it.
- Round-robin core choice: a core that stays surely eligible (as for the
  latency check below) may see at most 16 first beats to other cores before
  its own, twice the seven that a rotating priority allows, so that
  dispatches already decided when it became eligible are covered.
- Each returned tag is the record that the allocation order predicts: index
  order after reset, then release order. This also checks that the tag is
  not in use. The tag's slice must have been enabled at some cycle between the
  header and the return, taking the stated two-cycle switch-over into account.
- Tag returns and refusals pulse only once per completed park. A refusal is
  accepted only while every enabled slice can be full. No packet is taken
  from a core before its previous park's return or refusal. Every park must
  resolve within 4,000 cycles.
- Dispatch latency on every dispatch: the first beat of tag T must come no
  later than 12 cycles after the later of the latest merge of its last
  response plus 8 (or its tag return, for a count of zero) and the previous
  first beat. The latest merge of each accepted response follows the bound
  m(k) of *Bestla-CQE interface*, section "Ready queue and dispatch". The
  check is made only where, throughout that window, every core held
  ``core_disp_ready`` high and some core was surely eligible (enable bit
  stable, a credit sent at least three cycles earlier and unused, no packet in
  progress for two cycles).
- ``resp_err`` may rise only within 32 cycles of a response that the model
  drops, and may fall only within 4 cycles of a CONFIG with bit 24. It must be
  high 32 cycles after a drop made well after the last clear, and low 4 cycles
  after a clear with no drop near it.
- Engine reset: from the fifth ``clk`` edge after ``rst_n`` falls until two
  edges after it rises, every ``core_park_ready``, ``resp_ready``,
  ``core_disp_valid``, ``core_park_tag_valid``, ``core_park_refused`` and
  ``resp_err`` is low. Every ready output must have been high within 8 cycles
  of the release.
- Reset entry, in the runs that pulse ``rst_n``: while it is low, every
  core's park port and both response ports are offered a transfer in every
  cycle. Edges are counted from the first rising ``clk`` edge after the fall
  (edge 1), as in *Bestla-CQE interface*, section "Resets". A transfer taken
  at edges 1 to 3 is legal and is lost with the engine's state. One taken at
  edge 4 or later, where the logic behind the port is in reset, fails the
  run. The edges come from the pins alone, so the check holds for netlists
  too.
- Pass-through: ``pb_out`` equals ``pb_in`` sampled two ``pb_clk`` edges
  earlier. Around ``pb_rst_n`` it is zero from the third edge after the fall
  and follows ``pb_in`` again from the fourth edge after the release, which is
  the first value that the released stages sample. Only the edges next to
  these limits may show either outcome.
- At the end of every run the bench restores both masks, answers every open
  record and waits until every parked task has been dispatched, so the
  scoreboard must be empty.

The bench allows 32 cycles from acceptance for a drop to show on
``resp_err`` and 4 for a clear. Both are looser than the figures of
*Bestla-CQE interface*, Configuration (4 cycles after the merge bound, and
the second cycle after the CONFIG beat), which the bench does not check
exactly.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Covers
   * - ``+test=workload``
     - Parks of 16 live registers with 16 responses each. Both ports are
       offered a response every cycle for a 2,000-cycle window, port 0
       visiting slices 0, 1, 2, 3 and port 1 starting at slice 2, while parks
       and dispatches go on. Prints ``FIGURE merges_per_kcycle`` and
       ``FIGURE cycles``. This run gives the activity for power.
     - DR-4, throughput goal
   * - ``+test=random_targets``
     - The same with a random slice for each response. Prints
       ``FIGURE merges_per_kcycle_random`` for information. Then 1,000
       cycles in which both ports send to one slice in every cycle, the
       slices in turn, a new pair once both are taken. This must reach the
       goal of 1,900 responses per 1,000 cycles, and prints ``FIGURE
       merges_per_kcycle_paired``.
       Last, port 0 keeps slice 0's queue full while slice 3 alone takes
       parks, and a stray response on port 1 just behind a response to slice
       0, whose merge bound falls two to six cycles before its record's tag
       return, must be dropped with ``resp_err`` set while the record
       completes on its own response with its parked register.
     - DR-4, response queues
   * - ``+test=reset_engine +seed=11``
     - Random traffic with three ``rst_n`` pulses of exactly 4 cycles at
       random cycles and phases. Every core has a PARK header waiting when
       ``core_park_ready`` first rises, and one response port sends a response
       (which must be dropped) at the same time or, in the second round, 48
       cycles later so that the cleared flag is seen first. Credits restart
       only once ``core_park_ready`` has been seen. While ``rst_n`` is low,
       every park and response port is offered a transfer for the reset
       entry check.
     - DR-7, resets, R12-5
   * - ``+test=reset_pb +seed=12``
     - The same traffic with three ``pb_rst_n`` pulses of 4 ``pb_clk``
       cycles. The engine keeps running and is checked throughout.
     - resets
   * - ``+test=reset_both +seed=13``
     - Both resets fall together, each for its own minimum length, with the
       reset entry check.
     - DR-7, resets, R12-5
   * - ``+test=errors +seed=4``
     - Responses to a record being parked and to free records, to a register
       outside the mask, after the count reached zero (also on port 1 in the
       cycle in which port 0 takes the last count), to a ready record held by
       a zero dispatch mask, to a record being dispatched to a stalled core,
       and a stray response after dispatch. The stray response is repeated
       when the freed record is at most eight allocations from reuse, then the
       record is reused. ``resp_err`` stays set through a CONFIG without bit 24 and
       is cleared by one with it.
       Last, in an idle slice, a stray response whose merge bound falls one
       cycle before its record's tag return must be dropped with ``resp_err``
       set while the record completes on its own response with its parked
       register.
     - DR-8, error cases
   * - ``+test=exhaustion +seed=5``
     - All 1,024 tags in use with the dispatch mask at zero and the ready
       queue full, then parks from two cores are refused and a CONFIG from a
       refused core restores dispatch. Then every slice disabled, refusals,
       and recovery by a CONFIG from a refused core. Then each slice alone,
       count-zero parks with and without live registers, and random mask
       changes in mid-traffic.
       Last, dispatch to core 3 alone, which starts a stall of 1 to 12 cycles
       in 30 percent of the cycles, while every core parks random and
       header-only records. Every packet is checked, and no RTL assertion may
       fire.
     - DR-5, exhaustion, configuration
   * - ``+test=dispatch +seed=6``
     - Only core 5 gets credits from reset on (several at a time) while 40
       tasks are parked. Then three full records of one slice made ready back
       to back with every core eligible, dispatch enable masks that exclude
       cores, dispatch backpressure, and 20 credit pulses to one core beyond
       its 255 credits, which must be lost. Last, each core in turn is the
       only enabled one and holds at least three credits with none coming:
       exactly that many of its count-zero parks are dispatched and two wait
       until new credits arrive.
       Last, core 0 alone is enabled and holds ``core_disp_ready`` low with a
       header beat at its pins, and a park from core 5 into that slice must
       return its tag within 30 cycles, a bench allowance of twice an idle
       park. With ``+held_core`` (``make held-core-dispatch``, not one of
       the twelve runs) the run then makes 64 count-zero records ready with
       no credit anywhere, lets core 0 hold its header beat with one credit
       and gives cores 1 to 7 eight credits each: their 56 first beats must
       follow each other within 12 cycles and come within 800 cycles. The
       design misses this (R13-5), so the target fails.
     - DR-2, DR-3 latency
   * - ``+test=banks +seed=7``
     - 31 back-to-back responses to one record, 16 of them to one register and
       all to one bank. Two records of one slice on one bank interleaved.
       Pairs for one tag and register on both ports in one cycle, where port
       1's data must stand. Then 900 cycles with every response on registers 0
       to 3 while dispatches go on, and full records dispatched against
       random merges.
     - DR-1, DR-3, DR-6
   * - ``+test=random +seed=1``, ``2``, ``3``
     - Random masks, counts from 0 to 31, duplicate responses, 0 to 8 percent
       error responses, beat gaps, packets offered before the previous return,
       stalled packets, random credits and ``core_disp_ready``, and random
       CONFIG packets that sometimes disable every slice or every core.
     - coverage, mutants

Reset entry
-----------

The reset entry check fails on the present RTL at both levels, and stays in
as a listed miss until the RTL change of design review R12-5. Each ready
register falls one edge late, so every port whose ready is still high takes
the transfer offered at the first edge of its logic's reset. Runs
``bench_top_entry`` and ``bench_slice_entry`` (``signoff run --only
lock,design,bench``) gave, for the first of three pulses in each run:

.. code-block:: text

   cqe_top, +test=reset_engine +seed=11
   BENCH FAIL cycle 291: core 7: park beat taken at reset entry edge 4, where the port's logic is in reset from edge 4
   BENCH FAIL cycle 291: response port 0: response taken at reset entry edge 4, where the port's logic is in reset from edge 4
   BENCH FAIL cycle 291: response port 1: response taken at reset entry edge 4, where the port's logic is in reset from edge 4

   cqe_slice, +test=reset +seed=11
   BENCH FAIL cycle 396: park: transfer taken at reset entry edge 2, where the slice is in reset from edge 2
   BENCH FAIL cycle 396: resp: transfer taken at reset entry edge 2, where the slice is in reset from edge 2
   BENCH FAIL cycle 396: disp_req: transfer taken at reset entry edge 2, where the slice is in reset from edge 2

Every pulse of ``reset_engine``, ``reset_both`` and the slice's ``reset``
run shows late transfers (8, 10 and 9 in all), and the other runs pass. Only the ports whose ready was still high are named, since a port
that had filled its skid register had already lowered it. On a copy of the
RTL under ``build/`` whose ready registers and their twins take the reset
one edge earlier (from the synchroniser's output at the top, from ``rst_n``
itself in the slice) the three runs pass, with 38, 30 and 8 transfers taken
at the legal edges and none later.

Not covered
-----------

- Scan shift, and ``scan_out`` (which is stitched after placement), are not
  checked by this bench.
- Two CONFIG packets from different cores in one cycle, and an error set
  meeting an error clear in one cycle, are only reached by chance in the
  random runs, and the checks accept either order at that boundary.
- The exact round-robin order of slice and core choice is not checked,
  because the specification leaves it free; core choice is checked only for
  the bounded pass-over above, slice choice not at all.
- Some slice logic is not reachable from the top's ports, because the top
  connects a core to a slice until the park is written and requests a record
  from a slice only after the previous header beat has left it: a second
  dispatch request waiting in the slice's request skid, a header waiting in
  the slice with its record already allocated, the slice's completion queue
  holding entries (the top's ready queue takes a tag every cycle), and a park
  header meeting a record released into an empty free list in the cycle
  before. The slice testbench covers these.
- The exact cycle of the mask switch-over is checked only to within the
  window between the header and the tag return.
- The bench itself observes no internal signal, so the bank arbitration
  outcomes (DR-1, DR-3, DR-6) are judged only through the packets, the
  latency and the throughput. The RTL's assertions below see the ready-queue
  head and, in the ECO revision, the arbiter's park write ports, and nothing
  else inside.

Assertions in the RTL
---------------------

Two rules that the bench can check only loosely from the ports are checked
inside the RTL by concurrent assertions. They stand in blocks under
``ifndef SYNTHESIS``, together with the few registers that they need, so
synthesis never reads them: our synthesis tool defines ``SYNTHESIS`` from
the start, and so do both front ends of Yosys. Verilator and the four-state
simulator of the gate-level checks (``tools/README.rst``) read the blocks,
and every bench run of both revisions runs them. A failed ``$error``
stops a Verilator run at once, while the four-state simulator reports each
failure and runs on.

Every assertion reports with ``$error``, so a miss of the bound stops a
bench run and fails the bench check.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Place
     - Fails when
   * - ``a_head_waits``
     - ``cqe_top``
     - a tag stays at the ready-queue head for more than 12 cycles without
       a pop
   * - ``g_head_to_beat[c].a_head_to_beat``
     - ``cqe_top``
     - the first beat of a popped tag is not valid at its core 12 cycles
       after the tag reached the head
   * - ``g_head_to_beat[c].a_beat_tag``, ``a_beat_popped``
     - ``cqe_top``
     - a header beat that is new at a core's pins carries another tag than
       the oldest tag popped for that core, or comes while no popped tag of
       the core waits for its header
   * - ``g_head_to_beat[c].a_popped_room``
     - ``cqe_top``
     - a pop binds a core that already keeps four popped tags without their
       header beats
   * - ``g_park_check[b].a_park_fifth``
     - ``cqe_bank_arbiter``, ECO revision
     - a park write refused bank b four cycles running and asking again is
       not granted it in that cycle

A tag is timed from the first cycle in which it is at the head
(``head_valid``) and the dispatcher has an eligible core, as in
*Bestla-CQE interface*, "Ready queue and dispatch". The time starts again
if no core is eligible before the pop. A core is eligible again once the
last beat of its dispatch has entered its pin registers, so it can be
popped for while a last beat and a header-only packet of its earlier
dispatches still wait at its pins. Each core therefore keeps its popped
tags in pop order, up to four, each with its own time. A popped tag joins
the list of the core that the binding registers name, a cycle after the
pop. ``a_head_to_beat`` judges the oldest tag of each core in every cycle,
while the others keep counting. A header beat counts only in the first
cycle in which it stands at the core's pins, and it ends the time of the
oldest tag, which then leaves the list. A tag is not judged if any core
held ``core_disp_ready`` low in any cycle of its time, since the design
meets the bound only while every core holds it high (*Bestla-CQE
interface*, Ready queue and dispatch). The
three tag assertions check the tracking itself. Whenever a run's worst
judged latency grows, the block prints a line such as ``cqe_top: head to
first beat 13 cycles (tag 106, core 1, 1004000), the worst so far``, so the
last such line of a run is its worst. Each tag whose judged time passes
12 cycles is counted once, in its 13th cycle, and the block prints the count
whenever it grows, as in ``cqe_top: head to first beat over 12 cycles 3
times so far``. A run must end on ``BENCH PASS``, so there is no summary at
the end, and the last such line gives the run's count. The bench reads no
signal inside the design.

The park write rule is judged at the arbiter's ports with a refusal count of
its own, apart from the loss counts that carry the rule out. Two covers per
bank, ``c_urgent_read`` and ``c_urgent_merge``, mark an urgent park write
that refuses the dispatch read or the merge. Verilator reports covers only
in a coverage build, so the block also prints each of them once a bank and
instance, and again after a reset.

Results
~~~~~~~

The RTL keeps the head-to-first-beat limit in every bench run of both
revisions, and every run ends on ``BENCH PASS`` (runs ``bench_top`` and
``bench_top_eco`` of ``signoff run --only lock,design,bench``, the second
after ``make eco-sources``). The dispatcher change that closed design
review A-1 and its figures before and after are in
``runs/015_head_latency.rst``.

``make head-latency`` (``REVISION=eco`` for the ECO revision's top) runs the
workload on an unchanged copy of the sources and prints the worst latency
of the run. It fails when an assertion stops the run, and also when the run
printed no latency at all, since that would mean that the run measured
nothing:

.. code-block:: text

   head-latency base: workload worst 12 cycles, bound 12
   head-latency eco: workload worst 12 cycles, bound 12

Pointed at the slice's bench, which prints no such line (``make
head-latency REVISION=eco CASE_DESIGN_top_eco=designs/cqe_slice.json
CASE_CONFIG_top_eco=signoff/cqe_slice_eco.toml``), the target fails with
``head-latency eco: the run measured no dispatch``. Before that rule it
reported the ECO revision's bound as met from the slice bench.

The table gives each run's worst judged latency, read from the last such
line that the block printed in the bench logs of release 1.3's runs
``full_cqe_top`` and ``full_cqe_top_eco``. No judged tag was over the
bound.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst, base (cycles)
     - Worst, ECO revision (cycles)
   * - ``+test=workload``
     - 12
     - 12
   * - ``+test=random_targets``
     - 11
     - 12
   * - ``+test=reset_engine +seed=11``
     - 7
     - 10
   * - ``+test=reset_pb +seed=12``
     - 9
     - 11
   * - ``+test=reset_both +seed=13``
     - 12
     - 12
   * - ``+test=errors +seed=4``
     - 9
     - 9
   * - ``+test=exhaustion +seed=5``
     - 11
     - 11
   * - ``+test=dispatch +seed=6``
     - 12
     - 12
   * - ``+test=banks +seed=7``
     - 12
     - 12
   * - ``+test=random +seed=1``
     - 8
     - 12
   * - ``+test=random +seed=2``
     - 6
     - 6
   * - ``+test=random +seed=3``
     - 12
     - 10

The park write rule held in every run of the ECO revision. Its covers were
hit in the same runs: an urgent park write refused a dispatch read in 7 of
the 12 runs (``banks``, ``dispatch``, ``exhaustion``, ``random_targets``,
``reset_pb`` and ``random`` with seeds 2 and 3) and a merge in 11, all but
``errors``.

The assertions cost little time. The bench's simulation time
(``rtl_simulation_s``) was 15.8 s over the twelve base runs before the
assertions (a copy of the previous commit, run ``build/cases/before``) and
15.2 s with them and the raised bound, against the budget of 40 s; the ECO
revision took 12.8 s. After the dispatcher change the twelve runs took
15.9 s for the base and 18.6 s for the ECO revision (``bench_top``,
``bench_top_eco``, run side by side with layout runs on the same machine). Coverage on the copies with
the raised bound is 98.8% of lines and 97.3% of branches at the top and
97.7% and 95.5% for the ECO slice, with no line or branch of the assertion
blocks left uncovered. The count of late tags came later, and coverage was
not run again with it.

Synthesis
~~~~~~~~~

The synthesized netlists of both levels and of the ECO slice were built in
one build folder before and after the assertions (``make synth-cqe_slice``,
``make synth-cqe_top`` and ``build/cqe_slice_eco/synth/cqe_slice.v`` after
``make eco-sources``). Each is byte for byte the same as before, the
register record ``registers.tsv`` too, so equivalence and layout are not
touched. The netlists carry no date line.

.. list-table::
   :header-rows: 1

   * - Netlist
     - SHA-256, before and after
   * - ``cqe_slice``
     - ``e02f6cd239093880a41b01a9042656a6338ce11bcf070bc8dc554a73ae4dbbac``
   * - ``cqe_top``
     - ``8a1e622b080612520d8cca0e434cdf88f82dadd8e18a68ece606afa1296296c8``
   * - ``cqe_slice`` of the ECO revision
     - ``a54b942c7da4edcb5a842bd49cc771da39c51da5e1def70f76f259b9b3ed0ffa``

Note that the ECO slice's netlist does not depend on the ECO stamp in make,
so a changed patch leaves an old netlist in place. We removed it before the
second build.

Bad copies
~~~~~~~~~~

Each assertion was seen to fail on a changed copy of the RTL under
``build/cases/``. ``make assert-cases`` runs both cases, and each fails
unless the bench fails with the line in its ``expected`` file. A case's
optional ``plusargs`` file adds its plusargs to every run.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Failure seen
   * - ``assert_head_to_beat``
     - the dispatcher pops only while two cores are eligible
     - ``a_head_waits``, tag 200 at the head for 13 cycles without a pop,
       in ``+test=dispatch +seed=6``
   * - ``assert_park_urgent``
     - after the ECO's patches, a park write turns urgent at a loss count
       of 5
     - ``a_park_fifth`` on bank 3 of slice 3 at 265 ns in
       ``+test=workload``, and in every other run

Both simulators accept the blocks. The four-state simulator ran
``+test=workload`` on the base and reported the same first failure at
1,003.5 ns and 12 late tags in all. It ran ``+test=dispatch +seed=6`` of
the ECO copy with the raised bound to ``BENCH PASS``, with the same latency
lines as Verilator, and stopped the ``assert_park_urgent`` copy with the
same assertion. These runs were made by hand, with a plain model of the
clock gate cell, and are not part of a make target. They were made while
the bound assertions were always fatal, and were not repeated with the
plusarg.

Slice testbench
---------------

``cqe_slice_tb`` (``tb/cqe_slice_tb.sv``) drives one slice at its own ports,
as the top would and beyond the top's narrow use of them, within the rules of
*Bestla-CQE interface*, section "Slice ports". It uses the reference model
package with the tags of one slice. Each run draws the slice index from its
seed, and the workload run uses slice 0. The drivers change their outputs on
the falling edge of ``clk`` and the checks sample on the rising edge. Every
field whose valid is low carries random bits, so a slice that reads a field
without its valid is seen.

Why it signs off the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~

We made it the bench of ``designs/cqe_slice.json``, in place of the top's
bench, for these reasons:

- The slice is a hardened block with views of its own. Signing it off at its
  ports checks its port rules for any traffic, not only for the top's.
- With the top's bench, the slice's mutant run left eight survivors (run
  ``h2_mut``), all in logic that the top never drives. A bench listed beside
  the design's under ``[[extra_bench]]`` counts for coverage and mutants but
  not at a release, and a bench has at most twelve runs, which the top's
  bench had used up. Only the design's own bench kills them in every sign-off
  run.
- The top's bench still runs in the top's sign-off with all four slices in
  place, and the top's coverage and mutants include the slice RTL, so
  integration, throughput, dispatch latency, the resets at the pins and
  configuration stay checked there.
- The slice's gate-level runs simulate one slice instead of a top that holds
  four copies of its netlist.

The slice's power now comes from the slice bench's workload run, a slice at
its merge rate with parks and dispatches as in the top's workload, and its
bench figures change (``bench_cycles`` 2,912 for 2,978, and
``bench_slice_merges_per_kcycle`` for the top's ``bench_merges_per_kcycle``).
The recorded power of both slice revisions was measured with the top's
workload, and is renewed at the next whole run of each.

Drivers
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Driven as
   * - ``park_*``
     - as the top (a header only while ``park_has_free`` is high and no park
       is open), eager (the next packet right after the last beat, while
       the previous park is written) or blind (a header while
       ``park_has_free`` is low); random beat gaps and a held last beat
   * - ``resp_*``
     - valid responses to open records at a given rate, on all registers or
       on registers 0 to 3 (bank 0), and a share of responses that must be
       dropped
   * - ``ready_ready``, ``disp_ready``
     - high in a given share of cycles, drawn each cycle
   * - ``disp_req_*``
     - records in ready order, as the top (after the header beat of the
       request before) or eager (whenever ``disp_req_ready`` is high)
   * - ``rst_n``
     - pulses of the shortest length, 4 cycles

Checks
~~~~~~

- Allocation: every ``park_done_record`` is the record that the allocation
  order predicts, with one pulse a park in packet order, each after the last
  beat of its packet.
- Dispatch: every packet equals the model's packet at its request, beat by
  beat with ``disp_last``, in request order.
- Ready records: records whose count reached zero by a merge come in the
  acceptance order of their last responses, and count-zero records after
  their pulse. Each comes once and only while the model holds it ready.
- Drops: every ``resp_drop`` pulse belongs to the oldest response that the
  model drops, no earlier than the second cycle after its acceptance, and
  their numbers agree at the end.
- Deadlines: with the merge bound counted from acceptance at the slice's
  port, a drop pulse must come by its bound plus 2 and a ready record by its
  bound plus 8, or 8 cycles after its pulse for a count of zero. They are
  judged only where ``ready_ready`` was high from 128 cycles before the
  response or the pulse, because merges may wait while it is low. The 128
  cycles are the bench's own.
- ``park_has_free`` must be low once every record is taken for three
  samples, while no dispatch is in flight and none ended in the last two
  cycles. It must be high after a record has surely been free (its last
  dispatch beat taken) for four samples. The specification gives no rise
  time, so the four samples are the bench's own.
- The hold rule on ``ready_valid``/``ready_record`` and on the dispatch beat.
- Reset: from the third edge with ``rst_n`` low to the first edge with it
  high, the seven outputs of the specification are low, and the three ready
  outputs are high again within 8 cycles. Control outputs are never
  unknown out of reset.
- Reset entry, in the ``reset`` run: while ``rst_n`` is low, ``park_valid``,
  ``resp_valid`` and ``disp_req_valid`` are high in every cycle. A transfer
  taken at the first edge with ``rst_n`` low is legal. One taken at the
  second edge or later, where the slice's registers are in reset, fails the
  run.
- At the end every run answers every open record and requests every ready
  one. Every parked record must have been dispatched, no expectation may be
  left, and ``park_has_free`` must be high.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``+test=workload``
     - Parks of 16 live registers with 16 responses each, a response offered
       every cycle, dispatch as the top. Prints ``FIGURE
       slice_merges_per_kcycle`` over a 2,000-cycle window (485 of the ideal
       500). This run gives the slice's activity for power.
   * - ``+test=random +seed=1``, ``2``, ``3``
     - Six phases of 350 to 550 cycles, each with random profiles, pool
       size, beat gaps, eager and blind headers, offer rate, up to 8 percent
       dropped responses, bank 0 responses, ``ready_ready``, eager requests
       and ``disp_ready``.
   * - ``+test=reset +seed=11``
     - Three ``rst_n`` pulses of 4 cycles in random traffic. A header and a
       response (to a record that the reset freed, so dropped) wait at the
       ports when the readies rise. While ``rst_n`` is low, every input port
       with a ready is offered a transfer for the reset entry check.
   * - ``+test=errors +seed=4``
     - Registers outside the mask, responses after the count reached zero
       (one right behind the last, through the same-record bypass), to a
       ready record held back, to a record being dispatched to a stalled
       port, to a record being parked with its last beat held, to free
       records, and a stray response after dispatch. Then random traffic
       with 25 percent dropped responses.
   * - ``+test=exhaustion +seed=5``
     - All 256 records in use and ``park_has_free`` low. Headers wait with no
       record free while one record, or two with back-to-back requests, is
       answered and dispatched into the empty free list. Then count-zero
       parks, some sent blind, as records are freed.
   * - ``+test=dispatch +seed=6``
     - Eager requests with ``disp_ready`` at 30 to 90 percent and
       ``ready_ready`` at 100 to 40 percent, six full records requested back
       to back against a stalled port, a ready burst with ``ready_ready``
       high (40 single-response records answered back to back, at least 4
       count-zero parks done between their merges, each record judged by its
       bound of 8 cycles, case ``slice_bench_ready_load``), and bursts of
       single-response records with ``ready_ready`` at 40 percent.
   * - ``+test=banks +seed=7``
     - 31 responses to one record (16 to one register) on bank 0 and 20 to a
       second record on bank 1, every response on registers 0 to 3 while
       dispatches go on, then 600 cycles of merges that keep bank 0 busy
       while a 16-register park waits, without and then with dispatch reads.
       In the base revision the park must still be open when the merges
       stop.
   * - ``+test=parks +seed=8``
     - 48 masks back to back with eager headers (each register alone, each
       register missing, and patterns), then 30 percent beat gaps, then
       blind count-zero parks.
   * - ``+test=free_list +seed=9``
     - The free list's storage as a memory. All 256 records are parked with
       a count of zero and held ready, then requested in ascending order,
       parked again, requested in descending order and parked a third time.
       Any 256 releases in a row pass through every place of the free list
       once, so each place holds a record number and then its complement,
       and each is checked by the allocation order when it is handed out.

With the reset entry check and the paired window, the sign-off command's
simulator took these times (``rtl_simulation_s``, runs made while other jobs
shared the machine, so they vary by about a second):

.. list-table::
   :header-rows: 1

   * - Bench
     - Run
     - Seconds
   * - ``cqe_slice``, ten runs
     - ``bench_slice_entry``
     - 0.8
   * - ``cqe_top``, twelve runs
     - ``bench_top_paired``
     - 14.2
   * - ``cqe_slice_eco``, ten runs
     - ``bench_slice_eco_h1``
     - 0.9
   * - ``cqe_top_eco``, twelve runs
     - ``bench_top_eco_h1``
     - 13.4
   * - all four
     -
     - 29.3

The paired window adds about 0.5 s to ``random_targets``. In
``bench_top_eco_h1`` the runs ``exhaustion``, ``banks`` and ``random`` with
seeds 1 and 3 fail on the masks, because ``make eco-sources`` puts the
configuration-field patch into the same copy (design review R12-1), as on
the unchanged tree (``bench_top_eco_head``, 15.3 s). Before these changes
the four benches took 32.6 s (runs ``h2_full``, ``h2_mut``, ``h2_eco`` and
``h2_eco_mut``). A copy of the bench also runs in the project's simulator,
from four states, in the bad inputs below. That simulator gave the same
reset entry lines as Verilator for ``+test=reset +seed=11``, run by hand.

The ``free_list`` run, the longest at 9,959 cycles in the base, made the
slice bench eleven runs. ``signoff run --only design,bench -j 1`` then
took 1.1 s for ``cqe_slice`` (run ``bench_slice_free_list``) and 1.1 s
for ``cqe_slice_eco`` (run ``bench_slice_eco_free_list``), with every run
passing. In the project's simulator on one thread, with compilation, each
of the ten other runs took 0.4 to 0.9 s before and after the change, and
the ``free_list`` run 1.1 s. The top's benches were not run again.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Top's bench (runs ``h2_before``, ``h2_mut``)
     - Slice bench (run ``h2_full``)
   * - Mutants caught, all
     - 27 of 30 (90%)
     - 30 of 30 (100%)
   * - Mutants caught, control
     - 15 of 20 (75%)
     - 20 of 20 (100%), with 105 proved equivalent
   * - Lines covered
     - 97.5% (473 of 485)
     - 100% (482 of 482)
   * - Branches covered
     - 95.3% (222 of 233)
     - 99.6% (232 of 233)

The branch left is the dispatch reader's header request refused a second
time (``cqe_dispatch_reader.sv``, the ``else`` of ``FRONT_HEADER``). Only a
merge refuses it, and merges use the header memory at most every second
cycle, so the repeated request is always granted.

The survivors of the mutant runs with the top's bench (``h2_mut`` for the
base, ``h2_eco_mut`` for the ECO revision, numbered as each run gives them)
and what answers each:

.. list-table::
   :header-rows: 1

   * - Mutant (base, ECO)
     - Place and change
     - Caught by, or proof
   * - 1, 0
     - ``cqe_completion_queue.sv:68``, ``unload`` held at 0 in the count
       update, so a push and a pop together raise the count
     - ``dispatch`` and ``exhaustion``: a record appears on
       ``ready_record`` out of order once completions queue behind
       ``ready_ready`` low
   * - 15, 15
     - ``cqe_slice.sv:223``, ``disp_req_ready`` held high
     - eager requests in ``random``, ``reset``, ``parks`` and ``dispatch``:
       a request arriving while the skid is full is lost, and the next
       header beat is another record's
   * - 25, 25
     - ``cqe_dispatch_reader.sv:120``, the idle case taken for the header
       address while a refused header read is repeated
     - every run: a refused header read is repeated at the random record
       field between requests, and the header beat is wrong
   * - 94, 95
     - ``cqe_slice.sv:564``, ``ready_record`` loaded every cycle
     - the hold rule, in every run with ``ready_ready`` low while records
       queue
   * - 95, 96
     - ``cqe_slice.sv:211``, the request skid never fills
     - eager requests: a request is lost while the slice reads the one
       before; case ``slice_bench_request_skid``
   * - 96, 97
     - ``cqe_park_assembler.sv:102``, the allocated record loaded in every
       cycle but its pop
     - eager packets in ``parks`` and ``random``: a header that enters while
       the previous park is written takes the wrong record; case
       ``slice_bench_allocated_record``
   * - 109, 110
     - ``cqe_free_list.sv:69``, the head register not marked stale after a
       push into an empty list
     - ``exhaustion``: a waiting header takes a stale record when a record is
       freed into the empty list; case ``slice_bench_free_list_stale_head``
   * - 105, 106
     - ``cqe_tag_table.sv:45``, the write register loaded from the park in
       every cycle without a merge claim
     - equivalent, proved (below)
   * - set aside, 29
     - ``cqe_dispatch_reader.sv:112``, a request taken whatever the front
       phase
     - equivalent, proved (below)

After the dispatch change of ``runs/015_head_latency.rst`` the draws of
the whole runs differ. ``full_cqe_slice`` left one survivor, 29, and
``full_cqe_slice_eco`` two, 8 and 29, where the sign-off command's own
proof of about a minute was undecided:

.. list-table::
   :header-rows: 1

   * - Mutant (base, ECO)
     - Place and change
     - Caught by, or proof
   * - 29, 29
     - ``cqe_dispatch_reader.sv:113``, a request taken whatever the front
       phase
     - equivalent, proved (``mutant_proof_dispatch_request_take``)
   * - proved by sign-off, 8
     - ``cqe_dispatch_reader.sv:231``, the first word beat valid whatever
       the buffer's used flag
     - equivalent, proved (``mutant_proof_dispatch_word_used``)
   * - 105 (control, release run only), proved by sign-off
     - ``cqe_tag_table.sv:45``, the write register loaded from the park in
       every cycle without a merge claim
     - equivalent, proved (``mutant_proof_tag_table_write_register``)

The top's whole runs, in release 1.0 and in the hand runs of release 1.1
(``full_cqe_top``, the same draw), leave six survivors, three of them in
the top's own logic. A mutant run of the unchanged release 1.2 sources
(``mutants_head``, ``signoff run --only mutants`` on a copy of the
committed tree) drew the same six. Each mutant there sits in one instance
only, and the table gives what now answers each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Why the bench missed it
     - Caught by, or proof
   * - 1, 97, 107
     - ``cqe_free_list.sv:69``, ``cqe_slice.sv:232`` and ``cqe_slice.sv:537``,
       slice logic
     - the top never drives the slice into these states
     - the slice bench, as mutants 109, 95 and 94 above
   * - 12
     - ``cqe_response_queue.sv:55``, ``kept[2]`` held at 1 in the room for
       two entries of slice 2's response queue, so the queue takes one
       response a cycle
     - Only a cycle in which both ports send to slice 2 shows it, and then
       only as a response that waits one cycle more at its pin. The workload
       keeps the ports two slices apart, and the random traffic is far below
       the merge rate, so no run was slowed enough to miss a bound.
     - ``random_targets``: after its window, both ports send to one slice in
       every cycle, visiting the slices in turn, for 1,000 cycles, and the
       run fails below the locked goal of 1,900 responses per 1,000 cycles.
       The RTL takes 1,944 (``FIGURE merges_per_kcycle_paired``), the mutant
       1,600.
   * - 99 (control)
     - ``cqe_park_port.sv:123``, core 2's park port, the skid's header flag
       held at 0 where the main register loads from the skid
     - The skid never holds a header. A header reaches the pin only after
       the previous park's tag return or refusal, when every beat of that
       park has left the port, or right behind a CONFIG, which leaves the
       main register in the cycle after it arrives.
     - equivalent, proved under the crossbar's rule that a tag returns only
       once the port holds no beat
       (``mutant_proof_park_port_skid_header``)
   * - 106 (control)
     - ``cqe_response_port.sv:48``, port 0's response port, the reset held
       off in its accepting flag (the twin of ``resp_ready``)
     - The flag keeps its value through a reset. At the first edge after
       the reset a response held at the pin enters the main register while
       ``resp_ready`` is low, and it is taken a second time once the ready
       rises. Every record is free after a reset, so both copies are
       dropped, and ``resp_err`` is the only trace at the ports. A fabric
       that keeps valid and data stable until the transfer cannot tell them
       apart.
     - open on the present RTL: ``mutant_proof_response_port_accepting_reset``
       fails with that trace. With the change of design review R12-5 the
       flag takes its reset with the ready, one edge before the main
       register leaves reset, and is then cleared through the closed
       ``ports_open`` before that register can load. A hand copy of the RTL
       with that change proved the mutant equivalent (below).

With the present RTL every run of the new bench fails its reset entry check,
so the sign-off command's mutant check cannot run on it. We replayed the
draw of ``mutants_head`` instead: the new bench was built against that run's
mutated design, each of its 54 mutants was run through the twelve runs, and
a failure counted only when it was not a reset entry line. Mutant 12 is
caught, and no mutant that the old bench caught is missed, so the draw gives
29 of 30 (only 1, slice logic, left) and 16 of 20 control mutants (97 and
107 in slice logic, 99 proved, 106 open). The sign-off command's own figures
after the RTL change are those of the release 1.2 run
(``runs/025_release_1_2.rst``): 29 of 30 and 17 of 20 control mutants in
``full_cqe_top`` and ``full_cqe_top_eco`` (96.7%, 85%), survivors 1, 97
and 106 (107 in the ECO top's numbering) in slice logic and 99, proved
above; 28 of 30 and 17 of 20 in ``full_cqe_top_meco``, with 27 as well.

Release 1.3's runs (``runs/026_release_1_3.rst``) drew new mutants on the
changed RTL. ``full_cqe_slice`` caught every mutant of both draws (100%,
100%). ``full_cqe_top`` caught 27 of 30 and 17 of 20 control mutants (90%,
85%), with these survivors:

- 1 (all): ``u_slice1``'s free list marks its head register stale on a
  cycle without a push. The slice's exhaustion run fails on it
  (``tests/cases/slice_bench_free_list_push``).
- 27 (all): a stuck bit of ``u_slice2``'s free-list entry 41. The slice's
  ``free_list`` run fails on it
  (``tests/cases/slice_bench_free_list_entry_bit``).
- 28 (all): port 0 of the response steering offers its skid entry also
  when its main entry could move. Per-slice acceptance order and the merge
  bound still hold: in the top's bench and in 2,500 further random trials
  of directed traffic on quiet slices (scratch runs, not kept), the main
  entries that the mutant delays had at least 7 cycles to their bound, and
  the interface leaves the order of responses for different slices free.
  No test at the ports can see it, and it stays listed. With the same
  change on both ports the two ports deadlock, which ``a_merge_bound``
  catches (``tests/cases/assert_merge_bound``).
- 96 (control): ``u_slice1``'s request skid register loads while it holds
  a request. The slice's random run fails on it
  (``tests/cases/slice_bench_request_skid_load``).
- 98 (control): core 2's park port loads a zero header flag from its skid
  register, proved equivalent as before
  (``make case-mutant_proof_park_port_skid_header`` passes on this RTL).
- 105 (control): ``u_slice0``'s ready register loads only when empty, so a
  slice hands the top a ready record every second cycle. The ready burst
  of the slice's dispatch run fails on it
  (``tests/cases/slice_bench_ready_load``); the slice's release runs
  include it.

The equivalent mutants are proved by ``make mutant-proofs``
(``mk/mutant_proof.mk``, ``scripts/mutant_proof/``). Each case under
``tests/cases/mutant_proof_*`` patches a copy of the RTL, sets the original
and the mutated module side by side in a miter that asserts equal outputs in
every cycle, and runs the model checker (property-directed reachability,
multiclock, with the clock gate wrapper as a latch and an AND) from all
registers at zero. Each miter assumes the one rule that the design keeps on
the module's inputs: the tag table sees a count write only with a merge
claim (``count_write = count_claim && check_accept``), the dispatch
reader's beats are taken only while valid (``beat_take = beat_valid &&
disp_load``), and a park port sees a tag return only while its main
register is empty (the crossbar returns the tag at the slice's
``park_done``, after the last beat). Without that rule none of these
mutants is equivalent at the module's ports; the park port's miter then
fails at step 19. The response port's miter drives both copies through the
engine's reset control, holds ``rst_n`` low for the specified 4 edges at
least, and compares each main or skid register only while its valid is
set, since the steering reads it only then. Since the header beat goes straight from the header memory, the
reader's miter also states that the arbiter grants the header memory and
the banks only to a request (``dispatch_grant = dispatch_request != 0 &&
...``): without it, ``mutant_proof_dispatch_request_take`` failed with a
trace in which a grant of no bank marked a freed buffer's words ready. The sign-off command gives its own proof about a minute: it left
105 undecided in runs ``h2_mut`` and ``h2_try1`` and proved it in
``h2_full``, and left 29 undecided in the ECO runs, where it then counts as a
survivor.

.. list-table::
   :header-rows: 1

   * - Case
     - Verdict
     - Time
   * - ``mutant_proof_tag_table_write_register``
     - PASS
     - 9 min 12 s; with the rule for top modules 10 min 21 s
   * - ``mutant_proof_dispatch_request_take``
     - PASS
     - 26 min 56 s; after the dispatch change 21 min 4 s; with the rule for
       top modules 22 min 55 s
   * - ``mutant_proof_dispatch_word_used``
     - PASS (run with the miter before the grant rule, which assumes less);
       with the present miter and the rule for top modules UNDECIDED at the
       limit of 3,600 s, run beside two other proofs
     - 34 min 50 s
   * - ``mutant_proof_tag_table_park_accept`` (a mutant that is not
       equivalent, the bad input)
     - FAIL, with a trace
     - 9 s
   * - ``mutant_proof_park_port_skid_header``
     - PASS
     - 33 s
   * - ``mutant_proof_park_port_skid_header_set`` (a data beat from the skid
       taken as a header, the bad input)
     - FAIL, with a trace at step 7
     - 6 s
   * - ``mutant_proof_response_port_accepting_reset``
     - FAIL on the present RTL, with the trace of the second response at
       step 21; expected PASS
     - 1 s
   * - ``mutant_proof_response_port_ready_reset`` (``resp_ready`` without
       its reset, the bad input)
     - FAIL, with a trace at step 13
     - 1 s

The response port's case expects the verdict that the RTL must reach, so
``make mutant-proofs`` fails until the change of design review R12-5 is in,
as the reset entry check does. It was run by hand on the copy of the RTL
under ``build/`` that has the change (the ready registers and their twins
reset from the synchroniser's output): with the mutant's patch moved to
the twin's new reset line and the miter connected to the new reset, the
proof passed in 4 s, and without the reset length assumption it failed at
step 15 on a one-cycle pulse of ``rst_n``. Once the change is in the RTL,
the case's patch and the miter's port list follow it.

``make slice-bench-cases`` applies each mutant under
``tests/cases/slice_bench_*`` to a copy of the RTL and runs its named run of
the slice bench in the project's simulator: the clean copy passes and each
mutated copy fails with its expected line (allocation order or header beat).

What the slice bench leaves out:

- Scan, and ``scan_out``, which is tied low.
- Dispatch latency at the slice's ports, which the specification does not
  bound there, and the exact order of a count-zero record among the records
  that complete by a merge around it, which it leaves free.
- ``park_has_free`` while a dispatch is in flight, because the cycle in which
  a record is freed is not seen at the ports.
- Deadlines while ``ready_ready`` has been low in the last 128 cycles.

ECO revision
------------

The ECO revision's benches are the base benches with
``eco/park_priority_tb.patch`` applied, on the patched RTL (``make
eco-sources``). The top's bench keeps its twelve runs, the most that the
sign-off command takes, and ends the ``banks`` and ``dispatch`` runs with the
park write priority tests, which also run alone as ``+test=park_starve`` and
``+test=park_dispatch``:

- Slice 0 alone is enabled. Eight parks of 16 registers into the idle slice
  measure its park latency, from the header beat at the pin to the tag
  return. Then both response ports keep merges on registers 0 to 3 (bank 0)
  for 1,000 cycles, and then on each bank in turn, two merges a bank, for
  1,000 more, while core 1 parks 16-register records.
- In ``banks`` nothing is dispatched, and every park must return its tag
  within its idle latency plus 21 cycles, checked while the park is open. In
  ``dispatch`` credits are on, parks alternate with parks of count zero, and
  the bench adds the dispatch beats seen during a park and two cycles to
  that bound, which the specification leaves open with dispatch.
- In every run, a dispatch received while the core holds
  ``core_disp_ready`` high has at most one idle cycle inside it.
- The merge bound is the ECO's, m(k) = max(a(k) + 11, m(k-1) + 10).

All twelve runs pass on the ECO RTL with the head-to-first-beat bound met
(run ``bench_top_eco``). Before the RTL's assertions the worst
park under load was 13 cycles over its idle latency of 14,
the worst dispatch latency by the port form 8 of 12 and
the worst stream gap one cycle, and the workload gives 1,948 merges per
1,000 cycles (run ``full_cqe_slice_eco``). On the base RTL the ``banks`` and
``dispatch`` runs fail, with parks held for up to 521 cycles until the
merges ran dry.

The slice bench of the ECO revision takes the base's runs, now eleven with
``free_list``. The patch sets its
merge bound to the ECO's, adds the stream gap check at ``disp_ready`` (at
most one idle cycle inside a dispatch while ``disp_ready`` stays high), and
in the ``banks`` run replaces the base expectation that the park waits for
the merges. Parks of 16 registers are offered one after another during the
600 cycles of merges on bank 0, and each must be done within its idle
latency plus 21 cycles, with dispatch plus the dispatch beats sent during
the park and two cycles. On the ECO RTL all ten runs pass (run ``h2_eco``):
35 parks under that load took at most 15 cycles against 9 + 21, 33 with
dispatch at most 16, and no dispatch had more than one gap. Coverage is 100%
of lines and 99.6% of branches, with the same branch left as in the base.
The mutant run catches 29 of 30 and 19 of 20 control mutants (run
``h2_eco_mut2``), against 26 and 16 with the top's bench (run
``h2_eco_mut``), and its two survivors are the two proved equivalent above.
On the base RTL the ECO slice bench's ``banks`` run fails, with the first
park under load still open after 31 cycles against its bound of 30.

Under sustained load the merge bound runs ahead of the real merges, by 2
cycles a merge in the base and by 8 in the ECO revision, so the
dispatch latency form checks little in the workload (design review E-3).
The head-to-first-beat assertions now judge every dispatch, and the covers
of the arbiter show urgent park writes refusing dispatch reads (see
"Assertions in the RTL").

Configuration-field revision
----------------------------

The metal-only revision's bench is the ECO revision's with
``eco/config_rule_tb.patch`` applied after the park write priority patch, on
the copy under ``build/meco/src``. The reference model keeps a mask when its
field is zero and gives each mask its own priority across cores. Directed
checks run inside ``exhaustion``, so the bench keeps its twelve runs. Each
parks 16 records of count zero and requires the slices used and the cores
dispatched to to equal the expected masks exactly:

- a zero slice field, and a zero dispatch field;
- both fields zero with bit 24 set, which must still clear ``resp_err``;
- CONFIG from cores 2 and 5, then 1, 4 and 7, then 0, 3 and 6, each group in
  one cycle, with the two masks taken from different cores;
- all eight cores sending zeros, and the CONFIGs that disabled every slice
  or every core in the base.

Three tests of the base used a zero mask to stop dispatch. In this revision
they give no new credits and let the cores use up theirs instead.

All twelve runs pass on the revision's RTL (run ``bench_meco``), and four of
them fail on the park-only RTL, which keeps the base rule
(``tests/cases/assert_config_base_rule``) or writes a mask only when both
fields are nonzero (``tests/cases/assert_config_joint_fields``). Coverage is
1,029 of 1,045 lines and 417 of 429 branches, the same 12 points left as in
``cqe_top_eco``. The two cases that the specification calls unreachable, a
refusal with no slice enabled and a cycle with no dispatch enable bit set,
lie in expressions without a branch (``refuse`` in the park crossbar and
``eligible`` in the dispatcher), so there is no coverage point to exclude,
and none is excluded. The mutant run catches 27 of 30 and 16 of 20 control
mutants (run ``function_meco``, on the bench before the paired-response
window that catches mutant 12 and the reset entry check were added; it was
not run again). Its survivors are 1, 12, 27, 97, 99, 107 and 108; none lies
in the changed decoder. Mutant 27, a stuck bit in entry
41 of slice 2's free list, is caught in ``cqe_top_eco`` only by its order of
allocation and survives here, where ``exhaustion`` allocates in another
order. It also survived the ten runs of the slice bench. The slice
bench's ``free_list`` run now catches it: entry 41 holds record 41 (29 in
hex, bit 5 set) after the ascending releases, and the run fails on the
allocation order when that record is handed out again (case
``slice_bench_free_list_entry_bit``). The slice bench is not a bench of
``cqe_top_meco``, so the mutant still survives the top's bench in that
revision's mutant runs (``full_cqe_top_meco`` by hand and in the release
1.2 run) and stays a miss there. The slice's function checks with the
``free_list`` run (``signoff run --only lock,design,bench,coverage,mutants``,
run ``fn_slice_fl``, after the release) pass with coverage 100% and 99.6%
and mutants 100% and 100%, the draw's 8, 29 and control 105 proved
equivalent by the sign-off command itself.

Scan shift and reset checks
---------------------------

Two short gate-level simulations run on the routed netlists of both levels
(``build/LEVEL/5_finish.v``; the top with the four copies of the routed slice
netlist). Both run in four states from an unknown start, with the kit's cell
models and without timing. The kit has models for the RVT cells only, so each
LVT cell in use is given a wrapper around its RVT twin. The make rules are in
``tools/sim.mk``; the scripts and benches are in ``scripts/scan_shift/`` and
``scripts/xcheck/``.

.. list-table::
   :header-rows: 1

   * - Command
     - Output folder
     - Passes when
   * - ``make scan-shift-cqe_slice``, ``make scan-shift-cqe_top``
     - ``build/LEVEL/scan_shift/``
     - every chain traces from ``scan_in[i]`` to ``scan_out[i]`` on one clock,
       and the simulation prints ``SCAN SHIFT PASS``
   * - ``make xcheck-cqe_slice``, ``make xcheck-cqe_top``
     - ``build/LEVEL/xcheck/``
     - the simulation prints ``RESET CHECK PASS``
   * - ``make scan-shift-cases``, ``make xcheck-cases``
     - ``build/cqe_slice/cases/``
     - every bad input under ``tests/cases/`` fails its check as its
       ``expected`` file says

Scan shift
~~~~~~~~~~

The chains are traced in the netlist, not taken from a list. From each
``scan_in`` bit the script follows buffers, delay cells and inverters to the
next scan input (``SI``) and on from that flop's ``QN``. At the top a chain
that enters a slice continues with the slice's own traced chain. A chain
fails when it forks, stops without reaching a scan output, reaches another
index than its own, or holds flops of more than one clock (each ``CLK`` is
traced back through buffers, inverters and clock gates to a port). Every
scan flop must be on a chain, and no flop without a scan input may remain.
The length is the number of flops, and the inversion is the parity of flops
and inverters, since ``SDFH`` has only ``QN``. The result is written to
``chains.txt``.

The bench holds ``scan_en`` high, resets inactive and every other input low,
and runs ``clk`` and ``pb_clk`` in phase at the 10 ns shift period. Each
chain first gets a 0011 sequence longer than the longest chain, with a phase
of its own, and then a single 1 in a cycle of its own. From the cycle equal to
its length, ``scan_out`` must equal the bit shifted in that many cycles
earlier, inverted where the chain inverts. An unknown value is a mismatch.

Release 1.3's run gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths
     - Scan flops
     - Bits compared
     - Mismatches
   * - ``cqe_slice``
     - 8 on ``clk``
     - 725 (chains 0, 1, 3, 4, 6) and 726, chains of odd length invert
     - 5,803
     - 6,013
     - 0
   * - ``cqe_top``
     - 32 through the slices, 8 top chains on ``clk`` (1,024 or 1,025),
       2 on ``pb_clk`` (290 each)
     - as the slices' for chains 0 to 31
     - 31,986
     - 56,592
     - 0

Reset check
~~~~~~~~~~~

The bench holds ``rst_n`` and ``pb_rst_n`` low for four cycles of their own
clocks (1000 ps and 834 ps), with ``scan_en`` and every other input low, and
then releases them. From the fifth ``clk`` edge after ``rst_n`` falls, which
is the latest edge at which the interface lets outputs settle, it samples the
control outputs in each of 64 cycles. A single unknown value fails the check.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs
   * - ``cqe_slice``
     - ``park_ready``, ``park_has_free``, ``park_done_valid``, ``resp_ready``,
       ``resp_drop``, ``ready_valid``, ``disp_req_ready``, ``disp_valid``
   * - ``cqe_top``
     - ``core_park_ready``, ``core_park_tag_valid``, ``core_park_refused``,
       ``core_disp_valid``, ``core_disp_last``, ``resp_ready``, ``resp_err``
       (43 bits)

Both levels passed on the routed netlists. The bench also counts the other
output bits still unknown at the end, for information: 151 of 153 at the
slice and 108 of 1,434 at the top. The slice's ``disp_last`` is among them,
since its register holds data only and is read with ``disp_valid``. At the top
``core_disp_last`` is cleared in reset and is known.

Bad inputs
~~~~~~~~~~

Each case copies the routed slice netlist with one pin rewired
(``scripts/scan_shift/rewire.py`` with the case's ``rewire.args``) and
expects its check to fail with the line given in its ``expected`` file.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Failure seen
   * - ``scan_broken_chain``
     - ``SI`` of ``disp_data[0]`` tied low
     - chain 2 stops after 492 flops without reaching a scan output
   * - ``scan_stuck_enable``
     - ``SE`` of ``disp_valid`` tied low
     - the chain traces, but the simulation shows mismatches on chain 2
   * - ``xcheck_unreset_ready``
     - ``D`` of ``park_ready`` fed from its own ``QN``
     - ``park_ready`` unknown after the fifth edge
