Closing the top
===============

The work started from the top's partial run ``top_check3`` (layouts of
commit 2fdaa26), whose lines are quoted here, and from the first whole run
of the top (*First sign-off of the top*), which failed lvs the same way.

.. code-block:: text

   FAIL  lvs     gds/cells: 1 cells differ between the GDS and the database: cqe_slice is not drawn as in its library
   FAIL  drc     rule/M4.W.3: 12986 of 'M4 vertical width may not be an even integer multiple ...' (and M4.AUX.3, M4.S.1, M4.S.2)
   OPEN  clocks  port_skew/func/SS/clk: 0.073464 ns (at most 0.05), u_ready_queue.write_pointer[6]; 53 of 3475 port registers over
                 slew/func/TT: 71.283 ps (at most 60), u_pass_through.north_stage[283]/CLK; 14 of 8714 pins over
   OPEN  electrical  slew/func/SS: 4 pins over; worst u_pass_through._1727_/A 0.4392 ns (at most 0.32)
                 slew/func/TT: u_slice0_clock_buffer/A 0.3485 ns (at most 0.32)

Each cause was read on the routed database with sign-off's SS parasitics
(scratch scripts, not kept), and each fix went into the next build.

GDS
---

The grid generator names vias by their shape's parameters, and the two
cells named ``VIA_VIA45_1_2_58_58`` differ between the levels, with an M4
enclosure of 416 x 96 nm in the slice and 480 x 384 nm at the top. The
stream kept the top's cell for both, so the slice cell inside the top's GDS
differed from the slice's own GDS (lvs) and its M4 bars broke the M4 rules
over the slices (drc). Each level's vias now carry its name.

Clock tree and placement
------------------------

- No cell that was not a fence's member stood in any fence, because the
  detailed placer keeps non-members out, inclusive fences too (2,141 cells in the
  east column, 782 in the north strip, all members). The tree's leaf
  buffers for the east column stood at x = 293 to 296 um, in the channel
  west of ``u_slice3``, 100 um from their registers, which were clocked 60
  to 79 ps after the port registers' mean. The north strip's split leaf
  buffers stood 100 um west of their flops (77 ps of clock slew at SS), and
  the ready-queue SRAMs' clock buffers in the same channel (150 to 180 ps).
  The fences now end after global placement.
- ``clk`` entered at the south-east corner, and the port registers' mean
  clock latency at SS was 681 ps (``top_check3``). It now enters in the
  middle of the south edge, and ``full_cqe_top`` reads 538 ps.
- ``u_slice0``'s clock buffer hung on the root net, 330 um from its driver
  (365 ps of slew). Macro clock buffers are now fed from their branch
  through BUFx12f repeaters every 60 um, and no branch that leaves more
  than 60 ps of slew at the buffer is taken. This also changed the slice's
  SRAM clock feeds, so the slice was signed off again.

Pass-through and long wires
---------------------------

- ``u_pass_through._1727_/A`` ends the wire from ``north_stage[281]``,
  433 um long: 217 um down to the south strip and a 206 um scan link along
  the north strip to a hold buffer that the fence had pushed out. Each
  first-stage flop now drives its wire through a BUFx12f beside it, and
  the flop's own net (to the driver and the next scan flop) stays short.
  With the drivers, 12 north rows left global placement unconverged
  (overflow 0.40 and setup -793 ps at placement, in the flow's log of that
  build), so the strip now has 16.

Whole run ``full2_top`` (commit f30a5ca) with these changes:

.. code-block:: text

   FAIL  ir          drop/VDD: 3.5671 % (at most 2), 25 mV at u_pass_through.north_drive_3 (1.134, 264.87)
                     drop/VSS: 3.4207 % (at most 2), 23.9 mV at u_pass_through.north_drive_3 (1.134, 264.6)
   OPEN  electrical  slew/func/SS: 2 pins over; worst output2920/A 0.3925 ns (at most 0.32), output2902/A 0.3712 ns
   FAIL  lvs, clocks nothing fails under the pending rows: remove them
   FAIL  levels      cqe_slice: no run of its own has judged this GDS

