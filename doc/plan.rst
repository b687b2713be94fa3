Bestla-CQE plan
===============

Bestla-CQE is the continuation queue engine of a cluster of eight packet
cores. A core parks the context of a blocked task and gets a tag back.
Lookup responses carrying that tag are merged into the parked record, and
once its pending count reaches zero the tag joins a shared ready queue and
the record is streamed to a free core. The engine runs at 1.0 GHz on ASAP7,
as four copies of the hardened slice ``cqe_slice`` (``u_slice0`` to
``u_slice3``) under the top level ``cqe_top``.

Each slice holds 256 records in four 256x128 payload SRAMs and one 256x64
header SRAM, with park assembly, the merge pipeline, the bank arbiter, the
tag table, the free-record FIFO and the dispatch reader. The top holds both
crossbars, the allocator, the configuration decoder, response steering, the
1,024-entry ready queue in four 256x32 SRAMs, the dispatcher and the two
``pb_clk`` stages of the pass-through. Port behaviour, packet formats,
collision outcomes and resets are specified in *Bestla-CQE interface*. This
note gives the floorplan, the clocks and the budgets that follow from them.

Every size, power and timing figure here is an estimate made before
synthesis, and no recorded run has replaced one yet. Each estimate is
replaced by the run that measures it, and that run is then named here.

Slice floorplan
---------------

We size the slice from its cell area and the specification's 53%
utilization, counted as cells, taps and macros over the core. The
floorplan script takes the cell area of the scan netlist, adds 12% for the
clock tree, hold and port buffers and repair, and divides cells and macros
by 0.53. Until synthesis gives the cell area, we use this estimate:

=====================================================  ======  ==========
Item                                                   Count   Area (um2)
=====================================================  ======  ==========
scan flops (SDFHx1, 0.3645 um2)                        6,870   2,500
clock gates (ICGx1, 0.262 um2)                         520     140
other synthesized cells (0.08 um2 on average)          17,900  1,430
scan netlist                                           25,290  4,070
growth in placement and repair (12%)                           490
payload SRAMs, 4 x (16.72 x 84 um)                     4       5,618
header SRAM, 16.72 x 42 um                             1       702
total                                                          10,880
=====================================================  ======  ==========

At 53% the core is 10,880 / 0.53 = 20,530 um2 (taps add under 1%). The west
column of macros (header SRAM and two payload banks with two 1.08 um gaps)
is 42 + 84 + 84 + 2.16 = 212.16 um tall, so the core is 786 rows high
(212.22 um) and 20,530 / 212.22 = 96.74 um wide, which rounds up to 1,792
sites (96.768 um).

- The slice die is 97.848 x 213.30 um. Its margin of 0.54 um around the
  core holds an M4 and M5 supply ring.
- The header SRAM sits at the south end of the west column, next to the
  ports, because the dispatch header beat is read from it. Banks 0 and 1
  stand above it, and banks 2 and 3 in the east column. Bank 0 is the lowest
  bank, nearest the ports, because its word goes straight from the read data
  to the dispatch beat register.
- Each SRAM has all its pins on its own west edge on M4. The west-column
  macros are mirrored (MY), so all pins face the central channel.
- The east column leaves a pocket of 16.72 x 43 um at the south-east corner
  for port registers and the dispatch beat register.
- Compaction and the bank write multiplexers sit at the channel's south end.
  The merge pipeline and the bank arbiter sit in the middle, beside the pins
  of the banks they drive. The record buffers are split by bank, each word
  beside its bank's read pins, so only one 128-bit beat bus runs south.
- Routing uses M2 to M5. The supply grid has M1 and M2 rails and M5 straps
  (0.12 um, VDD and VSS every 2.16 um, over the macros too), and the M5
  straps are the slice's supply pins.

The central channel is 96.768 - 2 x 16.72 = 63.33 um wide, with 59.33 um of
rows inside the 2 um macro halos. Its cells fill about a third of its rows
(about 4,600 um2 in 13,200 um2), so its width is set by wires, not cells.
Each slice has 1,207 SRAM signal pins:

