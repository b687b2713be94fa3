Protocol models
===============

The record lifecycle and the slice's merge pipeline are model-checked in
Murphi with Rumur, the pipeline with the bank arbiter of each revision.
``make model`` builds and runs every model (``mk/model.mk``), compiling the
generated verifiers with ``-O2 -mcx16``, and fails when a verifier reports an
error, leaves a cover property unhit or runs past five minutes. The models
are at the smallest size at which requests collide, and fields that hold
nothing are undefined, so idle values do not multiply the states.

.. list-table:: Runs of ``make model`` on 2026-12-23 (4 threads, on a machine shared with other runs)
   :header-rows: 1

   * - Model
     - Source
     - States
     - Rules fired
     - Time
     - Result
   * - Record lifecycle
     - ``model/lifecycle.m``
     - 3,100,772
     - 14,717,964
     - 174 s
     - no error, every cover hit, both liveness properties proved
   * - Merge pipeline
     - ``model/pipeline.m``
     - 5,451,268
     - 20,586,392
     - 184 s
     - no error, every cover hit
   * - Merge pipeline, ECO arbitration
     - ``model/pipeline_eco.m``
     - 1,516,174
     - 4,407,678
     - 16 s
     - no error, every cover hit

Record lifecycle
----------------

The model holds one core, one slice and the top's park path, response
queue, ready queue and dispatcher, with two records, two registers and two
tasks. Each transfer between units is one rule: park header and register beat
(taken at the pin register at once), allocation from the free FIFO, park
done, tag return or refusal, responses from both ports into the slice's queue
(two in one cycle enter port 0 first), merge, ready, dispatch request,
header beat, bank read and free, register beat. A message that its receiver
does not expect in its state stops the run with an error.

A task parks with live mask 00, 10 or 11 and a pending count of 0 to 2.
Its lookups send one response for a live register per count, and may send
one stray response more, for any register and at any time, also after the
task has been dispatched. Registers are parked as 0 and responses carry 0 or
1, so a lost park write, a lost merge and a reordered pair of responses to
one register all show. The core may send CONFIG with the slice enabled or
disabled whenever it has no park open.

Checked:

- a tag is owned by at most one parked task, and a parked task's record
  holds its resume PC;
- every response's outcome at the merge equals the outcome of the
  interface's rule applied in port order at acceptance (waiting record, live
  register, count above zero), so merge order is port order;
- a dispatched record carries the parked values with every applied response,
  in packed slots, zero past the last slot, and only once its count is met;
- a response for a free record is dropped;
- the first allocations after reset are in index order, and a freed record
  is reallocated only after every record that was free when it was freed;
- the free FIFO holds exactly the free records, and a waiting record has a
  count above zero;
- no deadlock, and from every state the engine can drain with every task
  resumed and a park can complete again (liveness), which covers refusal with
  every tag in use and with the slice disabled followed by CONFIG.

Cover properties confirm that the run reached refusal with every tag in use,
refusal with the slice disabled, two queued responses with different values
for one register, and strays queued for a free and for a reallocated record.

Left out: several cores racing for the allocator, the crossbars, credits and
dispatch enables, the two-cycle delay of a CONFIG, the timing of the ready
queue, the second record buffer (it is in the pipeline model), a core that
holds ``core_disp_ready`` low, and ``resp_err`` as a register (a drop is an
event of the merge rule).

Merge pipeline
--------------

One rule is one clock cycle. The model has two records, three registers, two
payload banks of two lanes (slots 0 and 1 in bank 0, slot 2 in bank 1) and one
header SRAM, all single-port, with the tag table's state and count flops. It
holds:

- merge issue on every second cycle of the pipeline, stages header and
  count read (0), slot computation with the bypassed count, decrement and
  zero test (1), bank read (2), lane merge and bank write in the cycle the
  read data arrives (3);
- the same-tag count bypass from stage 3 to stage 1;
- the merge hold: a refused bank read or write stops the whole pipeline and
  issue, so merges stay exactly two cycles apart;
- the bank arbiter, with dispatch read and merge alternating as winners at
  each collision, a dispatch read granted all its banks or none, and park
  writes granted only a bank that neither uses;
- the header SRAM with merge issue first, then the dispatch reader, then the
  park writer;
- the dispatch reader (header read and header beat, then all live banks at
  once into one of two record buffers, then free) with buffers streaming in
  turn;
