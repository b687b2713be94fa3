Wide slice for a 2:1 top
========================

The top of runs 005 to 010 is 413.7 x 266.8 um, 1.55:1 against the
specification's outline of about 2:1. The strip heights of runs/004 do not
change the ratio much, because the slice's height sets the top's. At the
specification's 53% the slice keeps its area (about 18,600 um2), so a 2:1
top needs a slice about 102 um wide and 183 um tall:

- Width of the top: 4 w + 3 x 12 (channels) + 28 (east column) + 1.08.
- Height of the top: h + 48.06 (south strip) + 4.32 (north strip) + 1.08.
- 4 w + 65.1 = 2 (h + 53.5) and w x h = 18,600 give w = 101.8 and
  h = 182.7 um.

The two-bank columns are 169.08 um tall, so we stand both columns on a
pocket of 48 rows (12.96 um) along the south edge and move the header SRAM
into the central channel. The core is 100.224 x 182.25 um and the die
101.304 x 183.33 um (18,572 um2, inside the limits' 17,850 to 19,350).
The pocket holds the port registers under both columns, so the pins spread
over the whole south edge.

Header SRAM in the channel
--------------------------

We placed the header SRAM at three heights in the middle of the channel,
mirrored so that its pins face the dispatch side, and judged each at
placement with the quick global route (flat 0.25 derating). Runs W1 to W3
had the stock setup repair, which may rebuild logic cones.

==========================  ==========  ========  ==============  ==========
Run                         Overflow    Placed    Routed (flow)   Cells
==========================  ==========  ========  ==============  ==========
present slice (87 x 213)    1           +77.1     +163.2          15,760
W1 header mid-height        32          +189.2    +169.1          16,108
W2 header at south end      13          +91.8     (not routed)
W3 header at north end      0           +105.0    +186.8          15,805
W4 north, no cone rebuild   0           +126.8    +136.5          16,175
==========================  ==========  ========  ==============  ==========

Setup slack in ps at SS with OCV and the SDC's uncertainty. The present
slice was rebuilt from the same commit on the same machine for this table.

In the middle of the channel the SRAM splits the vertical buses between
the bank pairs: W1 placed best but its overflow sat on both sides of the
macro at the bank cut, and it lost 20 ps to W3 after routing. At the south
end it takes the rows of the compaction and bank write multiplexers (W2).
At the north end the channel carries only the upper banks' own wires, and
the header's 139 signals run south in the middle of the channel. W3 routed
with no violations and passed every sign-off check (sign-off setup
+196.2 ps, hold +7.0 ps) but ``record``, whose figures were those of the
old slice.

Cone rebuilding and the ECO
---------------------------

The ECO stage stopped on W3's layout:

.. code-block:: text

   Error: eco.tcl, 232 ECO u_arbiter._0043_/B no longer reads merge_request

Setup repair had rebuilt the merge request's gate as ``remap1543`` (an
AO22 of the same four nets as ``u_merge._0914_``) and given it the bank
arbiter's readers, and rebuilt ``u_arbiter._0057_`` as ``remap1545``,
which reads the copy. The stage finds the arbiter's readers by the cell
names of synthesis, and 439 cells of W3 had none. The present slice has no
rebuilt cone, so the ECO had never met one. Setup repair now only sizes and
buffers (W4). This costs 50 ps after routing and adds 370 cells, and the
ECO stage then ran as before: 80 cells added, 1 removed, and the routed
ECO slice at +58.6 ps in the flow. The stage also finds the net of a gate
that repair copied with the same input nets, which W4 does not need.

The reset of the loss counts
----------------------------

W4's first ECO layout failed sign-off's ``equiv``, and its ``gatesim``
held park writes past the bench's bound:

.. code-block:: text

   fail registers: 13 of 5777 registers' next states differ from the
        synthesised netlist: u_arbiter.merge_turn, u_arbiter.park_loss_count[0], ...
   BENCH FAIL cycle 2503: core 1: park taken at cycle 2468 has no tag after
        35 cycles, bound 35 (idle 14 + 21)

The stage found the arbiter's reset by the gate that drives it in
synthesis (``_3168_``, an inverter after the reset register). Repair had
fed that inverter from a net of the other polarity and moved the arbiter's
one reset reader, ``u_arbiter._0636_/C``, behind a new inverter, so
``_3168_``'s net carried the reset's complement, and the new loss counts
and turn logic read it. The base was equivalent all along, since only the
name had moved. The same stage on the older slice, where ``_3168_`` still
drives ``_0636_``, passed ``equiv``. The stage now takes the reset from
its reader's pin before the old turn logic is swept, and stops when a port
net found by its driver no longer reaches any reader of synthesis
(``tests/cases/eco_port_polarity`` is the stage as it was, which now stops
on ``rst_n``). The ECO layout then passed ``equiv`` (run ``eco_equiv2``),
with 80 cells added and +62.8 ps in the flow.

Top
---

With W4's views the top's core is 469.26 x 235.71 um and the die
470.34 x 236.79 um, 1.986:1 (111,372 um2, at most 116,000). The slices
stand 12 um apart, the south strip stays 48.06 um and the east column
28 um. The four ready-queue SRAMs still stack at the column's north end,
now with 64 um below them for the column's logic.