====================  =======  ========  =======  ===========  =====
Macro                 Data in  Data out  Address  we, ce, clk  Pins
====================  =======  ========  =======  ===========  =====
fakeram_256x128 (x4)  4 x 128  4 x 128   4 x 8    4 x 3        1,068
fakeram_256x64        64       64        8        3            139
total                 576      576       40       15           1,207
====================  =======  ========  =======  ===========  =====

The 1,152 data pins escape on M4 at 0.288 um, one pin in six tracks. Across
the cut between the lower and upper bank pairs we count about 560 vertical
signals: the park write bus (128), the merge read and write words (256), the
dispatch beat bus (128) and about 50 address, enable and grant signals. The
channel offers about 1,010 M5 tracks after the straps and about 820 M3
tracks left over from local wiring, so the count uses under a third of the
vertical capacity. A count of this kind predicts congestion poorly, so the
channel is judged by a quick global route of the first placement instead,
as "Is Probabilistic Congestion Estimation Worthwhile?" concludes
(Discussion and Conclusion). If that route overflows in the channel, we move
logic into the south-east pocket before changing the outline, which follows
from the 53% target.

The slice has 359 signal pins, all on the south edge on M3, in the 76 um
between the west column's halo and the core's east edge, one pin every
0.21 um (about six tracks). Park pins take the west part of that span,
dispatch pins (requests included) the east part, and clock, reset, scan,
response and ready pins the part between them. The top brings each slice's
scan wires from its north pins on M6 and M7 over the slices.

Top floorplan
-------------

The four slices stand in a row in the same orientation (R0). The top is
made of these regions:

- Slices at x = 0, 109.836, 219.672 and 329.508 um, with channels of
  11.988 um (222 sites), inside the specification's limit of 12 um.
- A south strip of 20.25 um (75 rows) under the slices, holding the core pin
  registers, both crossbars and the second ``pb_clk`` stage.
- An east column of 27.972 um, 2.052 um east of slice 3, holding the
  response pin registers, steering and per-slice response queues, the
  dispatcher, the configuration decoder and the ready-queue SRAMs. The SRAMs
  (8.36 x 42 um) stack at the column's north end with their pins facing
  west, which leaves rows of 17.6 um beside them. The logic fills the
  column's south 41 um, next to the response pins.
- A north strip of 4.32 um (16 rows) holding the first ``pb_clk`` stage
  beside the ``pb_in`` pins.

