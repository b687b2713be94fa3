Bestla-CQE design review
========================

The plan was reviewed before any design work, by working concrete cases
through it, and the changes that followed were reviewed again in the same
way. Rows DR-1 to DR-10 come from the first review and rows R2-1 to R2-6
from the second. Rows L-1 and L-2 are faults that the protocol models and
the first placement found later in the plan. Rows E-1 to E-11 come from the
review of the park write priority ECO (*Bestla-CQE interface*, "ECO
revision: park write priority"). Row A-1 is a fault that the RTL's
assertions found in the RTL against the plan. Rows F-1 to F-7 come from the
review of the second floorplan, the slice of 101.304 x 183.33 um and the
top of 470.34 x 236.79 um (*Bestla-CQE plan*, Slice floorplan and Top
floorplan). Rows P-1 to P-6 come from the analysis of the layouts of that
floorplan (``runs/013_layout_analysis.rst``). Rows REL-1 to REL-4, in their
own section below, come from the review of release 1.0 (commit 8343059).

Each row gives the failing case, its severity, the fix, whether the fix has
landed, and the run record, test case or make target that shows it. Bench
runs are named by their plusargs. The base revision's runs are part of
``make bench`` and of CI, and the runs of both revisions are part of the
bench check of each whole sign-off run. In the release run
(``runs/017_release.rst``) all 12 runs of the top's bench passed on both
revisions, and all 10 runs of the slice's bench on both slices, on the RTL
and on the synthesized and routed netlists (``runs/excerpts/``). Figures
called release figures below come from that run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 12 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Status
     - Run or test
   * - DR-1
     - Merge A writes its payload bank in the cycle in which merge B, issued
       two cycles later, reads it. The single-port bank stalls or corrupts
       the word, and a stall limits one bank to 1,333 merges per 1,000
       cycles.
     - high
     - Lane merge and bank write happen in the cycle the read data arrives,
       so reads fall on even cycles and writes on odd ones. The count read
       at issue takes the new count of a merge ahead to the same record
       (same-tag bypass).
     - closed
     - merge pipeline model (``make model``, *Protocol models*),
       ``+test=banks +seed=7`` with back-to-back merges to one bank, one
       record and one register
   * - DR-2
     - A core holding two credits is picked for a tag of slice 0 and then
       for a tag of slice 1, and both slices drive its port at once.
     - high
     - The dispatcher binds a core's port to one packet until its last
       beat.
     - closed
     - ``+test=dispatch +seed=6``, one core holding several credits and the
       others none
   * - DR-3
     - Merges that always win a bank keep a dispatch read out of bank 0 when
       all responses target registers 0 to 3, so each tag behind it
       misses the 12-cycle bound. The old budget of 7 + 5 cycles had no
       slack.
     - high
     - The dispatch reader reads all live banks in one cycle into one of two
       record buffers. The idle path is 6 cycles plus at most one of header
       wait. Collisions with merges now alternate (R2-3) and the third
       record needs no exemption (R2-4).
     - closed, with A-1
     - ``+test=banks +seed=7`` with all responses on registers 0 to 3, the
       head-to-first-beat assertions in every bench run, ``make
       head-latency`` (worst 12 cycles, ``runs/015_head_latency.rst``)
   * - DR-4
     - Both ports offered a response every cycle with random slice targets
       load each slice at exactly its merge rate. Head-of-line blocking
       then gives about 1,750 to 1,890 merges per 1,000 cycles.
     - medium
     - The workload visits the slices in a fixed rotation with the ports two
       slices apart, and each slice queue takes one response from each port
       in a cycle. The random-target figure is printed for information.
     - closed: 1,957 merges per 1,000 cycles (1,948 in the ECO revision),
       1,669 with random targets, release figures
     - ``+test=workload`` against the goal, ``+test=random_targets``
   * - DR-5
     - With every slice disabled, or every tag in use and dispatch
       disabled, the CONFIG packet that would recover waits behind the
       allocator forever.
     - high
     - A CONFIG packet is taken from the core's pin register whatever the
       state of the slices. A park that cannot be placed is refused (R2-1).
     - closed
     - ``+test=exhaustion +seed=5``, both cases
   * - DR-6
     - In the base a merge never lost a bank, so synthesis would remove its
       hold path. The ECO would then need about 140 multiplexers for the
       merged word and address, which with its counters exceeds its limit
       of 150 cells.
     - high
     - The merge pipeline holds its address and merged word when refused,
       and dispatch reads make it hold in the base.
     - closed: the ECO added 83 cells (release figure)
     - ``+test=banks +seed=7`` with dispatch reads meeting merges, branch
       coverage of the hold in the coverage check, ``runs/010_eco.rst``
   * - DR-7
     - An engine reset in mid-packet turns a register beat in flight into a
       header, which can write configuration or a record, and credits
       granted before the reset are lost.
     - medium
     - ``rst_n`` is the cluster's engine reset, shared with the cores and
       the response fabric, so channels restart at packet boundaries and
       credits at zero.
     - closed
     - ``+test=reset_engine +seed=11``, ``+test=reset_both +seed=13``,
       with core and fabric models that reset with the engine
   * - DR-8
     - Lowest-free allocation reuses a freed record within about 25 cycles,
       so a late extra response merges into the new task, which is then
       dispatched one response early.
     - medium
     - Records are reallocated in release order (R2-2), and the interface
       states how long a stray response is still caught.
     - closed
     - ``+test=errors +seed=4``, stray responses after dispatch within the
       window
   * - DR-9
     - The cell budget had no tree or hold cells. Each of a slice's 626 SRAM
       inputs is 20 to 30 ps short of hold at the fast corner, and two to
       five buffers each would take the engine well past its size.
     - medium
     - The SRAM clock pins get an early branch of the register tree, about
       40 ps ahead, and the budget has a line for placed additions.
     - closed: 109,727 placed cells in the engine (16,360 a slice, 44,287
       in the top) against about 118,000, and hold at FF +5.7 ps in the
       slice and +7.4 ps in the top, release figures
     - ``runs/017_release.rst``, timing check of ``full_cqe_slice`` and
       ``full_cqe_top``
   * - DR-10
     - An east column of 25 um beside 8.36 um SRAMs leaves rows of 12.6 um,
       which the stock tap command skips, so cells there break the 30 um
       tap rule.
     - medium
     - The column is about 28 um wide, and our tap script
       (``flow/common/taps.tcl``) covers every row shorter than 14 um, the
       channels between slices included.
     - closed: no cell lies more than 12.42 um from a tap at either level,
       release figure
     - tap rule of the placement check in ``full_cqe_slice`` and
       ``full_cqe_top``, and of CI's early check of the placed slice
       (``make ci-early``; the top's early check reads its netlist and
       judges no taps)
   * - R2-1
     - A CONFIG packet waits behind a held PARK header while every slice is
       disabled or every tag is in use, so the engine cannot be
       reconfigured.
     - high
     - Such a park is taken and discarded, ``core_park_refused`` pulses,
       and the core can then send CONFIG.
     - closed
     - ``+test=exhaustion +seed=5``
   * - R2-2
     - A search for the next free record after the last one allocated still
       takes a record freed just ahead of it at once, so a stray response
       reaches the new task.
     - medium
     - Each slice allocates through a 256-entry FIFO of record numbers in
       flip-flops, in release order, and in index order after reset.
     - closed
     - ``+test=errors +seed=4`` (stray responses after dispatch and just
       before reuse), ``+test=exhaustion +seed=5`` (allocation order)
   * - R2-3
     - The ECO must let a park write beat a dispatch read, but the base
       never refused a dispatch read, so the dispatch reader had no hold
       and the ECO would have to add one.
     - high
     - Dispatch reads and merges alternate as winners of their collisions,
       a dispatch read is granted all its banks or none, and the dispatch
       reader holds when refused. All of it runs in the base.
     - closed
     - ``+test=banks +seed=7``, branch coverage of the dispatch-reader hold
       in the coverage check
   * - R2-4
     - The plan exempted the third record in a row from one slice from the
       12-cycle bound, which the specification does not allow.
     - medium
     - The dispatcher keeps a tag at the head until its slice has started
       streaming the previous record. The worst case then takes exactly 12
       cycles.
     - closed; the RTL met it only after A-1
     - ``+test=dispatch +seed=6`` with runs of records from one slice,
       head-to-first-beat assertions in every bench run, ``make
       head-latency``
   * - R2-5
     - A credit that a core sends while the engine leaves reset is lost,
       and the core keeps one task slot fewer until the next reset.
     - medium
     - A core sends its first credit after it sees ``core_park_ready``
       high, which rises only once the credit counters are out of reset.
     - closed
     - ``+test=reset_engine +seed=11``, credits in the first cycles after
       reset
   * - R2-6
     - A park with a pending count of zero never became ready, so its
       record and its task were lost.
     - high
     - Its tag is returned and the record joins the ready queue at once. A
       dispatch header with no live registers is the last beat.
     - closed
     - ``+test=exhaustion +seed=5`` (parks with a count of zero, with and
       without live registers), ``+test=random +seed=N``
   * - L-1
     - The lifecycle model: a stray response waits in the response queue
       while its record is freed and reallocated at once (every other record
       of the slice in use), and is merged into the new task, which is then
       dispatched one response early.
     - medium
     - Responses are judged at the merge, and *Bestla-CQE interface* states
       when a stray is caught (its merge before the record's next tag
       return) and that the fabric must not send more responses than a
       task's count. No design change.
     - closed, no design change
     - lifecycle model (``make model``, *Protocol models*),
       ``+test=errors +seed=4`` (strays kept deep in the allocation order)
   * - L-2
     - First placement of the top: with a 20 um south strip the two
       crossbars and the second pass-through stage did not fit. The quick
       global route overflowed by 229,000 tracks and ``clk`` missed by
       707 ps.
     - high
     - The south strip is 48.06 um, found from global routes at 20, 30, 40
       and 48 um (overflow 229,000, 42,000, 5,000 and 1,600 tracks). The
       outline first became 1.56:1. The wider slice of the second floorplan
       brought the top to 470.34 x 236.79 um, 1.99:1, and the outline's
       pending row was dropped.
     - closed; ``signoff/pending`` is empty
     - ``runs/004_top_south_strip.rst``, ``runs/011_wide_slice.rst``,
       outline row of ``make targets`` in ``runs/017_release.rst``
   * - E-1
     - An urgent park write falls between the read and the write of a merge
       that drops a stray response for the record being parked, and the
       merge writes the old task's word back over the new park data.
     - high, if a dropped merge writes its bank
     - None needed in the design: a dropped response makes no payload
       access, since the merge pipeline requests a bank only for an
       accepted response. The interface now states it.
     - closed, no design change
     - ``+test=errors +seed=4`` of the ECO revision's top bench
       (``full_cqe_top_eco``)
   * - E-2
     - No bench check told the ECO from the base: parks only had to finish
       within 4,000 cycles, which a park held by merges on one bank also
       meets.
     - medium
     - The ECO bench parks 16-register records into a slice whose merges
       keep one bank busy, and fails a park that returns its tag more than
       21 cycles after its idle-bank latency. On the base RTL the check
       fails, with parks held for up to 521 cycles.
     - closed
     - ``+test=banks +seed=7`` and ``+test=dispatch +seed=6`` of the ECO
       bench (``full_cqe_top_eco``), *Verification* (ECO revision)
   * - E-3
     - Under sustained load the merge bound m(k) runs ahead of the real
       merges by 8 cycles a merge in the ECO revision (2 in the base), so
       the dispatch latency form checks little there.
     - medium
     - The bench's port form stays as it is. Concurrent assertions in
       ``cqe_top`` now time every tag from the ready-queue head to its
       first beat at the core (*Bestla-CQE verification*, "Assertions in
       the RTL"), and an assertion in the ECO's arbiter checks the park
       write rule. They found A-1.
     - closed
     - head-to-first-beat assertions in every bench run of both revisions,
       ``make case-assert_head_to_beat`` and ``make
       case-assert_park_urgent`` (``tests/cases/``)
   * - E-4
     - With responses in register order nearly every park turns urgent once
       and takes half a merge, which could bring the throughput figure near
       1,900.
     - medium
     - None needed. The workload run gives 1,948 merges per 1,000 cycles on
       the ECO RTL against 1,957 on the base.
     - closed, release figures
     - ``+test=workload`` of the ECO bench (``full_cqe_top_eco``)
   * - E-5
     - New flops on a gated leaf, stopped while the park write waits, would
       never count.
     - medium
     - The flops join the leaf of the arbiter's turn register, and the ECO
       stage (``flow/common/eco.tcl``) stops unless that leaf leads to the
       clock port through buffers alone.
     - closed; the guard was not run on a bad input (*Project checks*,
       Tests)
     - ``make eco-cqe_slice``, the frozen clock tree check of
       ``full_cqe_slice_eco`` (no change)
   * - E-6
     - The plan still gave a second stream gap and 13 cycles, where the
       interface's two tie rules keep one gap and 12 cycles.
     - medium
     - The plan's ECO section follows the interface.
     - closed
     - ``+test=dispatch +seed=6`` of the ECO bench (stream gaps and
       latency), ``make head-latency REVISION=eco``
   * - E-7
     - Four counts of 0 to 4 take 12 flops, against about ten.
     - low
     - Kept: one count per bank, as the specification asks. The ECO stays
       under its limit of 150 added cells.
     - closed: 83 cells added and none moved, release figures
     - goals of ``signoff/cqe_slice_eco.toml`` in ``full_cqe_slice_eco``
   * - E-8
     - The turn after a read's forced win, and how long the first tie rule
       lasts, were not stated.
     - low
     - Stated in the interface: an urgent refusal passes the turn to the
       dispatch reads, and a collision decided by the second rule passes it
       to the merge.
     - closed
     - equivalence of the ECO layout with the patched RTL (``equiv`` of
       ``full_cqe_slice_eco``)
   * - E-9
     - Whether a park write may use a bank that a refused dispatch read
       asked for was not stated.
     - low
     - Stated: it may.
     - closed
     - equivalence of the ECO layout with the patched RTL (``equiv`` of
       ``full_cqe_slice_eco``)
   * - E-10
     - The 20-cycle park claim left out the park's header write, which
       merges can hold for one cycle.
     - low
     - The claim is 21 cycles.
     - closed
     - ``+test=banks +seed=7`` of the ECO bench
   * - E-11
     - Twelve flops added to one chain invert its output against the base.
     - low
     - The shift test reads each chain's length and polarity from the
       netlist that it runs.
     - closed
     - ``make eco-checks`` (scan shift of both ECO levels, passed in
       ``runs/017_release.rst``)
   * - A-1
     - A tag whose predecessor at the head is of the same slice waits until
       that record's header has left the slice and the feedback has
       crossed two registers (6 or 7 cycles), and then needs the whole
       idle path, which is 7 cycles from head to first beat in the RTL
       (the plan budgets 6) and 8 with a cycle of header wait. The late
       tags that we traced got their first beat 13 to 15 cycles after they
       reached the head, with every core ready and a core eligible
       throughout.
     - high
     - Fixed in the RTL as the plan has it (commit 3fbb04c). The dispatcher
       reads the crossbar's header-sent and queued-binding registers in the
       cycle of its pop, one cycle after the header beat left the slice.
       The slice requests the live banks straight from the header SRAM's
       read data and sends the header beat from that data, so the idle
       path is 6 cycles (7 with a header wait) and the first word still
       follows the header without a gap. Before, the worst was 13 cycles
       in ``+test=workload`` and 15 in ``+test=dispatch +seed=6`` on the
       base (14 and 15 on the ECO revision). After, the worst is 12 in
       every bench run of both revisions, and the bound assertions are
       ``$error`` in every run.
     - closed; both levels and the ECO were laid out again from this RTL
       and signed off in the release run
     - ``a_head_waits`` and ``a_head_to_beat`` in every bench run, ``make
       head-latency``, ``make head-latency REVISION=eco``,
       ``runs/015_head_latency.rst``
   * - F-1
     - The ninth feed row at 234.04 um crosses the north strip's VDD stubs
       (233.86 to 236.79 um) but not its VSS stubs (235.47 to 236.79 um),
       so the strip's VSS is fed only through its one M6 strap, 104 um from
       the nearest VSS feed at its west end. The first floorplan's strip
       dropped 25 mV at 87 um.
     - high
     - The rows are 27.7 um apart, so the ninth stands at 235.64 um over
       both nets' stubs (``FEED_ROWS`` in the ``Makefile``, commit
       14ff769).
     - closed: the release run fed 3,126 points at 9 rows and read 1.43% on
       VDD and 1.56% on VSS, both at ``u_slice0``'s row and not in the
       north strip
     - ``ir`` of ``full_cqe_top``, ``make feed-points-check``,
       ``runs/011_wide_slice.rst``, ``runs/017_release.rst``
   * - F-2
     - The plan quoted the first top's sign-off figures (IR drop, clock
       latency, power, cells) beside the new outline.
     - high
     - The plan's top figures are those of the whole sign-off runs of the
       new top.
     - open in part: power and cells in the plan are the release run's.
       Its top drop (1.43% and 1.57%) is the drop-only run ``top_ir_try``
       on the layout before the dispatch change, against 1.43% and 1.56%
       in the release run, and its mean clock latency of the port
       registers at SS (607 ps) is not the release run's 543 ps.
     - ``full_cqe_top`` in ``runs/017_release.rst``
   * - F-3
     - The slice's pins are not spread over the south edge: the pin placer
       packs park and dispatch pins into about 10 um each (0.072 um apart,
       two M3 tracks), so the crossbar wires gather in twelve 10 um windows
       at the top.
     - medium
     - None in this floorplan: both levels route with no violations. The
       pin order files (``flow/cqe_slice/pins.csv``,
       ``flow/cqe_top/pins.csv``) keep the pins where the pin placer put
       them. Pins spread over the channel at 0.144 um gave the top 0.8%
       less wire and 33 ps more setup at placement, but after the tree the
       paths through the slice's pins were 27 to 35 ps worse, the top took
       more hold buffers and the slice lost 35 ps of setup, so the pitch
       was not adopted.
     - closed: order fixed and checked; a designed pitch judged and not
       adopted
     - ``runs/014_pin_order.rst``, ``runs/020_slice_pin_pitch.rst`` (four
       builds of each pin pattern through the top's tree), ``make
       pin-order-check``, ``make case-pin_order_swapped``
   * - F-4
     - The slice's IR and power figures in the plan came from the first
       slice (feed at 42 M5 pin shapes, worst at the bank 0 clock buffer at
       y = 127 um).
     - medium
     - Quoted again from a whole sign-off run of the wider slice.
     - open in part: the slice's power in the plan (37.9 mW) is the release
       run's, but the drop that it gives for ``full_cqe_slice``, 0.118% on
       VDD and 0.101% on VSS, is not, and no run record holds it. The
       release run reads 0.152% on VDD and 0.154% on VSS at the south
       edge's input buffers.
     - ``ir`` and ``power`` of ``full_cqe_slice`` in
       ``runs/017_release.rst``
   * - F-5
     - The plan counted 64 um of rows below the ready-queue SRAMs, which
       includes the 48 um south strip; above the strip only 16 um remain,
       about 3,100 um2 of rows with the lane beside the SRAMs.
     - low
     - Text corrected. The column's logic (about 760 um2 from synthesis)
       fits at the placement density of 0.45.
     - closed
     - placement of the top with its east column fence, placement check of
       ``full_cqe_top``
   * - F-6
     - The feed-row rule assumes a VDD strap every 10.88 um; the grid has
       one every 2.7 um, so each strap collects 18.7 uA per um and the rule
       allows 63.8 um between rows.
     - low
     - Kept at 31.8 um as a conservative bound; text states the grid's
       pitch.
     - closed, no design change
     - none needed
   * - F-7
     - The SRAM clock branch's lead of 40 ps is aimed at SS, so its lead at
       FF, which the hold argument needs, is smaller than the plan says.
     - low
     - Text corrected; the hold at the SRAM inputs is judged by sign-off at
       FF.
     - closed: hold at FF +5.7 ps in the slice, release figure (+6.4 ps on
       the layout before the dispatch change)
     - ``slack`` (hold at FF) of ``full_cqe_slice`` in
       ``runs/017_release.rst``
   * - P-1
     - The top's tree put an inverter under its root buffer, and the search
       for clock branches followed buffers only, so the slices and the
       ready-queue SRAMs hung on the root net, 35 to 124 ps and 177 to
       248 ps ahead of their aims at SS. The slices' outputs took 778 hold
       cells and the SRAM inputs gave -165.8 ps of setup at the tree.
     - medium
     - The search walks through inverters and offers the nets under an even
       number of them, and a pin kept more than 30 ps off its aim stops the
       tree stage (commit f9861de). In trial K2 the routed top had 6,938
       hold cells instead of 7,628. A pin whose nearest branches miss it on
       both sides now hangs on the nearest early branch and is trimmed to
       its aim in its feed (commit 9acd40e).
     - closed: in the release layout every slice pin found a branch within
       12 ps. The hold cells of the release top were not counted.
     - ``runs/013_layout_analysis.rst`` (trial K2), ``make hold-paths``,
       ``runs/015_head_latency.rst``
   * - P-2
     - The top's north feed row at 234.04 um misses the VSS stubs of the
       north strip (235.47 to 236.79 um), so VSS there is fed only through
       22 straps in the channels, and the strip's west end drops 28.2 mV
       (4.02%) against the top's 2%, and 26.9 mV (3.85%) with the wider
       pass-through wires.
     - high
     - The feed rows were moved as F-1 states: nine rows 27.7 um apart
       from 14.04 um, the last at 235.64 um over both nets' stubs. The
       feed-point generator was not changed to fail on a row that feeds one
       net at far fewer points than the other. It still fails only on a row
       that crosses no stripe of a net.
     - rows closed: 1.56% on VSS in the release run, away from the north
       strip; the generator's guard is open
     - ``ir`` of ``full_cqe_top`` in ``runs/017_release.rst``, ``make
       feed-points-check``, ``tests/cases/feed_points_stale``
   * - P-3
     - The drop check puts each slice's 37.2 mW on one row at the slice's
       mid-height. That row now lies 11 and 16.5 um from the feed rows, and
       the slices read 9.6 mV (VDD) and 10.6 mV (VSS), against 3.9 and
       5.2 mV in the older floorplan, where a row lay 2 um away.
     - low
     - None needed: within the top's share. The figure moves with the feed
       rows and says little of the slice's own grid, which its own run
       judges.
     - closed, no design change: the slices' row is the worst node of the
       release top, 9.98 mV on VDD and 10.9 mV on VSS (1.56% of the 2%
       share), and the slice's own run reads 0.15%
     - ``ir`` of ``full_cqe_top`` and ``full_cqe_slice`` in
       ``runs/017_release.rst``
   * - P-4
     - A partial run of the older top read 0.35% and the whole run 0.74%
       on the same feed points. The partial run carried none of the slices'
       current, whose row was the whole run's worst node.
     - low
     - The top's drop is compared only between runs in which the slice's
       own whole run stands.
     - closed: ``make signoff`` runs the slice's whole run before the
       top's, and the top's ``levels`` check fails on a slice run that no
       longer matches its files
     - ``levels`` of ``full_cqe_top``, ``runs/011_wide_slice.rst``
   * - P-5
     - Sign-off's extraction reads long M6 and M7 wires 7 to 13% slower
       (wire Elmore delay) than the flow's, which has 7% more capacitance in
       all. The flow's estimates before routing read the top's setup 38 ps
       worse than sign-off, in the clock latencies.
     - low
     - None in the flow: its extracted figures lie within 1.6 ps (top) and
       8.3 ps (slice) of sign-off's setup and within 1.8 ps on hold, and
       layer values fitted to sign-off's extraction made the top's estimate
       worse. The same difference, seen from the slice's ports, makes the
       hand-off models optimistic (REL-1).
     - closed for the flow's own timing; the hand-off side is REL-1
     - ``scripts/spef_compare.py``, ``make rc-timing``,
       ``runs/013_layout_analysis.rst``
   * - P-6
     - Every input's minimum delay is 0 against the registers' mean
       arrival (locked limits), and its reference pin earns no credit for
       the clock path that it shares with the port register. At FF the 5%
       derates on the top's 307 ps of insertion delay alone cost about
       30 ps, so each core data bit takes two hold cells: 4,163 cells at
       the inputs, 3,392 of them on ``core_park_data``.
     - low
     - None in the constraints, which the limits fix. A shorter tree or a
       smaller hold margin at the top would cut them.
     - open, accepted: not measured again on the release layout
     - ``make hold-paths``, ``runs/013_layout_analysis.rst``

Review of release 1.0
---------------------

The release (commit 8343059, ``runs/017_release.rst``) was reviewed in the
same way, against what it hands to chip integration and what its records
say. All four rows are closed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 12 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Status
     - Run or test
   * - REL-1
     - The hand-off parasitics (``LEVEL.spef``) and the slice's timing
       models are written from the flow's extraction, not from sign-off's.
       Timed on sign-off's extraction, the routed slice's early
       clock-to-output delays are up to 13.6 ps shorter at SS and 8.3 ps at
       TT than the models give (``disp_data[84]``, min fall), against the
       model comparison's tolerance of 5 ps (run MC2 in
       ``runs/016_model_comparison.rst``, on the layouts of commit
       be11cfb). A chip timer that reads the
       hand-off views sees hold out of the slices better than the layout
       has it.
     - high
     - Sign-off's own extraction of each level and revision is run alone
       (``signoff run ... --only parasitics``, ``mk/extract.mk``), and the
       timing views of every level, the mode constraints and the hand-off
       SPEFs (one a corner) are written from it. ``make model-compare``
       holds the slice's, the ECO slice's and the top's models to it at
       SS, TT and FF. On release 1.0's layouts the slice model's worst
       optimistic error fell from 11.40 ps to 0.96 ps at SS, and the top
       model's, compared for the first time, from 26.57 ps to 1.29 ps.
     - closed
     - ``runs/019_signoff_extraction_views.rst``, ``make model-compare``,
       ``make model-compare-eco``, ``make case-extract_failures``,
       ``tests/cases/model_compare_top_shifted_arcs``
   * - REL-2
     - Flat timing across the levels (``make flat-timing``) reads the
       flow's parasitics of both levels, not sign-off's, and times setup at
       SS and hold at FF only. Hold at SS and TT and setup at TT and FF of
       the paths between the levels are not timed flat, and no flat figure
       rests on the extraction that sign-off judges each level by (P-5).
     - medium
     - Flat timing reads sign-off's extraction of both levels and times
       setup and hold at SS, TT and FF in both modes, on both revisions
       (``make flat-timing``, and ``make eco-checks`` for the ECO
       revision). On release 1.0's layouts every session passed, with the
       worst hold +3.3 ps (base) and +2.4 ps (ECO) at FF on an output port.
     - closed
     - ``runs/019_signoff_extraction_views.rst``, ``make flat-timing``,
       ``tests/cases/flat_single_net_parasitics``
   * - REL-3
     - Row P-2 still said that the north feed row was not applied, while
       row F-1, the feed rows of the ``Makefile`` and the release run show
       it applied. Other rows had fallen behind the release as well (L-2
       still named an open outline row, F-7 an older hold figure).
     - low
     - Every row of this document was brought up to date with what landed,
       and each now gives its status and the run record, case or make
       target that shows it. Where the files do not show a row's status,
       the row says so.
     - closed
     - this document; ``runs/017_release.rst`` and ``runs/excerpts/`` for
       the release figures
   * - REL-4
     - The committed excerpts of the release's sign-off reports named
       folders of the build machine (the absolute paths of the coverage,
       mutant and DRC files and of the ECO revision's patched sources), and
       two cases' READMEs wrote to a scratch folder of the machine.
     - low
     - ``scripts/signoff_excerpt.py`` writes every path relative to the
       project, or as ``build/...`` for the build folder, and fails,
       writing nothing, on a path under neither. The four excerpts were
       written again from the same release reports (``make excerpts``), and
       the cases write under ``build/cases``.
     - closed
     - ``make case-excerpt_foreign_path``
       (``tests/cases/excerpt_foreign_path``), ``make excerpts``,
       ``runs/excerpts/``

Review of the release 1.2 plan
------------------------------

The plan of release 1.2 (spare cells at both levels, a metal-only revision
of the top for the configuration fields, and the ports at reset entry) was
reviewed in the same way, by working cases through the requirements, the
changed specification and the changed plan. Rows R12-1 to R12-7 came before
the work; R12-8 to R12-11 were found on the changed plan, with the rule of
the configuration fields simulated at RTL on its own and the reset entry
simulated at 40 offsets of ``rst_n`` during a park and a dispatch.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 12 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Status
     - Run or test
   * - R12-1
     - One patch set under ``eco/`` would be applied to the copy that
       ``cqe_top_eco`` also reads, so its checks would compare the old
       decoder with the new RTL; kept apart, ``cqe_top_meco`` would lack
       the park write priority patch that its slices and bench need.
     - high
     - Two named patch sets in two copies: the park patches alone in
       ``build/eco/src`` for ``cqe_slice_eco`` and ``cqe_top_eco``, the
       park patches then the configuration patches in ``build/meco/src``
       for ``cqe_top_meco`` (``mk/eco.mk``).
     - closed
     - ``make eco-sources``; benches of both copies, and
       ``tests/cases/assert_config_base_rule`` (the meco bench fails on the
       park-only RTL)
   * - R12-2
     - The park ECO's driver re-places fill, repairs and routes in full,
       which swaps masters and moves neighbouring nets and clock trunks.
     - high
     - A driver of its own (``flow/common/meco.tcl``): no placement, fill
       or repair; the change's nets routed alone with every other net held
       as special wiring from the base DEF; the result spliced into the
       base (``scripts/meco_splice.py``). A timing miss is fixed only with
       other spares.
     - closed
     - ``make meco-cqe_top``; ``frozen`` passed with 11 of 11 items in the
       hand runs ``full_cqe_top_meco`` (``runs/023_spares_and_meco.rst``,
       ``runs/024_meco_closure.rst``) and in the release 1.2 run
   * - R12-3
     - The register of ``slice_enable[0]`` must take its ``D`` from spare
       logic, so a cell that is not a spare changes connection, and an own
       DEF and GDS comparison would copy a sign-off check.
     - high
     - Metal-only is judged by sign-off's ``[frozen]`` alone: base layers,
       placement, tree, ports, pins, pin order and outline kept, M6, V5,
       V6 and M7 held, goals of zero on cells added, removed, resized and
       moved. Pins may change nets; the old next-state logic stays placed
       with its outputs cut. No own comparison.
     - closed
     - ``signoff/cqe_top_meco.toml``; ``frozen`` in ``full_cqe_top_meco``
   * - R12-4
     - About 50 gate spares near the decoder, if 1% of the top were spread
       evenly, against 80 to 96 gates for the change.
     - medium
     - The change was mapped on trial first: 226 gates, 96 of them
       ``AO22``. The island mix has eight ``AO22``, and the decoder has 14
       islands (322 gates). The first full mapping (254 gates) missed setup
       by 239 ps at SS in sign-off: nine gates deep, x1 spares driving 8 to
       10 pins, and branches 60 to 128 um long from fields that reach the
       decoder only as via stacks. The mapping of release 1.2 (249 gates,
       114 of them ``AO22``, all within 45 um of the decoder) is seven
       gates deep, drives no more than seven pins from an x1 spare, and
       taps such fields beside their via landings; sign-off reads +22.7 ps
       of setup at SS and +1.9 ps of hold at FF on the level. The decoder's
       14 islands and the dispatcher's northern island held it: 114 of the
       120 ``AO22`` within reach are taken.
     - closed: the hand runs of ``runs/024_meco_closure.rst`` and the
       release 1.2 run (``runs/025_release_1_2.rst``, SIGNOFF PASS with
       the same figures)
     - ``doc/plan.rst`` (Spare cells; ECO: configuration fields in metal)
   * - R12-5
     - ``resp_ready`` and ``core_park_ready`` fall an edge after the logic
       behind them enters reset, so a transfer offered at edge 4 of reset
       entry is taken and lost.
     - high
     - The bench offers a transfer at every input port in every cycle of
       reset entry and fails any taken while the port's logic is in reset
       (failed at edge 4 at the top and edge 2 in the slice). The readies
       now fall an edge ahead of their logic's reset.
     - closed
     - reset runs of both benches (``+test=reset_engine``,
       ``reset_both``, slice ``+test=reset``)
   * - R12-6
     - Mutant 106 removes only the reset of the response port's
       ``accepting``, which no port can see.
     - medium
     - Traced again after the reset change and proved equivalent by
       ``make mutant-proofs``, with a bad case that fails; mutants 12 and
       99 are caught by a bench test or proved (verification notes).
     - closed
     - ``make mutant-proofs``
   * - R12-7
     - Spare cells named ``spare_*`` would share the prefix of about 1,550
       registers and 12 clock gates of the crossbars.
     - low
     - The spares take the prefix ``eco_spare_``, which no RTL or
       synthesized name contains, and the insertion stops if any instance
       holds it.
     - closed
     - ``tests/cases/spares_prefix_taken``
   * - R12-8
     - The top's readies towards the slices (``ready_ready``,
       ``disp_ready``) fell with the engine reset, an edge after they
       should: the slices enter reset an edge after the top, so a slice's
       ready record or dispatch beat could be taken at edge 4 while the
       top's registers were reset (seen at 3 of the 40 offsets).
     - medium
     - Both readies take the port reset and the engine reset, so they fall
       at edge 3 and rise once the top is out of reset; an assertion in
       ``cqe_top`` fails on any such transfer, and the specification gives
       the slices' edge.
     - closed
     - ``make case-assert_slice_transfer_in_reset`` (fails on the old
       readies), reset runs of the top bench
   * - R12-9
     - The plan's spare section still gave 20 cells an island with two
       ``AO22`` (48 in the whole top), which cannot carry a change of 96
       ``AO22``, and a distance figure from a trial on spares in place of
       fill.
     - medium
     - The section gives the mix, island size, units and totals in use,
       and the metal-only section its figures from the run on the placed
       islands.
     - closed
     - ``doc/plan.rst``
   * - R12-10
     - The metal-only revision had no bench change: the base bench's model
       writes a zero field into its mask, and its exhaustion and error
       tests relied on a zero mask.
     - high
     - ``eco/config_rule_tb.patch``: the model keeps a mask on a zero field
       and gives each mask its own priority; directed checks of zero
       fields, several cores in one cycle and the base's disabling
       CONFIGs; the three tests no longer need a zero mask.
     - closed
     - meco bench (12 runs), ``tests/cases/assert_config_base_rule``,
       ``tests/cases/assert_config_joint_fields``
   * - R12-11
     - The specification cited the verification notes by file name.
     - low
     - Cited by title and section.
     - closed
     - ``doc/interface.rst``