=========================  ===========  ========  ==============  ==========
Run                        Overflow     Placed    Routed (flow)   Cells
=========================  ===========  ========  ==============  ==========
present top (413.7 wide)   1,538        +64.5     +49.1           43,439
T-W3 (W3's views)          2,126        +86.7     +61.5           43,453
T-W4 (W4's views)          1,772        +57.2     +34.3           44,458
T-W5 (wide pass wires)     2,115        +75.2     +26.3           42,869
=========================  ===========  ========  ==============  ==========

All routed with no violations. The whole sign-off run of T-W4 failed
``electrical`` on one pin, at every corner and in both modes:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_pass_through._1532_/A 0.357 ns (at most 0.32)

The pin ends the pass-through wire of ``pb_in[86]``, 231 um from its
BUFx12f driver in the north strip, routed 182 um on M7 over ``u_slice1``
and the rest on M6 among the other pass-through wires. The flow's own
extraction read it under the limit. In T-W5 the 288 pass-through wires
take a non-default rule of twice the width and spacing on M6 and M7, which
halves their resistance there and keeps their neighbours a track further
away; the top routes clean with 1,000 fewer cells after repair.

Feed rows
---------

The feed rows keep the plan's rule of at most 31.8 um between rows. With
nine rows 27.5 um apart from 14.04 um, the whole sign-off run of T-W5
passed every check but ``ir``:

.. code-block:: text

   fail drop/VSS: 3.8496 % (at most 2), 26.9 mV at u_pass_through.north_drive_3 (3.618, 234.36)

The north strip's M6 pair stands at 234.13 um (VDD) and 235.74 um (VSS),
so its M7 stubs start at 233.86 um for VDD and 235.47 um for VSS. The last
row, at 234.04 um, crossed 173 VDD stubs and only the 22 VSS straps of the
channels and the east column, and the strip's VSS at its west end was fed
104 um away through its one M6 strap. Rows 27.7 um apart put the last at
235.64 um, over both nets' stubs (3,126 points in all), and the drop check
alone on the same layout read 1.57% (10.96 mV, run ``top_ir_try``),
inside the top's 2.0% share. The feed rows of the top's drop check keep
the plan's rule of at most 31.8 um between rows: nine rows 27.5 um apart
from 14.04 um, the last at 234.04 um over the north strip.

Not judged here: the congestion maps of the slice channel and the south
strip were not drawn for W1 to W3, only the router's tightest spots read
from the logs.

Sign-off of both revisions
--------------------------

Whole sign-off runs on the layouts that commit 14ff769 builds (the slice's
and the ECO slice's DEFs equal those of the runs' commit 7366070, and the
top's those of 7840e99, byte for byte):

.. code-block:: text

   SIGNOFF PASS cqe_slice: 28 passed (full_cqe_slice, 7366070, the slice's own bench)
   SIGNOFF PASS cqe_slice_eco: 29 passed (full_cqe_slice_eco, 7366070)
   SIGNOFF FAIL cqe_top (not signed off): 28 passed; failed: ir (7840e99, feed rows 27.5 um apart)
   SIGNOFF PASS cqe_top: 29 passed (full_cqe_top, 14ff769, feed rows 27.7 um apart)
   SIGNOFF FAIL cqe_top_eco (not signed off): 28 passed; failed: levels (14ff769)
           fail cqe_slice: build/signoff/full_cqe_slice_eco/report.json says PASS,
                but changed since: build/eco/src/rtl/slice/cqe_bank_arbiter.sv

The ECO top's one miss is the age of the ECO slice's verdict: that run was
made before the ECO patch gained the arbiter's park write assertion, which
synthesis does not read. The ECO slice was then run whole again on the
files of 14ff769 and passed (29 checks, setup +79.3 ps, hold +6.5 ps,
mutants 96.7% and 95%), so the ECO top's ``levels`` now waits only for a
whole run of the ECO top after it, which was not made in this session.
``cqe_top_eco``'s rows in ``runs/signoff.csv`` were first derived from
``cqe_top``'s layout figures and the ECO bench's, and its run then
recorded them within 2% (power 182.9 mW against 179.6 mW derived).

The project's own checks on the same layouts (commit 14ff769):

.. code-block:: text

   SCAN SHIFT PASS (cqe_slice, cqe_top, cqe_slice_eco, cqe_top_eco)
   RESET CHECK PASS (cqe_slice, cqe_top, cqe_slice_eco, cqe_top_eco)
   FLAT func ss setup worst 38.0 ps, FLAT func ff hold worst 0.9 ps
   FLAT shift ss setup worst 618.4 ps, FLAT shift ff hold worst 0.9 ps
   FLAT (ECO) func ss setup worst 37.1 ps, func ff hold worst 0.9 ps
   TARGETS PASS: 15 of 15 (base, on full_cqe_slice and the top run of 14ff769)

The targets of the ECO revision were not run on a whole ECO top pass. Flat hold
across the levels is +0.9 ps at its worst, top to top, against +6.5 ps in
the top alone: the 8 ps hold margin of every level is nearly used up there.
