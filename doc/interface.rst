Bestla-CQE interface
====================

Bestla-CQE parks the context of a blocked task, merges lookup responses into
it and streams it back to a free core once every expected response has been
merged. This note gives what is seen at the ports of ``cqe_top`` and of the
hardened slice ``cqe_slice``, the packet formats, the configuration state and
the outcome wherever two requests meet on one address or resource. It is the
reference for the testbench and the reference model.

All engine-side ports are sampled on the rising edge of ``clk``. A valid/ready
transfer happens in a cycle in which both are high. A sender keeps valid high
and its data stable until the transfer. ``core_park_tag_valid``,
``core_park_refused`` and ``core_credit`` are single-cycle pulses with no ready.

``CONTEXT_REGS`` (package ``cqe_pkg``) is the number of context registers a
park carries. It is 16 in this revision. Every size below that depends on it is
given for 16.

Top-level ports
---------------

Per-core vectors are packed with core 0 in the least significant position
(``core_park_data[128*i +: 128]`` belongs to core i).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - engine clock, 1.0 GHz
   * - ``pb_clk``
     - in
     - 1
     -
     - packet-buffer clock, 1.2 GHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - engine reset, active low
   * - ``pb_rst_n``
     - in
     - 1
     - async
     - pass-through reset, active low
   * - ``core_park_valid``
     - in
     - 8
     - clk
     - park beat valid, one bit a core
   * - ``core_park_ready``
     - out
     - 8
     - clk
     - park beat ready
   * - ``core_park_data``
     - in
     - 8 x 128
     - clk
     - park beat
   * - ``core_park_tag_valid``
     - out
     - 8
     - clk
     - pulse: a park has been written, its tag is on ``core_park_tag``
   * - ``core_park_tag``
     - out
     - 8 x 10
     - clk
     - returned tag
   * - ``core_park_refused``
     - out
     - 8
     - clk
     - pulse: a park was discarded because no enabled slice had a free record
   * - ``core_disp_valid``
     - out
     - 8
     - clk
     - dispatch beat valid
   * - ``core_disp_ready``
     - in
     - 8
     - clk
     - dispatch beat ready
   * - ``core_disp_data``
     - out
     - 8 x 128
     - clk
     - dispatch beat
   * - ``core_disp_last``
     - out
     - 8
     - clk
     - last beat of a dispatch
   * - ``core_credit``
     - in
     - 8
     - clk
     - pulse: one more task slot on that core
   * - ``resp_valid``
     - in
     - 2
     - clk
     - response valid, one bit a port
   * - ``resp_ready``
     - out
     - 2
     - clk
     - response ready
   * - ``resp_tag``
     - in
     - 2 x 10
     - clk
     - tag of the parked task
   * - ``resp_reg``
     - in
     - 2 x 4
     - clk
     - context register number
   * - ``resp_data``
     - in
     - 2 x 32
     - clk
     - register value
   * - ``resp_err``
     - out
     - 1
     - clk
     - sticky: a response has been dropped
   * - ``pb_in``
     - in
     - 288
     - pb_clk
     - packet-buffer bus from the north
   * - ``pb_out``
     - out
     - 288
     - pb_clk
     - packet-buffer bus to the south
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 42
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 42
     -
     - scan chain outputs

Scan chains on ``scan_in``/``scan_out``: bits 8s to 8s+7 are the eight chains
of slice s, bits 32 to 39 the top's ``clk`` chains and bits 40 and 41 its
``pb_clk`` chains. In the RTL the top's own scan outputs are tied low and the
chains are stitched after placement.

Tags
----

A tag is 10 bits. Bits 9:8 give the slice and bits 7:0 the record within it.

Park packet
-----------

A park is one header beat followed by ``CONTEXT_REGS/4`` register beats (four
for 16 registers). A CONFIG packet is a single header beat.

.. list-table:: Header beat (``core_park_data``)
   :header-rows: 1

   * - Bits
     - PARK (bit 0 = 0)
     - CONFIG (bit 0 = 1)
   * - 0
     - kind, 0
     - kind, 1
   * - 15:8
     - ignored
     - dispatch enable mask, bit 8+i for core i
   * - 19:16
     - ignored
     - slice enable mask, bit 16+s for slice s
   * - 24
     - ignored
     - 1 clears ``resp_err``
   * - 68:64
     - pending count, the number of responses expected (0 to 31)
     - ignored
   * - 95:80
     - live mask, bit 80+r for register r
     - ignored
   * - 127:96
     - resume PC
     - ignored