- ``output2920`` and ``output2902`` are the port buffers of ``scan_out[27]``
  and ``scan_out[10]``, slice chains that run 214 um on M7 from the south
  strip to the north edge on neighbouring tracks. Both extractions give the
  wire about 3.0 kohm and 55 fF, but sign-off's puts 47 fF of coupling to
  the neighbours at the far end of the run, and the same timer reads
  392 ps on sign-off's parasitics and 241 ps on the flow's. Four trials on
  a scratch copy of the build, each judged by sign-off's electrical check
  or by the flow's report of the nets, decided the fix:

  .. list-table::
     :header-rows: 1

     * - Trial
       - Result
     * - Twice the width and spacing on M6 and M7 for the 353 nets across
         the slices
       - Worse, with 12 pins over and the worst at 400 ps at a
         pass-through NOR
     * - ``repair_design -slew_margin 30`` on the global routes
       - No change, since the global routes read the wires at 155 ps
     * - ``repair_design -max_wire_length 150`` on the global routes
       - No change, since routed nets are not cut for length
     * - A BUFx8 half way on every two-pin net 150 um or more long north to
         south
       - Passes (below)

  After global placement, 72 nets get the repeater (the flow's placement
  log), which legalization moves into a channel.
- The drop map of ``full2_top`` had the whole north strip at 8 to 25 mV and
  the rest of the die under 2.5 mV. The strip's own M7 straps are 3.6 um
  stubs between the north edge and the slices' macro grid, whose M7 ends
  4.9 um short of them, so the strip reached M7 over the slices only
  through its one M6 pair and the channels. The west end lies 87 um from
  the first channel. The feed rows were moved to ten, 27.9 um apart, the
  last over the north strip (``doc/plan.rst``, Power and IR drop), and are
  now written from the grid by ``scripts/feed_points.py``.

Partial run ``check5_top`` (electrical, ir and clocks) on these layouts
passed every item of the three checks. Electrical and clocks still failed,
only because their pending rows then had nothing left to cover and had to
go. The drop was 0.35% on VDD (2.44 mV at a ready-queue SRAM) and 0.35% on
VSS.

The GDS writer also put time stamps into each file's header, so an
unchanged layout streamed to new bytes, and sign-off's ``levels`` check
would find the slice's GDS judged by no run of its own. The stream now
writes none, and the same DEF gives the same bytes.

==========================  ====================  ====================
Item (sign-off)             ``top_check3``        ``check5_top``
==========================  ====================  ====================
port-register skew, SS      73.5 ps (53 over)     passes
clock-pin slew, TT          71.3 ps (14 over)     passes
data slew, SS               439 ps (4 over)       passes
IR drop VDD / VSS           within 2.0%           0.35% / 0.35%
LVS                         slice cell differs    passes (``full2_top``)
==========================  ====================  ====================

Whole runs
----------

On the layouts of commit 8498b4d, the slice's run first, then the top's
(``--record``, figures in ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS cqe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==================  ========================
Figure (sign-off)              ``full_cqe_slice``  ``full_cqe_top``
=============================  ==================  ========================
setup, func SS                 +174.8 ps           +49.5 ps
hold, func FF                  +5.7 ps             +6.9 ps
port-register skew, SS (clk)   13.5 ps             20.1 ps
clock insertion at SS          330.5 ps            537.9 ps
clock-pin slew, TT             30.1 ps             28.5 ps
IR drop, worst rail            0.12%               0.74%
power                          36.9 mW             178.8 mW with the slices
placed cells                   15,760              43,439
router violations, DRC         0, 0                0, 0
=============================  ==================  ========================

The top's drop in the whole run (0.74%, 5.15 mV at ``u_slice0``) is above
the partial run's 0.35%, although both judged the same feed points. The
cause was not looked into.
