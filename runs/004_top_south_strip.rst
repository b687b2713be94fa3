Top south strip
===============

The plan put both crossbars and the second pass-through stage in a 20 um
strip under the slices. The first placements showed that the crossbar
wiring does not fit there.

========  =========================  ==============================
Strip     Quick global route         Setup at placement (clk)
========  =========================  ==============================
20 um     229,000 tracks over        -707 ps
30 um     42,000                     (not judged)
40 um     5,000                      (not judged)
48 um     1,600                      -95 ps
========  =========================  ==============================

About 1,500 crossbar nets cross the middle of the strip. Each core's
129-bit park beat must reach the park input of every slice, and each
slice's dispatch beat every core, so the nets of the west cores cross to the
east slices and back. In 48 um the strip has roughly 2,000 horizontal tracks
on M2, M4 and M6, and the M4 congestion map stays red from x = 70 to 350 um.
The router carries the longest wires on M6 over the slices' south ends,
which is what the plan intended, but the pin access of the crossbar cells in
the strip still needs M2 and M4 there.

Later runs on the same strip:

- T7: channels set to exactly 12 um and the pb_in pitch fitted to the width.
- T8 and T9: the pass-through wires left unbuffered and the first stage
  given a stronger flop, because their buffers could only stand in the
  channels.
- T11 and T12: the ready queue, dispatcher and configuration decoder fenced
  into the east column; the scan chains run toward their scan_out pins.
- T13: removing the placer's timing buffers saved 6,500 cells but lost
  368 ps, so they stay.

The remaining misses at placement (-87.5 ps on clk without the scan ports)
were four RTL paths: the slices' resp_ready feeding the response queues
without a top-side register, the ready-queue head feeding the dispatcher
and back in one cycle, one pb_clk reset synchroniser driving both strips,
and the slices' scan_out wired straight to the north edge under a
functional budget. The first three were fixed in the RTL (commit a06460d),
the last in the constraints (ec20c59).

The strip stays 48 um, so the top's outline is 413.75 x 265.68 um, 1.56:1
against the specification's "about 2:1". This stays open in
``signoff/pending``. A narrower strip needs fewer crossbar wires across the
middle, for example park and dispatch buses shared along the strip, which
is an architecture change that has not been tried.
