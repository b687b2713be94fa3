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

The sizes were first estimated before synthesis. Where a run has since
measured a figure, the measured figure is given with the run that made it,
and the derivation is kept. Runs are named by their label in the run table
(S1 to S4, T1 to T13, B1, B2, F1 to F3, G1 to G3) or, for the whole
sign-off runs, by their folders. ``full_cqe_slice`` and ``full_cqe_top`` are
the runs G1 and G3, both SIGNOFF PASS. The first whole run of the top, which
failed, is described in *First sign-off of the top*. Power and SRAM timing
rest on the SRAMs' placeholder views and stay estimates.

Slice floorplan
---------------

We size the slice from its cell area and the specification's 53%
utilization, counted as cells, taps and macros over the core box. The
floorplan script takes the cell area of the synthesized scan netlist, adds
12% for the clock tree, hold and port buffers and repair, and divides cells
and macros by 0.53.

=====================================================  ==========
Item                                                   Area (um2)
=====================================================  ==========
scan netlist after the scan swap (run S4's netlist)    2,993
growth in placement and repair (12%)                   359
payload SRAMs, 4 x (16.72 x 84 um)                     5,618
header SRAM, 16.72 x 42 um                             702
total                                                  9,672
=====================================================  ==========

At 53% the core is 9,672 / 0.53 = 18,250 um2. Its height is set by the
top's outline: a 2:1 top needs a slice of about 102 x 183 um
(runs/011_wide_slice.rst). Each column holds two payload banks with a gap
of 1.08 um over a pocket of 48 rows (12.96 um) along the south edge, so the
core is 675 rows high (182.25 um) and 18,250 / 182.25 = 100.1 um wide,
which rounds up to 1,856 sites (100.224 um).

==========================================  ================  ==============
Figure                                      Measured          Run
==========================================  ================  ==============
core                                        100.224 x 182.25  W4 onward
die                                         101.304 x 183.33  full_cqe_slice
cells, taps and macros over the core box    52.1%             make check-floorplan
==========================================  ================  ==============

Sizes are in um. Sign-off's ``utilisation_pct`` takes the core as the
rows' extent, which leaves out the macros, so it does not measure the 53%
as we define it.

- The die's margin of 0.54 um around the core holds an M4 and M5 supply
  ring.
- Banks 0 and 1 stand in the west column and banks 2 and 3 in the east
  column, the lower pair on the south pocket. Bank 0 is the lower west
  bank, near the park pins.
- The header SRAM stands at the north end of the central channel, half way
  between the columns. In the middle of the channel it split the vertical
  buses between the bank pairs, and at the south end it took the rows of
  the compaction and write multiplexers (runs/011_wide_slice.rst).
- Each SRAM has all its pins on its own west edge on M4. The west-column
  banks and the header are mirrored (MY), so the banks face the central
  channel and the header faces the dispatch side.
- The south pocket runs under both columns and holds the port registers
  and the dispatch beat register.
- Compaction and the bank write multiplexers sit at the channel's south end.
  The merge pipeline and the bank arbiter sit in the middle, beside the pins
  of the banks they drive.
- Routing uses M2 to M5. The supply grid has M1 and M2 rails and M5 straps
  over the macros too, and the M5 straps are the slice's supply pins.

The central channel is 100.224 - 2 x 16.72 = 66.78 um wide, with 62.78 um
of rows inside the 2 um macro halos, narrowed to two lanes of about 21 um
beside the header SRAM in its north 42 um. The placed cells fill about a
quarter of the channel's rows, so its width is set by wires, not cells.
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
dispatch beat bus (128) and about 50 address, enable and grant signals, and
above the upper banks' south end also the header's 139. The 66.78 um
channel offers about 1,060 M5 tracks after the straps and about 860 M3
tracks, so the count uses about a third of the vertical capacity. A count
of this kind predicts congestion poorly, so the channel was judged by a
quick global route of the placement instead, as "Is Probabilistic
Congestion Estimation Worthwhile?" concludes (Discussion and Conclusion).
Run W4 had no overflow, with its busiest spot at 98%.

The slice has 359 signal pins, all on the south edge on M3, over the pocket
between the core's ends less the 2 um halo, 96.22 um or one pin every
0.27 um. Park pins take the west 42% of that span, dispatch pins (requests
included) the east 42%, and clock, reset, scan, response and ready pins the
part between them.

Top floorplan
-------------

The four slices stand in a row in the same orientation (R0). The top is
made of these regions:

- Slices at x = 0.54, 113.832, 227.124 and 340.416 um, with channels of
  11.988 um (222 sites), inside the specification's limit of 12 um.
- A south strip of 48.06 um (178 rows) under the slices, holding the core
  pin registers and both crossbars, with the second ``pb_clk`` stage fenced
  into its top rows during global placement.
- An east column of 28 um holding the response pin registers, steering and
  per-slice response queues, the dispatcher, the configuration decoder and
  the ready-queue SRAMs. The SRAMs (8.36 x 42 um) stack at the column's north
  end, flush with the core's east edge and with their pins facing west. The
  logic fills the 16 um of rows between the south strip and the lowest
  SRAM, the lane beside the SRAMs and the column's part of the south strip,
  next to the response pins.
- A north strip of 4.32 um (16 rows, of which the slices' 2 um halo takes
  the lowest) holding the first ``pb_clk`` stage and its wire drivers beside
  the ``pb_in`` pins. With 12 rows, the drivers left the stage at 47% of its
  free area, over the placement density of 0.45, and global placement did
  not converge.

The fences of the two stages and of the east column hold their members
during global placement only. The detailed placer keeps every cell that is
not a fence's member out of a fence, inclusive or not, so with the fences
kept, the tree's leaf buffers and the repair buffers of the east column and
the north strip stood up to 100 um away in the channel beside ``u_slice3``
(run ``top_check3``, read on its extracted wires).

The core is 469.26 x 235.71 um and the die 470.34 x 236.79 um
(``full_cqe_top``), a ratio of 1.99:1 for the specification's about 2:1.
With the first slice of 87.156 x 213.30 um the die was 413.748 x 266.76 um,
1.55:1 (runs/004_top_south_strip.rst and runs/011_wide_slice.rst). Routing uses M2 to M7. Rows shorter than 14 um (the 8 um rows
between the slices' halos) get taps from our own tap script, because the
stock command skips them.

The plan had a 20.25 um south strip, sized from about 1,400 crossbar wires
along it. Placements T1 to T6 showed that the crossbars need more, because
about 1,500 crossbar nets cross the middle of the strip. Each core's park
beat must reach every slice and each slice's dispatch beat every core, so
the nets of the west cores cross to the east slices and back, and the pin
access of the crossbar cells needs M2 and M4 inside the strip even where the
long wires use M6 over the slices (*Top south strip*).

=========  ==================================  ======================
Strip      Quick global route, tracks over     Setup at placement
=========  ==================================  ======================
20 um      229,000                             -707 ps
30 um      42,000                              not judged
40 um      5,000                               not judged
48 um      1,600                               -95 ps
=========  ==================================  ======================

With 48 um, F2 routed with no violations. The strip keeps 48 um, and the
2:1 outline comes from a wider, shorter slice instead.

=====  =====  =======  =======================================================
Edge   Pins   Layers   Ports
=====  =====  =======  =======================================================
south  2,481  M3, M5   8 core groups of 274 (park 142, dispatch 131, credit 1)
                       with 36 ``pb_out`` bits each, ``clk``
east   97     M4, M6   ``resp_*`` (2 ports of 48, ``resp_err``)
north  376    M3, M5   ``pb_in`` (M5), ``pb_clk``, ``rst_n``, ``pb_rst_n``,
                       ``scan_en``, ``scan_in``, ``scan_out``
total  2,954
=====  =====  =======  =======================================================

- Core groups run west to east in core order under the slices, 54.4 um
  each, with the pin placer ordering pins inside a group. A gap of 6 um
  between cores 3 and 4 holds ``clk``.
- ``clk`` sits in the middle of the south edge, under the channel between
  ``u_slice1`` and ``u_slice2``. At the south-east corner, where it stood
  until run ``top_check3``, the farthest registers lay 650 um away, and the
  port registers' mean clock latency at SS was 681 ps in that run against
  538 ps in the first top's ``full_cqe_top``. On the 470 um top it is
  607 ps.
- ``pb_in`` bit i stands on the north edge at a fixed pitch of 1.584 um, in
  ascending order from west to east. Each core group carries its eighth of
  ``pb_out``, so the bus crosses the slices once, from strip to strip.
- Response pins sit in the south 78 um of the east edge.

Clocks
------

``clk`` (1000 ps) enters in the middle of the south edge. The tree builder
balances the top's registers, and the clock pins of the slices and of the
ready-queue SRAMs are taken off before it runs. Each is then driven by a
buffer of its own beside the pin, fed from the branch of the register tree
whose arrival puts the pin ahead of the registers' mean by the slice's tree
latency from its timing view, or by 40 ps for an SRAM (below). The top's
boundary registers and the slice's port registers then see the same mean
arrival. The feed from the branch runs through BUFx12f repeaters every
60 um, and a branch that leaves more than 60 ps of slew at the buffer is
refused. Hung straight on the root net, ``u_slice0``'s buffer took 365 ps
of slew from a driver 330 um away (run ``top_check3``). Port registers far
from the mean move to a nearby leaf under the same gate, and leaf nets with
slow edges are split.

Inside the slice the register tree serves 5,765 flops (``full_cqe_slice``)
and 540 clock gates. The five SRAM clock pins get their own early branch of that tree,
because of hold into the SRAMs. The SRAM's hold constraint is 50 ps, 55 ps
with the 10% derate on typical-only instances and 63 ps with the 8 ps hold
uncertainty. A scan flop's clock-to-QN at the fast corner is 33 to 45 ps at
small loads (32 to 43 ps with the 5% early derate), so each of the slice's
626 SRAM inputs would be 20 to 31 ps short, at two to five buffers each. The
tree builder aims the early branch 40 ps before the mean register arrival
at the slow corner, so at the fast corner it leads by less, and the hold
at the SRAM inputs is judged by sign-off at FF (+5.7 ps worst in the slice,
``full_cqe_slice``). In the slice of 101 x 183 um the five branches landed
within 15 ps of their aim. The lead adds to the slack of the read paths. The ready-queue SRAMs at the top get the same kind of branch.

Clock gates are ``cqe_clock_gate`` with the test enable tied to
``scan_en``, so gated branches run in shift mode. The slice gates each
tag-table entry, each free-FIFO entry, each record buffer and the park
accumulator. Synthesis gives every gate ICGx1, and before the tree is built
each gate is sized to drive its registers directly: ICGx1 up to 4 loads,
ICGx2 up to 6, ICGx3 up to 10 and ICGx4 above, all LVT. The tree itself is
built from LVT buffers of x4 to x16f.

Tree depth and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

The slice has 5,765 registers behind 540 gates, 305 of them ungated. Of the
gates, 513 drive 5 or 8 registers (tag table and free FIFO) and the rest 32
to 129. In release 1.0 each small ICGx1 got two buffers behind it to meet
the leaves' 37.5 ps slew, 797 tree buffers in all, and the gated branches
set a depth of 7 to 9 stages and 313 ps of insertion at SS
(``full_cqe_slice``). Sized gates need no buffer below them, so the tree
runs over about 850 sinks (gates and ungated registers) in 101 x 183 um. At
up to 40 sinks a leaf that is about 25 leaves, five binary levels, the root
buffer and the gate: seven stages of about 30 ps at SS, or about 210 ps plus
the drive of the clock pin, and under 300 tree buffers.

The top's registers must not see the clock before the slices' registers,
which lie one slice latency behind the slice's clock pin. The slice pins
stand 100 to 230 um from the clock's entry in the middle of the south edge,
and their feeds need one to three repeaters, so the top's registers cannot
arrive earlier than about 100 ps plus the slice's latency after the root.
With a slice of about 230 ps that is about 330 ps at SS. The top's own tree
(8,714 registers, 84 gates) in leaves of up to 50 sinks within 70 um has
about 170 leaves, eight binary levels and the gate, about 330 to 380 ps.
Both bounds meet near 350 to 400 ps at SS, against 543 ps in 1.0. At FF the
insertion is about 0.55 of that at SS, so the 5% derates on the input ports'
reference and their registers cost about 20 ps a bit, against about 30.

The boundary paths bound how far a slice may stand from the top's
registers. In 1.0 the tightest was hold out of the slices, +13.6 ps at FF
(runs/016_model_comparison.rst), about 25 ps at SS, while setup out of the
slices kept +107 ps. A slice pin is therefore kept within 8 ps early and
30 ps late of its aim at SS on the estimate: early pins get trim buffers,
also after the last pin is hung, since hanging the slices and SRAMs moves
the top registers' mean by up to 36 ps.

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
slice beat ports           250 ps   720 ps  slice port register near the pin
other slice ports          400 ps   570 ps  slice port register near the pin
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

Each first-stage flop drives its wire through a BUFx12f beside it in the
north strip. Driven by the flop's QN, the longest wires (260 to 430 um with
their scan links) reached 322 to 440 ps of slew at SS against 320 ps (run
``top_check3``).

Other two-pin nets whose ends lie 150 um or more apart north to south get a
repeater half way, which legalization moves into a channel. Among them are
the slices' scan chains to and from the north edge, which run on
neighbouring M7 tracks. Sign-off's extraction puts most of such a wire's
coupling at the far end of its run, and read up to 392 ps of slew at SS
before the repeaters (run ``full2_top``).

Slice ports are registered on both sides of the boundary, and we split the
970 ps of a boundary path as 250 ps outside the slice and 720 ps inside for
the park and dispatch beats, whose top registers stand in the strip under
the slice, and as 400 ps outside and 570 ps inside for every other slice
port. The longest outside paths run about 420 um between the east column and
``u_slice0`` (the dispatcher's request register, the response queue outputs
and the ready-queue staging registers). With about 90 ps of clock-to-output
and 300 ps of repeated M6 wire at the slow corner they use about 390 ps of
their 400 ps. These budgets go into the slice's own constraints and are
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
most about 63 merges, so we estimated at least 1,937. The workload run
measured 1,957 in both ``full_cqe_slice`` and ``full_cqe_top``. Park writes and header
reads lose to merges and cost nothing. A run with random slice targets
prints the same figure for information, since head-of-line blocking at full
load lowers it. It measured 1,669 in both runs.

Dispatch latency
----------------

*Bestla-CQE interface* ("Ready queue and dispatch") bounds the time from a
tag at the ready-queue head to its first beat at a core's port at 12 cycles,
under the condition that it gives there. For an idle slice we budget one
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

The idle path is 6 cycles, 7 with the header wait. The slice requests the
live banks straight from the header SRAM's read data, in the cycle in which
that data arrives, and sends the header beat from the same data. The first
register beat follows a cycle later straight from the bank's read data
while the reader fills the record buffer, so a record streams without a gap
unless its bank read was refused. A refused dispatch read wins the next
collision, so a record has at most one gap. The path from the header SRAM
through the bank arbiter into the merge pipeline's clock gates is the
slice's longest through an SRAM (``runs/015_head_latency.rst``).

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
no cycle to spare in its worst case. The dispatcher reads the crossbar's
header-sent and queued-binding registers in the cycle of its pop, so it
sees a header one cycle after the beat left the slice. The bench checks
each dispatch in the form given in the interface, and assertions in the
RTL time every tag from the head (``doc/verification.rst``, Assertions in
the RTL). The worst in the twelve bench runs is 12 cycles in both
revisions (``runs/015_head_latency.rst``).

Power and IR drop
-----------------

The specification gives each SRAM's power as 4 mW (256x128), 2.5 mW
(256x64) and 1.5 mW (256x32). Sign-off adds these to the placeholder power
of the SRAMs' Liberty views, 1.345 pJ on each clock edge (2.69 mW at 1 GHz)
and 129 uW of leakage for each size. Before the workload run we assumed
0.4 uW per placed cell at 1 GHz for logic. The measured figures come from
the workload's activity at the typical corner, without glitch power.

=====================================  ========  ========  ==================
Item (mW)                              Estimate  Measured  Run
=====================================  ========  ========  ==================
slice SRAMs, 4 x 6.82 + 5.32           32.6      32.8      ``full_cqe_slice``
slice logic                            11.3      5.1       ``full_cqe_slice``
slice                                  43.9      37.9      ``full_cqe_slice``
ready-queue SRAMs, 4 x 4.32            17.3      17.3      ``full_cqe_top``
top's own logic                        7.2       13.0      ``full_cqe_top``
engine, four slices and the top        200       181.9     ``full_cqe_top``
=====================================  ========  ========  ==================

The slice's figures come from the slice's own bench and the top's from the
top's workload, both in the release runs, and the slice's logic and the
top's own logic are the totals less the SRAMs' shares. The engine draws
181.9 mW, or 260 mA at the 0.7 V of the typical corner
that the power and drop checks use.

The specification's 3% static IR drop is split as 1.0% inside the slice and
2.0% at the top, 7 mV and 14 mV at 0.7 V. The slice is judged fed over its
M5 straps, so its share covers the vias and rails below them. Its largest
load is a payload bank's 9.7 mA, which enters through about 760 V4 via
points. At the platform's 11.8 ohm a cut, we estimated 0.15 mV there. The
drop check of ``full_cqe_slice``, fed at the 49 M5 pin shapes of each net,
measured 0.118% (0.83 mV) on VDD at the clock buffer of payload bank 0
and 0.101% on VSS, far inside the slice's share.

The top is to be fed where the cluster's M8 rails cross its M7 straps, and
we derive the rails' pitch as follows:

- Current density is highest over a payload bank,
  6.82 mW / 0.7 V / (16.72 x 84 um2) = 6.9 uA/um2.
- M7 has 0.40 ohm per square (12.5 ohm/um at 0.032 um), so a 0.544 um strap
  has 0.74 ohm/um.
- We take one VDD strap every 10.88 um, a band 10.88 um wide,
  i = 6.9 uA/um2 x 10.88 um = 75 uA per um of strap. The grid has one
  every 2.7 um, so this bound is conservative by about a factor of two.
- Between two feed rows p apart the strap drops i x r x p^2 / 8. Giving it
  half of the top's 14 mV, p <= sqrt(8 x 7 mV / (75 uA/um x 0.74 ohm/um)) =
  31.8 um.
- Over the height of 236.79 um this takes at least eight feed rows. The
  first stands 14.04 um from the south edge, where a strap end fed from one
  side drops i x r x L^2 / 2, which equals the midpoint drop at L = p / 2.
- The top row stands over the north strip. There the top's own M7 straps
  are stubs 3.6 um long between the north edge and the slices' macro grid,
  whose M7 straps end 4.9 um short of them, so the strip reaches the slices'
  straps only through its one M6 pair and the M7 of the channels. Fed from
  a row 15 um south of it, the strip dropped 25 mV (3.57%) at its west end,
  87 um from the first channel, and 8 to 9 mV elsewhere (run
  ``full2_top``, first floorplan). Nine rows from 14.04 um to 235.64 um
  are 27.7 um apart, inside the 31.8 um above. The last must cross both
  nets' M7 stubs over the north strip, VDD from 233.86 um and VSS only
  from 235.47 um. At 234.04 um it crossed the VDD stubs alone, and the
  strip's VSS, fed 104 um away through its one M6 strap, dropped 26.9 mV
  (3.85%) at its west end (runs/011_wide_slice.rst).
- Every M7 strap of either net that crosses a row is fed there: 3,126
  points in all. ``make feed-points`` writes them from the routed
  grid into ``signoff/cqe_top.toml`` (``scripts/feed_points.py``), and
  ``make feed-points-check`` fails if the configuration no longer matches
  the grid.

The other half of the top's share covers M6, the V6 and V5 arrays down to
the slices' M5 straps and the rails of the top's own cells. The first
whole run of the top fed each net at its 38 M7 pin shapes, not at feed
rows, and measured 42.4% on VDD and 39.8% on VSS at the ready-queue SRAMs,
whose supply pins were poorly joined to the top's grid. Nine rows 29.7 um
apart then gave 2.05% (``topclose_check``), and 3.57% once the north strip
held the pass-through drivers (``full2_top``). With ten rows, the first
top's ``full_cqe_top`` measured 0.55% on VDD and 0.74% on VSS, both at
``u_slice0``. On the 470 um top the nine rows 27.7 um apart give 1.43% on
VDD and 1.57% on VSS, both at ``u_slice0`` (run ``top_ir_try``): each
slice's current is drawn on one row at its mid-height, which now lies 11 to
16.5 um from the nearest feed row against 2 um before
(runs/013_layout_analysis.rst).

Cell budget
-----------

The estimate before synthesis put a slice at about 25,300 cells after
synthesis and 28,300 placed, and the top at about 18,000 placed, 131,000
cells for the engine. The first synthesis (*First synthesis of both
levels*) found the slice's control logic far smaller, because every bank
has one writer at a time and the lane rotation is shared, and the top
larger, because each QN-only flop brings an inverter and each 2:1
multiplexer maps to two or three cells.

=====  ==========================================  ======  ==========
Level  Unit                                        Plan    First
                                                           synthesis
=====  ==========================================  ======  ==========
slice  park assembly and compaction                4,500   1,339
slice  merge pipeline                              4,000   1,099
slice  tag table, free-record FIFO, completion     7,800   6,701
       queue
slice  bank arbiter and SRAM multiplexers          4,500   603
slice  dispatch reader with two record buffers     4,500   2,238
slice  port registers                                      1,493
top    park ports, park crossbar, allocator,       4,600   9,662
       configuration decoder
top    dispatch crossbar, dispatcher               4,800   7,956
top    response steering, ready queue              2,300   3,651
top    pass-through and reset                      600     1,455
=====  ==========================================  ======  ==========

The RTL changes that followed (*RTL changes from the first synthesis*)
moved the totals to the figures of the sign-off runs. Release 1.1 changed
only the layouts:

=======  ===========  ==============  ==============  ========================
Level    Synthesized  Placed 1.0      Placed 1.1      Run
=======  ===========  ==============  ==============  ========================
slice    13,201       16,360          15,270          ``full_cqe_slice``
top      28,188       44,287          40,889          ``full_cqe_top``
engine   80,992       109,727         101,969         four slices and the top
=======  ===========  ==============  ==============  ========================

The placed engine is 101,969 cells, 14% below the specification's figure of
about 118,000. No logic is added to reach a size, and ``CONTEXT_REGS``
already has the largest value that the specification accepts. In release
1.0, about 3,600 of the top's added cells were hold buffers on the core
input ports, where the zero minimum input delay counts from the mean clock
arrival and the 5% derates on about 300 ps of insertion cost about 30 ps a
bit, and about 2,300 more were on scan links between clock-gate branches
(``runs/018_baseline_1_0.rst``). Release 1.1 orders the chains by clock
gate, repairs hold from global routes on and keeps 6 ps of hold margin at
the top in place of 8, which left 3,081 hold cells, 2,885 of them at the
input ports (``runs/021_area_and_power.rst``).

SLVT cells stay at or below 28% of each level's cells, the specification's
limit for the cluster's leakage budget. Flops are RVT, clock gates and tree buffers LVT.
Synthesis starts with RVT and LVT, repair may pick SLVT, and after routing
we swap SLVT cells with positive slack back to LVT, which needs no new
routing. Our own script (``make targets``) counts the share on the final
layout of each level, and found no SLVT cell at either level.

Scan
----

All flops are SDFH scan flops. SDFHx1 has only QN, so a chain inverts
at each flop, and the shift test follows the polarity of each chain. Chains
never mix clocks. They are stitched after the first global
placement, the flops of one clock gate in a run and the gates in rows by the
centre of their flops, with ungated flops grouped by 30 um tiles. A link
between two gates' branches sees the skew between them, which in 1.0's
place-only order took 2,317 hold cells at the top.

- Each slice has 8 chains.
- The top has 8 ``clk`` chains and 2 ``pb_clk`` chains, one in each strip.
- The top's ``scan_in`` and ``scan_out`` bits map to chains as the
  interface gives. A slice's chains pass through the top to their own top ports, so no
  chain crosses a boundary and none needs a lockup latch.

The length of each chain and the time of a load at 100 MHz are given in
*Bestla-CQE integration notes*, section "Scan".

ECO: park write priority
------------------------

The slice takes one functional ECO after the base closes. A park write that
has lost its payload bank four cycles running wins the next one, through a
loss count per bank in the arbiter (*Bestla-CQE interface*, "ECO revision:
park write priority"). The ECO may add at most 150 cells and move at most
400, and the clock tree and the macros stay frozen. The base prepared for it
as follows:

- Each requester of a bank holds its request until granted. Merges and
  dispatch reads take turns winning their collisions, so the merge hold and
  the dispatch-reader hold both run in the base, and the ECO only changes
  the grant terms.
- A dispatch read is granted all its banks or none, so a forced park win
  refuses it cleanly.
- The bank arbiter is a module of its own and synthesis keeps its register
  names, so its ports and registers can be found in the routed database.
- The arbiter stands in the middle of the channel, whose rows are about a
  third full, so the new cells find sites beside it.

A forced park win could refuse a dispatch read that has just lost to a
merge, which would give a record two gaps and the worst back-to-back
dispatch 13 cycles. Two tie rules prevent it: a read refused by an urgent
park write wins the next collision, and a read wins its collision in the
cycle before a park write on one of its banks turns urgent. A record then
streams with at most one gap, and the 12-cycle bound holds as derived above.

The RTL change is ``eco/park_priority_rtl.patch``. Synthesized, the arbiter
grows from 603 to 672 cells. In the routed base slice the edit of
``flow/cqe_slice/eco.tcl`` makes it with 80 cells:

- twelve scan flops for the four counts, with their next-state logic; a
  bank's refusal is formed from the masked requests and the turn, so the old
  grant logic stays out of the counters' paths;
- masks on the merge request and on each bank's dispatch request, which
  clear them while an urgent park write holds their bank, so that the old
  grant logic grants the park write;
- new next-state logic for the turn register, whose old logic is removed,
  and the turn that the grant logic reads passes through the second tie
  rule.

The ports are found by name in a hierarchical netlist of the base synthesis,
run again with the same inputs, and checked against the routed database:
each port's driver and readers must be those that synthesis connected, up to
added buffers and swapped inputs. The new flops join the leaf of the turn
register and its scan chain, just ahead of it. The nearest leaves belong
partly to the SRAMs' early branch, which is clocked about 90 ps before the
arbiter's leaf, and counters there missed hold by 52 ps in the shift chain.
Fill makes way around the new cells, every other cell is locked while they
are legalized, and only the changed nets are routed again. One round of
repair on the extracted wires then gives 30 ps of setup margin, which took
two cells to LVT. ``runs/010_eco.rst`` has the runs and figures.


Spare cells
-----------

Release 1.2 places spare cells at both levels, so that late functional
changes can be made in metal alone. The first such change is at the top,
the configuration fields (section "ECO: configuration fields in metal"),
and it was mapped on trial onto spares before the islands were sized: it
takes 226 gates within about 20 um of the configuration decoder, 96 of them
``AO22`` muxes. The decoder's islands and the mix were sized from that.

Spares stand in islands of one fixed mix. Every island holds 27 cells:

=====================================  =====  ==================================
Cell                                   Count  Use
=====================================  =====  ==================================
``NAND2x1`` (LVT)                      4      AND and OR trees
``NOR2x1`` (LVT)                       4      AND and OR trees
``INVx1`` (LVT)                        4      polarity, mux select
``AO21x1`` (LVT)                       1      priority terms
``AO22x1`` (LVT)                       8      AND-OR terms, 2:1 mux with an
                                              inverter on the select
``OA21x2`` (LVT)                       1      OR-AND terms
``OA22x2`` (LVT)                       1      OR-AND terms
``SDFHx1`` (RVT)                       2      registers, scan flop as swapped
                                              from synthesis's ``DFFHQNx1``
``TIELOx1``, ``TIEHIx1``               1, 1   the island's inputs
=====================================  =====  ==================================

The ASAP7 library has no multiplexer cell, so a 2:1 mux is an ``AO22`` with
an ``INV`` on its select. Gates are LVT because a threshold cannot be
swapped in a metal-only change and the decoder's paths cross the die. An
island is 11.4 um of cells in four rows of 3.6 um. Gate inputs are tied to the
island's two tie cells, every other cell to the high one, and gate outputs
stay open. Gates and tie cells are dont_touch. The flops are not, because
the tree builder stops on a dont_touch sink.

Instances are named ``eco_spare_<unit>_<island>_<cell>_<copy>``. The
crossbars and response queues already hold about 1,550 ``spare_*`` registers
and 12 ``u_spare_gate`` clock gates, so the prefix ``eco_spare_`` was chosen
because no RTL name contains it: ``grep -r eco_spare rtl/`` and the
synthesized netlists of both levels find nothing. ``flow/common/spares.tcl``
also stops before adding a cell if any instance of the design holds the
prefix (``tests/cases/spares_prefix_taken``).

Placement
~~~~~~~~~

``flow/common/spares.tcl`` runs in the placement stage after global
placement and before the scan chains are stitched. It finds each unit by its
instance-name pattern in the level's setup, takes the unit's cells in order
along its longer side, cuts them into equal shares and anchors one island at
the median of each share. Dense parts of a unit get more islands this way.
Each island then takes the emptiest 4 x 4 um square within 10 um of its
anchor, on a map of cell area in 2 um bins. On the unit's median itself,
legalization pushed the slice's merge cells apart and cost 23 ps of setup at
placement. Macros are kept out, and at the top each slice is widened by
6 um, so that no island stands over a slice or in the 12 um channels
between them.

=====  ==========================  ================================  =======
Level  Unit                        Pattern                           Islands
=====  ==========================  ================================  =======
slice  bank arbiter                ``u_arbiter.``                    3
slice  merge pipeline              ``u_merge.``                      3
slice  park assembly               ``u_park.``                       1
slice  dispatch reader             ``u_dispatch.``                   1
slice  tag table                   ``u_tag_table.``                  1
slice  free-record FIFO            ``u_free_list.``                  1
top    configuration decoder       ``u_config_decoder.``             14
top    park ports                  ``g_core[c].u_park_port.``        1 each
top    dispatcher                  ``u_dispatcher.``                 2
top    ready queue                 ``u_ready_queue.``                1
top    response steering           ``u_response_steering.``          2
top    dispatch crossbar           ``u_dispatch_crossbar.``          2
top    park crossbar               ``u_park_crossbar.``              1
=====  ==========================  ================================  =======

=====  =======  =====  =====  =====  =====  ======================
Level  Islands  Cells  Gates  Flops  Ties   Share of synthesized
                                            cells
=====  =======  =====  =====  =====  =====  ======================
slice  10       270    230    20     20     1.7% of 13,206
top    30       810    690    60     60     2.4% of 28,196
=====  =======  =====  =====  =====  =====  ======================

The top's share is above the 2% planned because of the decoder's 14
islands: 322 gates, of which the configuration-field change takes 226 (96 of
the 112 ``AO22``), leaving 96 near the decoder for a later change. At the
top the decoder's islands stand at the south end of the east column and in
the east end of the strip below it, the park ports' islands in the south
strip near their ports' cells, and the crossbars' islands along the strip.
Mapping the change next to the decoder, whose inputs already carry each
core's valid and both fields, needs no new wire across the die. The park
ports' islands serve a change that forms a signal at its port.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

A spare flop's ``CLK`` is joined to the engine clock's port net when it is
created, before the tree is built. The tree builder then takes it as an
ungated sink of the register tree like any other flop, and the clock stage
stops if a spare flop is left on the port's net. The flops are ``SDFH``
like every other flop, so the stitch, which runs right after, orders them
with the ungated flops of their 30 um tile and wires ``SI``, ``SE`` and the
chain link from ``QN``. A spare flop's ``D`` is tied low. A later change
rewires only ``D`` (from the tie to its logic) and adds readers to ``QN``,
which keeps driving the next flop's ``SI``. Because a spare flop has no
clock gate and no reset, a register with an enable needs an ``AO22`` mux in
front of ``D`` and a reset needs an AND term, both from the island.

A flop that a change adds to a frozen tree and chains (as in the slice's
park priority ECO) is handled differently. Its ``CLK`` joins the leaf net of
a register under the same gate, or an ungated leaf, near it and clocked
within a few ps of it, and it enters that register's chain just ahead of it:
the previous link's net goes to the new ``SI``, and the new ``QN`` feeds the
register's ``SI``. Its ``SE`` joins the nearest scan enable buffer. Adding
an ``SDFH`` flips the chain's polarity after it, which the shift test reads
from the netlist. Leaves of the SRAMs' early branch must be avoided there,
since they are clocked about 90 ps early and break hold in the shift chain.

Cost
~~~~

The base of this release against release 1.1, both built by the flow at 8
threads on one machine, from the same RTL apart from the port reset change
(cell kinds by ``scripts/cell_census.py``, timing from the flow's own
extraction; ``runs/023_spares_and_meco.rst``):

======================================  ===========  ===========  ===========  ===========
Figure                                  Slice 1.1    Slice 1.2    Top 1.1      Top 1.2
======================================  ===========  ===========  ===========  ===========
spare cells                             0            270          0            810
hold cells                              234          268          3,081        4,404
clock-tree cells                        442          299          608          781
setup repair cells                      749          743          2,409        2,719
cells and taps in all                   17,509       17,814       48,482       51,330
placed cells                            15,270       15,575       40,889       43,737
setup at SS, flow                       +164.3 ps    +150.0 ps    +65.7 ps     +25.1 ps
hold at FF, flow                        +8.2 ps      +8.8 ps      +6.2 ps      +7.2 ps
======================================  ===========  ===========  ===========  ===========

The spares' own cells take 30.8 um2 in the slice, 0.17% of its core
(18,266 um2), and 92.3 um2 at the top; with the spares the slice's
utilization stayed at 52.7% in sign-off against the 53% target, outlines
unchanged. Their gates are LVT, so that a change made of them can meet
timing. At TT the slice's spares leak 0.18 uW and draw 24.5 uW in all, the
top's 0.54 uW and 73.4 uW, nearly all of it in the spare flops' clock pins
(``scripts/spare_cost.py`` on the release 1.2 run,
``runs/025_release_1_2.rst``). At the top the
hold cells rose by 1,323 with the spares and the four root buffers; no run
has isolated the cause, which stays open.

Global routes were judged before any routing with the first mix (16 gates
an island, 24 islands at the top), from one floorplan and one global
placement a pair, at four threads: the slice's quick global route at
placement had 7 gcells over capacity with spares against 10 without, and
its routing stage's global route 10 against 13, at 52.3% utilization
against 52.2%. The top's quick global route had 6,227 gcells over against
5,774, 6,220 and 5,771 of them in the south strip, where the crossbars
converge; the spares added 1% to 8% to its overflow on either kind of
slice view, and the top routed clean with the final mix.

On the routed slice with spares, sign-off's ``structure``, ``equiv`` and
``rtl`` checks pass with no entry for the spares. The equivalence jobs of
the project take the spare flops, whose tied ``D`` has no partner in the
reference, off the netlist copy and tie their outputs low
(``tools/eqcheck/remove_spare_flops.tcl``).

.. figure:: images/spares_cqe_slice.png
   :width: 40%

   Spare islands (red) in the placed slice.

.. figure:: images/spares_cqe_top.png
   :width: 100%

   Spare islands (red) in the placed top.

ECO: configuration fields in metal
----------------------------------

The third revision, ``cqe_top_meco``, changes the top's configuration decoder
(*Bestla-CQE interface*, "ECO revision: configuration fields") once the base
layers are frozen, in metal alone. It is the routed base top with the change
built from its spare cells, and its slices are the park write priority
slices. Sign-off judges it with the base top's limits and a ``[frozen]``
table against the base top's routed DEF: ``base_layers``, ``placement``,
``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline`` kept, M6
and M7 with their vias held under ``layers``, and goals of zero on cells
added, removed, resized and moved.

Mapping
~~~~~~~

Each mask register gets new next-state logic. A core's select is its CONFIG
valid ANDed with the OR of its field for that mask, and the logic works on
its complement ``sel_n``: for the 4-bit slice field two NOR gates and an
``AO21`` (``sel_n = NOR(f16, f17) & NOR(f18, f19) | !valid``), for the 8-bit
dispatch field four NOR gates, two two-input ANDs and an ``AO21``. Bit b of
a mask is then a tree of 2:1 muxes, the higher core of each pair first,
then pairs of pairs, then the two halves, so that the highest core with a
nonzero field wins. A pair is ``sel(h) & f(h) | sel_n(h) & f(l)``. The
upper core's valid would serve for ``sel(h)`` in the first term, since a
set field bit makes the field nonzero, but the valid nets already fan out
far, so the upper cores get a select of their own (an ``OA21`` of the field
ORs and the valid for dispatch, an inverter of ``sel_n`` for the slice,
whose paths are a level shorter). The
halves and the tree take the upper group's ``some`` and ``none`` terms. A
last mux takes the tree where any core is selected and the register's own
value otherwise; the engine reset enters through the mask's ``any`` and
``keep`` terms, ``any = (half_some0 | half_some1) & running`` and ``keep =
(half_none0 | in_reset) & (half_none1 | in_reset)``, and the held value is
``mask | in_reset``, so that reset loads 1 without a gate of its own. A
path from a field to a mask register passes seven gates: three to
``sel_n``, then the pair, half, tree and last muxes.

A net that reaches every bit of a mask comes from two gates (the upper
cores' ``sel_n``, the dispatch mask's upper ``some`` terms) or from an
``OA21x2`` used as an AND (the upper ``none`` terms), so that no x1 spare
drives more than seven pins. Two-input ANDs are ``OA22x2`` or ``AO22x1``
with their inputs paired. In all the change takes 249 gates (the run of
``make meco-cqe_top`` on the release 1.2 base, ``runs/024_meco_closure.rst``):

======================  =====  ==========================================
Cell                    Count  Use
======================  =====  ==========================================
``AO22x1``              114    8 for each of the 12 mask bits, ANDs
``NOR2x1``              48     field ORs
``NAND2x1``             31     ``some`` terms, dispatch field ORs, the
                               register's value held in reset
``AO21x1``              16     ``sel_n``
``OA22x2``              14     ANDs, the masks' ``keep``
``INVx1``               14     ``!valid``, slice selects, reset
``OA21x2``              12     dispatch selects, upper ``none`` terms,
                               the masks' ``any``
======================  =====  ==========================================

The first mapping, nine gates deep with a single inverter and x1 gates
driving 8 to 10 pins, missed setup by 239 ps at SS (runs/023). A chain of
eight muxes, core 0 first, takes 226 gates but eight levels. With the
decoder in the east column and no reserve, its field inputs arrived about
640 ps after the clock over 250 um of buffered wire from the park ports, and
the chain missed setup by 616 ps at SS. With the decoder placed beside the
park ports, its spares stood in the middle of the south strip, the most
crowded part of the top, and routing the change left 7,511 violations. So
the decoder stays in the east column, and placement and repair of the base
hold the paths from the park ports' registers to the mask registers to
550 ps (an ECO reserve, ``eco_reserve`` in the top's setup, a
``set_max_delay`` that only the placement, tree and routing stages apply;
views, constraints and reports read the SDC alone).

The old next-state logic stays placed with its outputs cut at the mask
registers' ``D`` pins, and the error flag's logic, which reads the raw
valids, is untouched. ``flow/cqe_top/meco.tcl`` finds the valids, the
fields and the reset where they enter the decoder, through the buffers and
inverters that layout added (the kit's clock inverters among them), by the
registers behind them. Each gate takes the nearest free spare of its kind to
the mean of the points where its inputs are found: a new net at its driving
spare, a net of the base where its branch will leave its wire, and for a
mask bit's gates its register as well. Spares within 52 um of the decoder's
centre serve, except those within 6 um of the die's edge, whose pins the
east edge's port pins shut in. In release 1.3's layout one of the islands
nearest the decoder stands at the east edge, and the change takes 114 of
the 120 ``AO22`` that serve.

Routing
~~~~~~~

``flow/common/meco.tcl`` needs none of the placement, fill or repair steps
of the park priority ECO's driver. It reads the base DEF, makes the
connections, and routes in a session of its own in which every other net is
special, its wires special wires, so that the router cannot move it. Only
the change's nets are regular there:

- new nets, from a spare's output to its readers;
- nets rerouted whole, the island tie nets that lose the inputs of the
  spares taken and the old next-state nets, now cut;
- branch nets: a net of the base that gains readers (a field, a valid, the
  reset, a mask's value) keeps its wires, and a branch joins the new
  readers to a tap, a block pin laid along the stretch of the net's own
  wire nearest to them that is clear of the net's vias (a stretch under
  twelve widths counts 5 um farther). In the routing session the tap takes
  that stretch's place, so that no other net takes it. A net may also be
  tapped on a net that carries the same value through buffers, and the new
  readers move there.
- landing taps: most fields come from the park ports on M6 and reach the
  decoder only as a stack of vias onto a dead gate's pin, with no stretch
  of M2 to M5 near it, and the first layouts tapped them 60 to 140 um
  away. Such a net may now be tapped on M5 in line with a stack's landing,
  a landing gap (0.1 um) from it and clear of every other net's M5; the
  splice draws a bridge from the landing's via to the branch's points on the
  tap, so that the branch grows out of the landing. The bridge ends a piece
  at each of those points and lays none over the branch's own wire: in
  release 1.3's layout sign-off's extractor read a branch open where its
  via lay inside the bridge, and again where the bridge lay over its wire.

The change is routed on M2 to M5. ``scripts/meco_splice.py`` then copies the
new wiring into the edited base DEF: new and rerouted nets take the session's
wires, and a branch's wires are added to its net's own. The router's check
runs on the spliced layout whole. The edit, routing, splice and check run
in passes (``MECO_PASSES``, 4): ``scripts/meco_avoid.py`` lists the spares
and taps found in the check's violations, and the next pass avoids them.
One round of repair then routes again any new net still named. The layout
is finished as the other levels are (netlist, extraction, timing). A timing
miss would be fixed only with other spares.

The masks made again are M1 to M5 and the vias V1 to V4; the cell layers,
M6, M7 and everything above stay as in the base.