Every other bit is ignored. Register beat b carries registers 4b to 4b+3,
register 4b+i in bits 32i+31:32i, whatever the live mask. The values of dead
registers are dropped. Mask bits at or above ``CONTEXT_REGS`` are taken as
zero.

The pending count is independent of the mask. Two responses for one register
count twice, and a count above the number of live registers is legal.

Dispatch packet
---------------

A dispatch is one header beat followed by ceil(L/4) register beats, where L is
the number of live registers. The last beat has ``core_disp_last`` high. With
L = 0 the header beat is the last one.

.. list-table:: Dispatch header beat (``core_disp_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 73:64
     - tag
   * - 95:80
     - live mask
   * - 127:96
     - resume PC
   * - others
     - zero

Register beat k carries the packed slots 4k to 4k+3, slot 4k+i in bits
32i+31:32i. Slot s holds the s-th live register in register order, with every
merged response applied. Lanes past slot L-1 in the last beat are zero.

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - State
     - Reset value
     - Written by
   * - dispatch enable mask, 8 bits
     - all ones
     - CONFIG bits 15:8
   * - slice enable mask, 4 bits
     - all ones
     - CONFIG bits 19:16
   * - ``resp_err``
     - 0
     - set by a dropped response, cleared by CONFIG bit 24

A CONFIG header is taken from the core's pin register in the cycle after it
arrives, whatever the state of the slices, the allocator or the tag pool, and
writes both masks. (A core whose previous park still awaits its tag return or
refusal has its next packet held until then, as described under Parking.) The new masks apply to every allocation and dispatch
decision from the second cycle after the CONFIG beat is accepted at the pin.
When several cores send CONFIG in one cycle, they are applied in core order, so
the highest-numbered core's values stand. When a dropped response and an error
clear meet in one cycle, the error flag stays set. ``resp_err`` is high from at
most 4 cycles after the merge bound m(k) of a dropped response (Ready queue and
dispatch). A CONFIG with bit 24 accepted at the pin in cycle c makes it low
from cycle c+2 unless a drop sets it again.

Records already parked in a disabled slice still complete and dispatch. A core
whose dispatch enable bit is clear keeps collecting credits but gets no new
dispatch; one in progress completes.

Parking
-------

A core's PARK header waits at the pin register until an enabled slice that has
no park in progress has a free record. Slices are chosen round-robin, and the
search starts after the slice chosen last. The core stays connected to that
slice for the whole packet. At the core's pins the header and the first
register beat are taken at once, and ``core_park_ready`` is then low until the
core is connected to its slice. From then on the slice moves one beat a cycle,
except for one cycle for each dispatch beat that it sends.

Once the slice reports the record fully written, its tag is returned on
``core_park_tag_valid``/``core_park_tag``, and a record with a nonzero count
waits for responses from the cycle of that return. No response can therefore
reach a record that is still being written.

When a PARK header is at the pin register and no enabled slice has a free
record, that is a record that no park has taken yet, whether or not that
slice has a park in progress, the park is refused: its header and register
beats are taken and discarded, and ``core_park_refused`` pulses once after
its last beat. The core may then send CONFIG or retry. This
keeps a CONFIG packet from waiting behind a held park when every slice is
disabled or every tag is in use.

Each PARK packet yields exactly one tag return or one refusal, and a core's
returns come in the order of its packets. ``core_park_ready`` is low from the
cycle after a park's last beat until its tag return or refusal, and can be
high again in the cycle of that pulse, so a core's next packet, CONFIG
included, is taken no earlier than that cycle.

A park with a pending count of zero is ready at once: its tag is returned and
the record then joins the ready queue as if its last response had been merged.

Responses
---------

Each response port takes one response a cycle. The engine applies the
response to the register ``resp_reg`` of the record ``resp_tag`` and
decrements its pending count. When the count reaches zero, the record joins the
ready queue. A slice merges one response every two cycles, and each slice has
a queue that takes one response from each port in one cycle.

A response is dropped, and ``resp_err`` set, when its record is not waiting
for responses (free, being parked, ready or being dispatched), or when its
register is not in the live mask. Dropped responses change no record. A
dropped response still takes its merge slot.

Allocation and stray responses
------------------------------

Each slice allocates records in the order in which they were freed. After
reset, records are allocated in index order 0 to 255 before any freed record.
A freed record is therefore reallocated only after every record that was free
when it was freed has been allocated. This window is at least 256 minus the
number of records in use in that slice when the record was freed, counted in
allocations of that slice.

A response is judged by the state of its record when its slice merges it, not
when it is accepted. A stray response for a freed record is therefore caught
as an error when it is merged before the record's next tag return, and is
applied to the new task when it is merged after it. With the merge bound m(k) of the section "Ready queue and dispatch", a
stray accepted while its record is free is caught whenever the record's next
tag return comes later than m(k). Near a slice with every other record in
use and a full response queue, a stray can reach the next task, so the fabric
must not send more responses than a task's pending count.

A response for a register that is not live is dropped and does not count.
The pending count must therefore equal the number of responses to live
registers that the fabric will send, or the record waits until reset.

Ready queue and dispatch
------------------------

The ready queue is a FIFO of 1,024 tags. Tags that become ready in one cycle in
several slices enter in slice order, for example records in slices with no
other traffic whose last responses are accepted in one cycle, on either port.
A tag enters the queue at most 8 cycles after its last response is merged, or
after its tag is returned for a count of zero.

A slice merges the responses sent to it in acceptance order (port 0 first in
one cycle). Counting both ports, the k-th response accepted for slice s is
merged no later than m(k) = max(a(k) + 5, m(k-1) + 4), where a(k) is the
cycle in which it was accepted at its port. The 4 is the merge interval of two
cycles plus one cycle for each of the merge's two bank accesses that can lose
a collision to a dispatch read.

A core is eligible when its dispatch enable bit is set, it holds at least one
credit and it has no dispatch in progress. A dispatch is in progress from its
pop until its last beat enters the core's pin registers. These hold two
beats, so a core can be chosen again while a last beat and a header-only
packet of its earlier dispatches still wait at its pins. The dispatcher pops
the head when an eligible core exists and the head's slice can take another
request, chooses a core round-robin among the eligible ones and sends the
record to it. The search starts after the core chosen last, so a core that
stays eligible is passed over at most seven times. Each dispatch uses one
credit. The record is freed once its payload has been read. Each core
receives its dispatches in queue order. Across cores the order of first beats
is free.

Credits are counted per core up to 255. A credit pulse counts in the cycle
after it arrives, and is lost only if the count is then 255 and no dispatch
takes a credit in that cycle. A core sends its first credit after reset only
once it has seen its ``core_park_ready`` high, which the engine raises only
when its credit counters are out of reset.

Dispatch latency: from the cycle in which a tag is at the head of the ready
queue and an eligible core exists, the first beat of its dispatch is valid at
that core's port within 12 cycles. This bound holds only while every core
holds ``core_disp_ready`` high. A slice sends one beat a cycle, so the
dispatcher keeps a tag at the head, and does not request it, until the tag's
slice has sent the header beat of the previous record it was given and the
last beat of the record before that has entered its core's pin registers. A
tag behind two full records of one slice then still meets the bound. A slice
whose beat waits for a core that holds ``core_disp_ready`` low cannot move
its beats, so the dispatcher pops at most one more record of that slice, and
once the head reaches a further record of it, no tag is popped for any core
until the held core takes its beats. A core that holds ``core_disp_ready``
low can therefore delay the dispatches of every core.

The head is not visible at the ports. Because the queue is in order and a tag
is popped before its first beat leaves, the bound implies that the first beat
of tag T is valid no later than 12 cycles after the later of (a) 8 cycles
after m(k) of its last response (or after its tag return for a count of zero)
and (b) the first beat of the tag dispatched before it, with an eligible core
present throughout. The testbench checks every dispatch against this form.

Same resource, same cycle
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two responses for one tag and register
     - Both are applied in merge order, so the later one's data stands. Port 0
       goes first in one cycle, arrival order otherwise.
   * - Response for a record that is not waiting, for a register outside the
       live mask, or after the count reached zero
     - Dropped, ``resp_err`` set until a CONFIG clears it.
   * - Dispatch read and merge on one payload bank
     - The winner alternates between the two at each such collision in the
       slice. A dispatch read is granted all of its banks or none. The loser
       holds its request and retries the next cycle.
   * - Park write and merge on one payload bank
     - The merge wins.
   * - Park write and dispatch read on one payload bank
     - The dispatch read wins.
   * - Park or dispatch and merge on the header SRAM
     - The merge wins; merges use the header SRAM at most every second cycle.
   * - Two dispatches for one core
     - The second waits for the first's last beat.
   * - CONFIG and allocation or dispatch in one cycle
     - The decision uses the old masks; the new ones apply from the second
       cycle after the CONFIG beat.
   * - CONFIG from several cores in one cycle
     - Applied in core order; the highest-numbered core's values stand.
   * - Error set and error clear in one cycle
     - The flag stays set.
   * - PARK with every slice disabled or every tag in use
     - Refused, ``core_park_refused``; a CONFIG behind it is then taken.
   * - Several tags ready in one cycle
     - They enter the ready queue in slice order.

ECO revision: park write priority
---------------------------------

The ECO revision of the slice changes one rule of payload bank arbitration.
Everything else in this note holds for both revisions unless this section
says otherwise.

In the base revision a park write loses every payload bank it shares with a
merge or a dispatch read, so merge traffic on one bank can hold a park
indefinitely. In the ECO revision each payload bank keeps a loss count:

- The count is zero after reset.
- In a cycle in which the park write requests the bank and is not granted,
  the count goes up by one. In every other cycle it returns to zero.
- A park write whose bank has a count of 4 is urgent and is granted that
  bank in that cycle. A merge access to the bank is refused and held. A
  dispatch read that needs the bank is refused all its banks and retries.

A park write is therefore granted at the latest in the fifth cycle of its
request. Two further rules keep a dispatched record to one gap:

- When an urgent park write refuses a dispatch read, the next collision
  between a dispatch read and a merge goes to the read, whichever read it
  is.
- In a cycle in which the park write has a count of 3 on one of the dispatch
  read's banks, the read wins its collision with the merge. The park write
  turns urgent in the next cycle, after the read has gone.

A cycle in which an urgent park write refuses the merge or the dispatch read
is not a collision between them. After a collision that the second rule
decided, the next one goes to the merge, as after any collision that a read
won.

A park write may take a bank that a refused dispatch read asked for. A
response that is dropped makes no payload access, so an urgent park write
never falls between the read and the write of a dropped response.

.. list-table::
   :header-rows: 1

   * - Case, ECO revision
     - Outcome
   * - Park write and merge on one payload bank
     - The merge wins unless the park write is urgent.
   * - Park write and dispatch read on one payload bank
     - The dispatch read wins unless the park write is urgent.
   * - Dispatch read and merge on one payload bank
     - As in the base, and the two rules above.

A merge access can be refused for at most four cycles in a row: two
collisions lost to dispatch reads, one of them forced by a park write about
to turn urgent, one urgent park write, and one more collision after a
dispatch read that the park write refused. This holds while the slice's
dispatch reads are at least two cycles apart, which the dispatcher ensures,
since it requests a slice's next record only once the slice streams the
previous one. The merge bound of the ready queue section becomes
m(k) = max(a(k) + 11, m(k-1) + 10) in the ECO revision, the base figures
plus three cycles for each of the two accesses.
Dispatch latency keeps its bound of 12 cycles, since a record still streams
with at most one gap.

With no dispatch from its slice, merges delay each payload word of a park
by at most five cycles, the four lost requests and the cycle in which the
next beat waits for the urgent write, and its header write by at most one,
since merges use the header SRAM every second cycle. A park of 16 registers
therefore returns its tag at most 21 cycles later than in an idle slice.
In the base revision merges that keep one bank busy every cycle hold a park
that needs the bank until they stop.

ECO revision: configuration fields
----------------------------------

The metal-only revision of the top (``cqe_top_meco``) changes how a CONFIG
packet writes the two enable masks. It is built on the park write priority
revision, whose slices it uses, and everything in this note holds for it
unless this section says otherwise.

- A CONFIG packet whose slice enable field (bits 19:16) is zero leaves the
  slice enable mask as it is.
- A CONFIG packet whose dispatch enable field (bits 15:8) is zero leaves the
  dispatch enable mask as it is.
- A nonzero field is written as in the base, with the base's timing. Bit 24
  clears ``resp_err`` as in the base, whatever the two fields hold.
- When several cores send CONFIG in one cycle, each mask takes the field of
  the highest-numbered core whose field for that mask is nonzero. The two
  masks may so come from different cores.

A core can then write one mask without knowing the other, and no CONFIG can
disable every slice or every core. Both masks are nonzero at every cycle,
since they are all ones after reset and only a nonzero field writes them.

.. list-table::
   :header-rows: 1

   * - Case, configuration revision
     - Outcome
   * - CONFIG with both fields zero
     - Neither mask changes; bit 24 still clears ``resp_err``.
   * - Core 5 sends slice field 0 and dispatch field 0x0F, core 2 sends
       slice field 0x3 and dispatch field 0xF0, in one cycle
     - Slice mask 0x3 (core 2), dispatch mask 0x0F (core 5).
   * - CONFIG and a dropped response in one cycle
     - As in the base: the error flag stays set.

A park is still refused when no enabled slice has a free record, as in the
base. It can no longer be refused because every slice is disabled, and
dispatch can no longer stop because every dispatch enable bit is clear. The
logic that decided those cases stays in place, so a refusal with no slice
enabled and a cycle with no dispatch enable bit set are unreachable in this
revision, and its coverage excludes them
(*Verification*, "Configuration-field revision").

Resets
------

Each clock domain has its own reset. ``rst_n`` resets the whole engine (the
``clk`` domain) and is shared with the cores and the response fabric, which
restart at a packet boundary with no credits. ``pb_rst_n`` resets the
pass-through alone. A reset of one domain leaves the other running.

Both resets are asynchronous at the pins and are synchronised with two stages
inside. Every register uses the synchronised reset as a synchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Outputs while in reset
     - After release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - every ``core_park_ready``, ``resp_ready``, ``core_disp_valid``,
       ``core_park_tag_valid`` and ``core_park_refused`` low from at most 5
       ``clk`` edges after ``rst_n`` falls; ``resp_err`` low
     - all tags free, ready queue empty, credits zero, masks all ones;
       ``core_park_ready`` and ``resp_ready`` rise within 8 cycles after
       ``rst_n`` rises and never while any logic behind them is in reset
   * - ``pb_rst_n``
     - 4 ``pb_clk`` cycles
     - ``pb_out`` zero from at most the fourth ``pb_clk`` edge after
       ``pb_rst_n`` falls
     - ``pb_out`` follows ``pb_in`` again from at most the sixth edge after
       ``pb_rst_n`` rises

Reset entry is counted in rising ``clk`` edges from the first one after
``rst_n`` falls (edge 1). The top's registers take their reset values from
edge 4 on, while ``rst_n`` stays low, and the slices' registers from edge 5
on. ``core_park_ready`` and ``resp_ready`` fall at edge 3 and stay low, so
the last transfer that a port can take is at edge 3, before its logic is
reset, and none is taken at edge 4 or later. The top's readies towards the
slices (``ready_ready`` of the ready queue and ``disp_ready`` of the
dispatch crossbar) also fall at edge 3, so the top takes no record or
dispatch beat from a slice at edge 4, when its own registers are reset and
the slice's are not yet. A transfer taken at edge 3 or earlier is lost with
the rest of the engine's state, as the cores and the fabric restart with
it. Where ``rst_n`` falls within a synchroniser's setup window, every edge
named here moves by one together.

Pass-through
------------

``pb_out`` gives the value of ``pb_in`` sampled two ``pb_clk`` edges earlier.
Both stages load zero while the synchronised ``pb_rst_n`` is asserted. No
signal crosses between ``clk`` and ``pb_clk``, so either clock may stop while
the other runs.

Slice ports
-----------

``cqe_slice`` is hardened and placed four times. All its ports are on ``clk``
and are registered inside the slice; the top registers its side too. Every
valid/ready pair follows the rule above.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; synchronised engine reset, synchronous, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan
   * - ``slice_index``
     - in
     - 2
     - tag bits 9:8 of this slice, tied at the top
   * - ``park_valid``, ``park_ready``, ``park_data``
     - in, out, in
     - 1, 1, 128
     - park beats, header first, as at the core port
   * - ``park_has_free``
     - out
     - 1
     - the slice has a free record not yet allocated
   * - ``park_done_valid``, ``park_done_record``
     - out, out
     - 1, 8
     - pulse: a record is fully written
   * - ``resp_valid``, ``resp_ready``
     - in, out
     - 1, 1
     - one response
   * - ``resp_record``, ``resp_reg``, ``resp_data``
     - in
     - 8, 4, 32
     - response fields
   * - ``resp_drop``
     - out
     - 1
     - pulse: a response was dropped
   * - ``ready_valid``, ``ready_ready``, ``ready_record``
     - out, in, out
     - 1, 1, 8
     - a record whose count reached zero, in completion order
   * - ``disp_req_valid``, ``disp_req_ready``, ``disp_req_record``
     - in, out, in
     - 1, 1, 8
     - dispatch request from the dispatcher
   * - ``disp_valid``, ``disp_ready``, ``disp_data``, ``disp_last``
     - out, in, out, out
     - 1, 1, 128, 1
     - dispatch beats, header first, tag from ``slice_index``

``park_has_free`` falls within two cycles of the header beat that takes the
last free record. ``disp_req_ready`` is high while the slice can take a
request, which is at the latest once the header beat of its previous request
has been sent.

The top uses these ports narrowly. It sends a header only to a slice that
reports a free record and has no park in progress, requests a record only
once the slice streams the one before, and takes every ready record at once.
The slice does not depend on this. It keeps the rules below for any traffic
that keeps the rules of its inputs, and its own testbench checks them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Rule
   * - ``park_*``
     - Only PARK packets are sent. A packet may follow the last beat of the
       one before at once, also before that park's ``park_done_valid``. Each
       header takes the next record of the allocation order in "Allocation
       and stray responses" when it enters the slice. A header that finds
       no free record waits in the slice, and holds the beats behind it,
       until a dispatch read frees one. ``park_ready`` is low in the first
       cycle in which each dispatch beat is valid at ``disp_*``. A dispatch
       beat that waits for ``disp_ready`` holds no park beat after that
       cycle.
   * - ``park_done_valid``, ``park_done_record``
     - One pulse for every park, in packet order, once the header, payload
       and count of its record are written. The record waits for responses
       from the second cycle after the pulse, or is ready for a count of
       zero.
   * - ``park_has_free``
     - High while a record is free and no header has taken it, at most two
       cycles late. When a record is freed for a header that waits, the
       flag may be high for up to two cycles.
   * - ``resp_*``
     - Responses are judged and merged in acceptance order. While
       ``ready_ready`` stays high, the merge bound m(k) of "Ready queue and
       dispatch" holds, with a(k) the cycle of acceptance at this port.
       ``resp_drop`` pulses once for every dropped response, in acceptance
       order, no earlier than the second cycle after its acceptance and no
       later than two cycles after its merge bound.
   * - ``ready_*``
     - Records are offered in the order in which their counts reached zero.
       A record parked with a count of zero is offered after its
       ``park_done_valid`` pulse. While ``ready_ready`` stays high, a record
       is offered at most 8 cycles after its last merge or its pulse. While
       it is low, merges and a park with a count of zero may wait.
   * - ``disp_req_*``
     - A request names a record that ``ready_record`` has given and that has
       not been requested since. It may be sent in any cycle in which
       ``disp_req_ready`` is high. The slice reads the records in request
       order and frees each one once its payload has been read, which can
       be before its header beat leaves.
   * - ``disp_*``
     - One packet for each request, in request order, as at the core port,
       with tag bits 9:8 from ``slice_index``. ``disp_ready`` may be low in
       any cycle.
   * - ``rst_n``
     - Sampled at every edge and held low for at least 4 cycles. The
       slice's registers take their reset values from the second edge at
       which it is low. ``park_ready``, ``resp_ready`` and
       ``disp_req_ready`` fall at the first such edge, so none of them takes
       a transfer at the second edge or later. From the third edge at which
       it is low to the first edge at which it is high again,
       ``park_ready``, ``resp_ready``, ``disp_req_ready``,
       ``park_done_valid``, ``resp_drop``, ``ready_valid`` and
       ``disp_valid`` are low. The three ready outputs rise within 8 cycles
       of the release. After the release every record is free and
       allocation starts again at record 0.