The top is 457.38 x 237.87 um, a ratio of 1.92 along the core row. Routing
uses M1 to M7. The 288-bit packet-buffer bus runs on M7 from the north strip
to the south strip over the slices, one bit every 1.5 um. Rows shorter than
14 um (the 8 um rows between the slices' halos) get taps from our own tap
script, because the stock command skips them.

Both crossbars meet in the south strip. Built as buses along the strip's
full width (one 129-bit park bus into each slice, one 130-bit dispatch bus
out of each slice), they bring about 1,400 horizontal wires with the
response, request and control signals. The strip's own M4 and M6 give about
470 usable tracks and M6 over the southern half of the slices about 1,330
more, so the long wires use M6 over the slices and are repeated only in the
strip. The strip's width comes from these wires and the pin registers, not
from cell area (about 2,000 um2 of cells in 9,260 um2).

=====  =====  =====  =========================================================
Edge   Pins   Layer  Ports
=====  =====  =====  =========================================================
south  2,194  M5     8 core groups of 274 (park 142, dispatch 131, credit 1),
                     ``clk``, ``rst_n``
south  288    M7     ``pb_out``
east   97     M4     ``resp_*`` (2 ports of 48, ``resp_err``)
north  288    M7     ``pb_in``
north  87     M5     ``pb_clk``, ``pb_rst_n``, ``scan_en``, ``scan_in``,
                     ``scan_out``
total  2,954
=====  =====  =====  =========================================================

- Core groups run west to east in core order, 57.2 um each, park pins then
  dispatch pins, bits in ascending order. The south edge carries one M5 pin
  every 0.21 um (about four tracks).
- ``pb_in`` and ``pb_out`` bit i stand at the same x on both edges, 1.5 um
  apart, so the bus runs straight. On the south edge they interleave with
  the core groups on their own layer.
- ``clk`` and ``rst_n`` sit at the middle of the south edge, at the root of
  the clock spine. ``pb_clk`` and ``pb_rst_n`` sit at the middle of the
  north edge.
- The scan bits of slice s stand above that slice and bits 32 to 41 above
  the east column, ascending from west to east.
- Response pins sit in the south 50 um of the east edge, port 0 south of
  port 1.

Clocks
------

``clk`` (1000 ps) enters at the middle of the south edge. A spine along the
south strip feeds the core pin registers and crossbar registers, and
branches feed the east column and each slice's ``clk`` pin. The top's tree
treats a slice's ``clk`` pin as a sink with the slice's own insertion delay,
so the top's boundary registers and the slice's port registers see the same
mean arrival.

Inside the slice the register tree serves about 6,900 flops and 520 clock
gates. The five SRAM clock pins get their own early branch of that tree,
because of hold into the SRAMs. The SRAM's hold constraint is 50 ps, 55 ps
with the 10% derate on typical-only instances and 63 ps with the 8 ps hold
uncertainty. A scan flop's clock-to-QN at the fast corner is 33 to 45 ps at
small loads (32 to 43 ps with the 5% early derate), so each of the slice's
626 SRAM inputs would be 20 to 31 ps short, at two to five buffers each. The
early branch arrives about 40 ps before the mean register arrival at the
fast corner, which clears the worst input by about 9 ps. At the slow corner
it is roughly 70 ps early, which the SRAM input paths (a register and the
arbiter's multiplexer) absorb easily and which adds to the slack of the read
paths. The ready-queue SRAMs at the top get the same kind of branch.

Clock gates are ``cqe_clock_gate`` (ICGx1_ASAP7_75t_R) with the test enable
tied to ``scan_en``, so gated branches run in shift mode. The slice
gates each tag-table entry, each free-FIFO entry, each record buffer and the
park accumulator.

``pb_clk`` (833.3 ps, asynchronous to ``clk``) enters at the middle of the
north edge. It feeds a spine along the north strip (288 first-stage flops)
and a trunk down the channel between ``u_slice1`` and ``u_slice2``, buffered
in that channel's rows, to a spine along the south strip (288 second-stage
flops). Both stages are port registers, so north and south leaves are
balanced to the port window of 30 ps around the mean. No signal crosses
between ``clk`` and ``pb_clk``.

=========  =======  ==========  ===========  ====================
Mode       ``clk``  ``pb_clk``  ``scan_en``  Port budgets
=========  =======  ==========  ===========  ====================
``func``   1000 ps  833.3 ps    0            as in Timing budgets
``shift``  10 ns    10 ns       1            3 ns in and out
=========  =======  ==========  ===========  ====================

Resets
------

``rst_n`` and ``pb_rst_n`` are each synchronised by a ``cqe_sync`` (two
stages) at the top, beside their pins. The synchronised ``rst_n`` passes one
more register, whose output fans out over a buffered tree to the top's
registers and the slices' ``rst_n`` pins with a whole cycle to spread. The
slice registers its ``rst_n`` once more, so slice logic enters and leaves
reset one cycle after the top. The top's port readies rise two cycles after
the top leaves reset, once the slices are out of reset and report whether
they have free records. The synchronised ``pb_rst_n`` clears both
pass-through stages.

The minimum low times and the outputs during and after each reset are given
in *Bestla-CQE interface*, Resets. They follow from the synchroniser stages,
the fan-out register and the sampling edge of the port registers. A register
that needs a known value is cleared in a single cycle of reset. The
free-record FIFO starts empty, and a counter hands out records in index
order after reset, so the FIFO's storage needs no reset.

Timing budgets
--------------

A ``func`` path from register to register has 1000 - 30 = 970 ps of ``clk``
period after the 3% setup uncertainty, and 833.3 - 25 = 808 ps of
``pb_clk``.

=========================  =======  ======  ===================================
Path                       Outside  Inside  Inside share used by
=========================  =======  ======  ===================================
``core_*`` ports           400 ps   570 ps  pin buffer and pin register, within
                                            10 um of the pin
``resp_*`` ports           550 ps   420 ps  pin buffer and pin register at the
                                            south-east corner
``pb_in``, ``pb_out``      350 ps   458 ps  pin buffer and stage register in its
                                            strip
``pb_clk`` stage to stage           808 ps  about 225 um of M7 over the slices
slice ports                650 ps   320 ps  slice port register near the pin
=========================  =======  ======  ===================================

Each top port is registered next to its pin, so the inside shares are
mostly margin. The tighter limits are the port window and hold at the input
registers, whose minimum input delay is 0 ps. We expect hold cells at many
of the 1,430 data input registers and budget them with the top's placed
additions.

The ``pb_clk`` stage-to-stage path has no repeater over the slices. At the
platform's M7 figures (12.5 ohm and 0.147 fF per um at 0.032 um width),
213 um of wire is 2.67 kohm and 31 fF, about 32 ps of wire delay. With a
strong driver and clock-to-output the path needs about 200 ps of its 808 ps
at the slow corner, and its hold is safe because its delay is several times
the port window.

Slice ports are registered on both sides of the boundary, and we split the
970 ps of a boundary path as 650 ps outside the slice and 320 ps inside. The
longest outside paths run about 420 um between the east column and
``u_slice0`` (the dispatcher's request register, the response queue outputs
and the ready-queue staging registers). With about 90 ps of clock-to-output
and 300 ps of repeated M6 wire at the slow corner they use about 390 ps of
their 650 ps. These budgets go into the slice's own constraints and are
checked by flat timing of the placed hierarchy.

SRAM read data arrives 218 ps after the SRAM clock in the typical-only view
(240 ps derated). It is registered, or passes at most about 500 ps of logic
(the merge's lane select, the dispatch beat multiplexer).

Throughput
----------

A slice completes one merge every two cycles, so four slices match two
response ports at one response a cycle each. The workload run prints
``FIGURE merges_per_kcycle N``, the responses accepted per 1,000 cycles
while both ports are offered a response every cycle and parks and
dispatches go on. Each port visits the slices in a fixed rotation, the two
ports two slices apart, so every slice is offered one response every two
cycles. The ideal is 2,000 and the goal at least 1,900, which leaves 100
merges per 1,000 cycles for losses.

At full load the merge pipeline touches a payload bank every cycle, so a
dispatch read of a full record collides with it. The winner alternates, so
each dispatch read holds the merge pipeline for one cycle at most, half a
merge. With records of 16 live registers that expect 16 responses each, the
workload completes 2,000 / 16 = 125 records per 1,000 cycles and loses at
most about 63 merges, so we estimate at least 1,937. Park writes and header
reads lose to merges and cost nothing. A run with random slice targets
prints the same figure for information, since head-of-line blocking at full
load lowers it.

Dispatch latency
----------------

The interface bounds the time from a tag at the ready-queue head to its
first beat at a core's port at 12 cycles. For an idle slice we budget one
cycle a stage:

================================================================  =========
Stage                                                             Cycles
================================================================  =========
dispatcher pops the head and loads its request register           1
slice's request input register                                    1
header SRAM read, address from that register through the arbiter  1
slice's beat register takes the header beat                       1
top's crossbar register on the slice side                         1
output register at the core pin                                   1
header wait, when a merge holds the header SRAM that cycle        at most 1
================================================================  =========

The idle path is 6 cycles, 7 with the header wait. The slice reads all live
banks in the cycle after the header read and sends the first register beat
straight from the read data while it fills the record buffer, so a record
streams without a gap unless its bank read was refused. A refused dispatch
read wins the next collision, so a record has at most one gap.

A slice sends one beat a cycle, so the dispatcher keeps a tag at the head,
unrequested, until the tag's slice has started streaming the record it was
given before. The dispatcher sees that start in its crossbar register, one
cycle after the header beat leaves the slice. The worst case is a tag T
behind two full records P1 and P2 of the same slice, counting cycles from T
reaching the head:

- P2 was requested in cycle -1, after P1's header beat had left (cycle -2 or
  earlier). P1's five beats are done by cycle 3, even with one gap.
- P2's header beat is in the beat register by cycle 3, or 4 after a header
  wait. Its fifth beat follows by cycle 8, or 9 with one gap.
- The dispatcher requests T in cycle 5 at the latest. T's header beat is in
  the beat register by cycle 10 (its own path with a header wait, or right
  after P2's last beat).
- T's first beat is valid at the core's port by cycle 12.

The third record in a row therefore meets 12 cycles with no exemption, with
no cycle to spare in its worst case. The bench checks each dispatch in the
form given in the interface.

Power and IR drop
-----------------

The specification gives each SRAM's power as 4 mW (256x128), 2.5 mW
(256x64) and 1.5 mW (256x32). Sign-off adds these to the placeholder power
of the SRAMs' Liberty views, 1.345 pJ on each clock edge (2.69 mW at 1 GHz)
and 129 uW of leakage for each size. For logic we assume 0.4 uW per placed
cell at 1 GHz until the workload run gives a power figure.

==========================================  ====  =====  =========
Item (mW)                                   Each  Slice  Top's own
==========================================  ====  =====  =========
256x128 payload SRAM, 4 + 2.69 + 0.13       6.82  27.3
256x64 header SRAM, 2.5 + 2.69 + 0.13       5.32  5.3
256x32 ready-queue SRAM, 1.5 + 2.69 + 0.13  4.32         17.3
logic, 28,300 and 18,000 cells                    11.3   7.2
total                                             43.9   24.5
==========================================  ====  =====  =========

The engine then draws about 4 x 43.9 + 24.5 = 200 mW, or 286 mA at the
0.7 V of the typical corner that the power and drop checks use.

The specification's 3% static IR drop is split as 1.0% inside the slice and
2.0% at the top, 7 mV and 14 mV at 0.7 V. The slice is judged fed over its
M5 straps, so its share covers the vias and rails below them. Its largest
load is a payload bank's 9.7 mA, which enters through about 760 V4 via
points (seven M5 straps of each net cross its 109 M4 supply stripes). At the
platform's 11.8 ohm a cut that drops 0.15 mV, far inside the slice's share.

The top's grid has M7 straps (0.544 um, one VDD and one VSS every 10.88 um)
and M6 straps that land on the slices' M5 straps. The top is fed where the
cluster's M8 rails would cross its M7 straps, and we derive the rails'
pitch as follows:

- Current density is highest over a payload bank,
  6.82 mW / 0.7 V / (16.72 x 84 um2) = 6.9 uA/um2 (the slice average is
  3.0 uA/um2).
- M7 has 0.40 ohm per square (12.5 ohm/um at 0.032 um), so a 0.544 um strap
  has 0.74 ohm/um.
- A VDD strap collects a band 10.88 um wide, i = 6.9 uA/um2 x 10.88 um =
  75 uA per um of strap.
- Between two feed rows p apart the strap drops i x r x p^2 / 8. Giving it
  half of the top's 14 mV, p <= sqrt(8 x 7 mV / (75 uA/um x 0.74 ohm/um)) =
  31.8 um.
- We use eight feed rows over the 237.87 um height, 29.7 um apart, the outer
  rows 14.9 um from the edges. A strap end fed from one side drops
  i x r x L^2 / 2, which equals the midpoint drop at L = p / 2.
- About 42 VDD straps cross the eight rows, so each net has about 336 feed
  points at about 0.85 mA each.

The other half of the top's share covers M6, the V6 and V5 arrays down to
the slices' M5 straps and the rails of the top's own cells. The first drop
analysis of the routed top replaces these figures.

Cell budget
-----------

Synthesized cells are listed by unit, and the cells added after synthesis
(clock tree, hold, port buffers, repeaters and repair) on a line of their
own.

=====  =============================================================  =====
Level  Unit                                                           Cells
=====  =============================================================  =====
slice  park assembly and compaction (two-word accumulator)            4,500
slice  merge pipeline with hold and same-tag bypass                   4,000
slice  tag table (state and pending count per record, gated entries)  4,200
slice  free-record FIFO (256 x 8 flops, read multiplexer, pointers)   3,600
slice  bank arbiter and SRAM multiplexers                             4,500
slice  dispatch reader with two record buffers                        4,500
slice  placed additions                                               3,000
top    park crossbar, allocator, refusal, configuration decoder       4,600
top    dispatch crossbar, dispatcher, credit counters                 4,800
top    response steering, per-slice queues, ready queue               2,300
top    pass-through and reset synchronisers                           600
top    placed additions (about 2,950 port buffers among them)         5,700
=====  =============================================================  =====

By this estimate a slice is about 25,300 cells after synthesis and 28,300
placed, and the top about 18,000 placed, so the placed engine would be about
131,000 cells, 11% above the specification's figure of about 118,000. The
estimate counts the free-record FIFO in flip-flops, which release-order
allocation needs, and the port buffers and scan hold cells. Synthesis of
each unit replaces these rows, and the placed count of each level is then
checked against the specification's figure.

SLVT cells stay at or below 28% of each level's cells, the specification's
limit for the cluster's leakage budget. Flops and clock buffers are RVT.
Synthesis starts with RVT and LVT, repair may pick SLVT, and after routing
we swap SLVT cells with positive slack back to LVT, which needs no new
routing. Our own script counts the share on the final netlist of each level
and each revision.

Scan
----

All flops are SDFH scan flops. SDFHx1 has only QN, so a chain inverts
at each flop, and the shift test follows the polarity of each chain. Chains
never mix clocks. They are stitched by location after the first global
placement, in clock-leaf order to keep shift hold cells few.

- Each slice has 8 chains of about 860 flops.
- The top has 8 ``clk`` chains of about 530 flops and 2 ``pb_clk`` chains of
  288 flops, one in each strip.
- The top's ``scan_in`` and ``scan_out`` bits map to chains as the
  interface gives. A slice's chains pass through the top to their own top ports, so no
  chain crosses a boundary and none needs a lockup latch.

A load takes about 860 shift cycles, 8.6 us at 100 MHz.

ECO readiness
-------------

The slice takes one functional ECO after the base closes. A park write that
has lost its payload bank four cycles running wins the next one, through a
loss counter per bank in the arbiter, about 80 gates and ten flops. The ECO
may add at most 150 cells and move at most 400, and the clock tree and the
macros stay frozen. The base prepares for it as follows:

- Each requester of a bank holds its request until granted. Merges and
  dispatch reads take turns winning their collisions, so the merge hold and
  the dispatch-reader hold both run in the base, and the ECO only changes
  the grant terms.
- A dispatch read is granted all its banks or none, so a forced park win
  refuses it cleanly.
- The bank arbiter is a module of its own, and synthesis keeps its register
  names, so the changed registers' input cones can be copied into the
  routed database by name.
- The arbiter and the SRAM address multiplexers stand in the middle of the
  channel, whose rows are about a third full, so the new cells find sites
  without moving many neighbours.
- The clock-tree leaves beside the arbiter keep room for about ten more
  sinks. The ECO's flops join the nearest leaf and the nearest scan chain.

One point of the ECO is open. Its forced park win can refuse a dispatch read
that has just lost to a merge, which adds a second gap to a record's stream
and brings the worst back-to-back dispatch above to 13 cycles. The ECO's run
of ``+test=dispatch`` on the patched RTL measures it.