Faults found after release 1.2
------------------------------

Rows R13-1 to R13-5 are faults of the release 1.2 RTL found by simulation at
the top's ports, each with a directed bench phase that fails on that RTL.
Rows R13-6 and R13-7 came from the review of the fixes, in which the changed
RTL and specification were worked through case by case, and from the first
layout of the fixed RTL. Every revision takes the fixes, and all were laid
out and signed off together (``runs/026_release_1_3.rst``). R13-5 stays
open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 12 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Status
     - Run or test
   * - R13-1
     - A stray response whose merge came one cycle before its record's tag
       return was applied to the new task: the record read as waiting two
       cycles before its tag reached the core.
     - high
     - The tag table reads a parked record as not waiting for the two
       cycles after its count write, until its tag return.
     - closed
     - ``+test=errors +seed=4``, last phase
   * - R13-2
     - A response held in a response port's skid register behind a
       response for another slice's full queue was merged up to five
       cycles after its merge bound, and so reached a new task as a stray.
     - high
     - A port offers its skid entry ahead of a main entry for another slice
       that cannot move. The assertion ``a_merge_bound`` checks the bound
       for every response in every bench run.
     - closed
     - ``+test=random_targets``, last phase; ``make
       case-assert_merge_bound``
   * - R13-3
     - A park into a slice whose dispatch beat waited for a core holding
       ``core_disp_ready`` low stalled for as long as that core held.
     - high
     - The slice holds a park only in the cycle after it loads a dispatch
       beat.
     - closed
     - ``+test=dispatch +seed=6``, held-beat phase
   * - R13-4
     - ``a_beat_tag`` fired when a core was chosen again while a header-only
       packet of its earlier dispatch still waited at its pins.
     - medium
     - Each core keeps its popped tags in pop order in the assertions'
       bookkeeping.
     - closed
     - ``+test=exhaustion +seed=5``, last phase
   * - R13-5
     - The 12-cycle bound from ready-queue head to first beat holds only
       while every core takes its beats: one core holding
       ``core_disp_ready`` low stops the dispatches of all once the head
       reaches a second record of the slice that streams to it (cores 1 to
       7 receive 6 of 56 dispatches in 800 cycles).
     - high
     - None in this release. A wait queue of four beats behind each core's
       output register, with a dispatch ending when the core takes its last
       beat, met the bound in every bench run, but its 4,128 registers in
       the south strip cost the top its setup margin at the park ports or
       the metal-only revision's reserve in four layouts
       (``runs/026_release_1_3.rst``). The interface states the condition,
       and the README lists the miss.
     - open
     - ``make held-core-dispatch`` (fails), ``+test=dispatch +seed=6
       +held_core``
   * - R13-6
     - The first skid rule offered the skid only when its main entry's queue
       was full, so a skid waited a cycle when an older response of the
       main entry's slice on the other port took the last room.
     - medium
     - The skid goes first whenever its main entry would not move by the
       steering's own rule.
     - closed
     - found by working the case through the RTL; no bench run reaches it,
       and ``a_merge_bound`` passed under either rule
   * - R13-7
     - The fixed RTL's slice needed 11 um2 more than the floorplan's
       rounding left, and the derived width grew one site pair, which would
       have moved the top's east pins off their pin order file.
     - medium
     - The slice's core width is frozen at 100.224 um, and the floorplan
       fails if the cells no longer fit it within 2 points of 53%.
     - closed
     - ``make targets`` (utilization), pin order check