- the park writer (header write, then one word per live bank), whose beats
  wait in cycles in which a dispatch beat is sent.

Each cycle the top may offer a response to any register of a record that is
not free, a dispatch request for a ready record, and a park with count 1 or 2
and mask 111 or 011.

Checked:

- no bank is read and written, or accessed twice, in one cycle;
- merge reads and dispatch reads find words that have been written, and every
  dispatched word equals the parked values with every applied response;
- every merge's outcome and new count equal the interface's rule applied in
  issue order, so the decrement and zero test take the bypassed count and no
  decrement is lost or doubled;
- no record is freed while a response that applies to it is in the pipeline;
- a merge is refused at most two cycles in a row, and so is a dispatch read,
  so both always complete.

Cover properties confirm a dispatch read losing to a merge, same-tag merges
two cycles apart and a park write waiting behind a merge.

Left out: response values (every response carries 1, parked registers are 0,
so a lost or stale read-modify-write shows, and order is checked by the
lifecycle model), strays to free records, count 0 parks, the park's two-word
accumulator (a park beat waits for its word's write), the four-lane words,
and a dispatch port that holds ready low. A liveness property (every record
can be freed again) was tried and dropped: its proof pass had not ended after
five minutes. The bounded waits above take its place. In the base revision
park writes can wait behind merges and dispatch reads without bound, so this
model checks no bound for them. The ECO arbitration model checks the ECO
revision's bound.

ECO arbitration
---------------

``model/pipeline_eco.m`` is the merge pipeline model with the bank arbiter
of the ECO revision (*Bestla-CQE interface*, "ECO revision: park write
priority"). The rest of the pipeline and the data checks are those of the
merge pipeline model. Beyond it, the model holds:

- a loss count per payload bank, which goes up in a cycle in which the park
  write requests the bank and is refused and returns to zero in every other
  cycle;
- the urgent park write at a count of 4, which is granted its bank, holds a
  merge access to that bank and refuses every bank of a dispatch read that
  needs it;
- the turn: a read refused by an urgent write sets the turn to the reads, a
  read wins its collision with a merge while the park write has a count of 3
  on one of the read's banks, and after any collision the turn goes to the
  loser. A cycle in which the urgent write refused either side is no
  collision;
- a park write taking a bank of a refused dispatch read.

A park write must lose four cycles in a row before it refuses anything. With
two records only the record being read can make it lose, and that record's
merges end at least two cycles before its read, so an urgent write would
never meet a read. The model therefore has three records, and to stay within
five minutes it is cut elsewhere: two registers, one lane per bank
(register r in bank r), every park with both registers live and a count of
2, and responses only to waiting records, including responses past the
count.

Checked, beyond the merge pipeline model's checks:

- a park write is refused at most four cycles in a row, so it is granted in
  the fifth;
- a dispatch read is refused at most one cycle in a row, so a record streams
  with at most one gap;
- a merge access is refused at most two cycles in a row, within the
  interface's four;
- the reader's dispatch reads are granted at least two cycles apart, the
  condition of the interface's merge bound.

Cover properties confirm that an urgent park write refuses a merge and a
dispatch read, that a read wins its collision before a park write turns
urgent, that a merge access is refused twice in a row, and that an urgent
park write is granted in a cycle in which a dispatch beat holds the beat
port.

Each new check was shown to fail on a wrong rule, which was then restored:

.. list-table::
   :header-rows: 1

   * - Wrong rule
     - Check that fails
     - States
   * - urgent at a count of 5
     - park write refused too long
     - 15,655
   * - no turn to the read after an urgent refusal
     - dispatch read refused too long
     - 294,773
   * - no forced read win at a count of 3
     - dispatch read refused too long
     - 204,067
   * - urgent at a count of 1
     - merge refused too long (three cycles)
     - 8,747
   * - the reader reads the header and the banks in one cycle
     - dispatch reads in consecutive cycles
     - 57,666

The longest merge refusal that the model reaches is two cycles: a read wins
by the second tie rule and the park write, now urgent, takes the bank in the
next cycle. The interface's case of four cycles needs dispatch reads granted
in consecutive cycles, which its own condition excludes. The model's reader
requests a record's banks at the earliest in the second cycle after its last
grant. A reader that requests in the cycle after a grant could reach three
cycles, since the read that the urgent write refuses wins the cycle after
(worked by hand, not modelled). The interface's bound of four holds but is
not reached.

An urgent park write whose beat cannot move, because a dispatch beat holds
the beat port, is granted its bank but writes nothing, and its count returns
to zero as the interface's rule says. The merge or read that it refused lost
the cycle for nothing, and the park write counts four losses again. Every
bound above still holds, but the park's bound of five cycles a word needs a
slice without dispatches, as the interface states. Whether the park writer
requests its bank in such a cycle is not stated; the model requests, as the
base model does. In the RTL the request comes from the park's write
register, which holds a full word apart from the beat port, so a granted
park write always writes.

Left out, beyond the merge pipeline model: the lane merge of a word shared
by two registers (a stale read-modify-write of a neighbouring lane does not
show with one lane), dead registers and parks with a count of 1 (both in the
merge pipeline model, and the ECO changes neither), responses to records
that are not waiting (checked by both other models), and a fourth record,
without which no two dispatch reads can both beat one merge access.

Decisions
---------

These were needed to write the models and are not stated in the interface:

- A park with pending count zero reports ready only after the top has taken
  its park done, so a dispatch never overtakes the tag return.
- The pipeline issues only on every second cycle of its own, and a refused
  access freezes every stage. With this the bypass needs only one source,
  stage 3 into stage 1, because a merge commits its count and state in
  stage 3 with its bank write.
- The drop test in stage 1 uses the bypassed count, so a response behind the
  merge that takes the count to zero is dropped.
- The dispatch reader fills the buffer that streams next, because the two
  buffers stream in turn.
- A response counts only when it applies. A response to a dead register
  therefore leaves the count unchanged, and a park whose lookups do not send
  as many responses to live registers as its count stays waiting until reset
  (the first lifecycle run found this: mask 00 with count 2). The models
  assume the fabric sends one response to a live register per count, plus
  optional strays.

Findings
--------

**Stray response merged into the record's next task.** The interface says
that a stray response for a freed record is caught as an error until the
record is reallocated. The lifecycle model, judging each response at its
acceptance, found this trace (15 rules after the start state, 193,180
states, with ``ACCEPT_TIME_RULE`` true and ``RETURN_WAITS_FOR_RESPONSES``
false):

1. Task A parks record 0 with count 0, and its lookups still owe one stray.
   Task B parks record 1, so record 0 will be the only free one.
2. A's stray is accepted into the slice queue while record 0 is ready.
3. Record 0 is dispatched and freed. Task A parks again with count 1, gets
   record 0, and its tag is returned.
4. The stray is merged now, into the new task's waiting record, and takes its
   count to zero. The new task would be dispatched without its response, and
   its real response would later be dropped with ``resp_err``.

In the engine this happens when the freed record is the next one allocated
(its slice has every other record in use) and the stray is still in the
response queue when the new park completes. Two rules were checked. Holding
the tag return while a response for that record is between the response port
and the merge's state check lets the acceptance-time rule hold over the whole
state space (``ACCEPT_TIME_RULE`` and ``RETURN_WAITS_FOR_RESPONSES`` true).
Judging each response by its record's state when it is merged also passes
(3,100,772 states, 102 s), with the window of the interface counted at the
merge. The RTL judges at the merge, so the interface states that rule with a
bound that can be checked at the ports, and ``make model`` runs that
configuration (both constants false). The pipeline model leaves strays to
free records out, so the rule does not arise there.

Bench tests that follow from the models:

- Stray response into a record that is reallocated at once: fill a slice to
  one free record, send an extra response for tag T after T's last response
  while responses to other records of the slice keep its queue full, and park
  a new task that gets T. Expect ``resp_err``, and the new task dispatched
  only after its own responses.
- Dead-register response: park with count 1 and one dead register, send a
  response to the dead register, then one to a live register. Expect
  ``resp_err`` after the first and the dispatch after the second.
- Back-to-back merges to one record two cycles apart, with count 2 and with
  count 1 plus a stray: the record is dispatched after exactly its count,
  the stray is dropped. Removing the bypass from the pipeline model breaks
  the decrement check after 7,554 states.
- Dispatch reads colliding with merge reads and writes on one bank, and a
  park write on a bank in use by a merge: every dispatch returns the merged
  values. Letting the park write ignore the merge's grant in the pipeline
  model gives two accesses to one bank after 1,245 states.
- Park with count 0: the tag return comes before the first dispatch beat.
