Designed pin pitch on the slice's south edge
============================================

The slice's 359 signal pins stand on its south edge where the pin placer
put them, and ``flow/cqe_slice/pins.csv`` keeps them there (design review
F-3): the park pins over 32.88 to 43.46 um and the dispatch pins over
57.65 to 68.45 um, 0.072 um apart, so each slice's crossbar wires at the
top meet in two windows of about 10 um. We spread the pins at a designed
pitch and judged that at the top's placement and quick global route, at
the top's clock tree and at the slice's own layout through routing. It
does not save buffers or wire beyond the spread of the flow's own results,
and the slice loses setup, so the order file stays as it is.

Pitch from the floorplan
------------------------

The slice is 101.304 um wide. Its bank columns cover 0.54 to 17.26 um and
84.04 to 100.76 um of the edge, the channel between them 17.26 to 84.04 um,
and the pocket of 48 rows (12.96 um) under both columns holds the port
registers. The pins are on M3, whose tracks are 36 nm apart. The slice
routes to M5, with tracks 48 nm apart, and its M5 straps take 0.312 um of
every 2.16 um.

On the top's side every slice port has a register, and the placer stands
it under its pin: in the present layout the top's cells on the park and
dispatch pins of slices 1 to 3 lie 1 to 4 um from their pins on average
(``scripts/slice_port_spans.py`` on run PB0's placed top). Their other
side reaches all eight core groups across the whole south strip. The
span of the top's cells therefore follows the pins, and the window for
each group has to come from the slice. We tried two:

- Channel: each group over the channel between the bank columns, in the
  present order. Park pins with the scan inputs (148 pins) go from 17.5 to
  43.5 um at 0.144 um, the response, ready, clock, reset and scan enable
  pins (60) from 44.4 to 57.0 um at 0.180 um, and the dispatch pins with
  the slice index and scan outputs (151) from 57.6 to 84.0 um at 0.144 um.
  A pitch of 0.144 um is four M3 tracks and three M5 tracks.
- Full edge: park pins from 1.0 to 43.5 um at 0.288 um and dispatch pins
  from 57.6 to 100.3 um at 0.252 um, under the bank columns too.

Routing does not bound the pitch from above. The present 0.072 um (one
free M3 track between pins) routes at both levels with no violations, so
every wider pitch leaves more tracks to each pin. The window sets the
pitch, as the largest whole number of M3 tracks that fits.

``scripts/pin_order.py`` wrote each trial file from PB0's floorplan DEF
with ``--spread``, which keeps the order of the edge and places a run of
pins evenly in a window. The channel file came from:

.. code-block:: text

   python3 scripts/pin_order.py --def build/cqe_slice/1_floorplan.def --out flow/cqe_slice/pins.csv \
     --edges south --spread park_valid 'scan_in[7]' 17.5 43.5 \
     --spread 'resp_data[29]' 'resp_record[0]' 44.4 57.0 --spread 'slice_index[0]' 'disp_data[79]' 57.6 84.0

Runs
----

Every run started from the synthesis of efb5afa and built the slice
through routing and its views, then the top's floorplan, placement and
tree, with ``make THREADS=8 place-cqe_top`` and ``make THREADS=8
cts-cqe_top``, on a machine shared with other jobs. A change that should
not matter moves the flow's figures a long way, so we built each pattern
four times, moved along the edge by a few tracks:

- PB0 to PB3: the present pins (PB0), and the same pins of the park and
  dispatch groups moved by +2, -2 and +4 M3 tracks (``--spread`` over
  their present windows, moved by as much). PB0 gave the release
  layout's slice (+170.0 ps, 16,360 cells, ``runs/015_head_latency.rst``).
- PC0 to PC3: the channel pitch, moved by 0, +1, +2 and -2 tracks.
- PF0: the full edge, built once.

The table gives the range of each group and its mean in parentheses.
Setup is at SS and hold at FF, from the stages' ``SUMMARY`` lines. The
wire length and overflow are the quick global route's at the top's
placement. Buffers kept by setup repair are those inserted less those
removed. The slice-port nets' length is the half perimeter of every net on
a park, dispatch, response or ready pin of the four slices, from
``scripts/slice_port_spans.py``.

=================================  ==========================  ==========================  ==========
Figure                             PB0 to PB3, present pins    PC0 to PC3, channel         PF0, full
=================================  ==========================  ==========================  ==========
**Top, placement**
setup (ps)                         +53.3 to +80.6 (+68.7)      +94.3 to +114.1 (+102.0)    +87.5
buffers from electrical repair     3,123 to 3,434 (3,316)      3,241 to 3,290 (3,261)      3,301
buffers kept by setup repair       2,105 to 2,761 (2,559)      143 to 2,791 (2,075)        3,060
cells                              37,196 to 38,119 (37,842)   35,357 to 37,999 (37,303)   38,329
global route wire length (um)      850,741 to 866,006          849,833 to 853,183          852,473
                                   (858,662)                   (852,161)
overflow (tracks)                  2,400 to 3,510 (3,021)      2,282 to 3,115 (2,694)      4,047
slice-port nets (um)               19,452 to 36,117 (24,861)   25,783 to 29,416 (27,503)   32,831
**Top, tree**
setup (ps)                         -42.0 to +15.9 (-13.3)      -55.1 to -8.8 (-28.9)       -8.2
hold at FF (ps)                    +6.6 to +7.8                +7.4 to +7.7                +7.7
clock buffers                      662 to 1,134 (956)          700 to 1,016 (895)          1,003
hold buffers                       4,480 to 4,945 (4,780)      4,560 to 5,520 (5,042)      4,795
cells                              42,308 to 43,311 (42,821)   42,176 to 43,570 (42,767)   43,218
**Slice**
setup at placement (ps)            +59.5 to +118.6 (+82.8)     +92.7 to +158.5 (+115.5)    +153.2
quick route wire length (um)       265,464 to 268,412          265,784 to 270,837          272,699
finished setup (ps)                +147.5 to +170.0 (+156.6)   +101.0 to +138.3 (+121.5)   +157.8
finished hold at FF (ps)           +8.1                        +8.1 to +8.3                +8.1
routed wire length (um)            228,883 to 231,034          228,958 to 232,610          235,329
                                   (229,586)                   (230,230)
cells                              16,105 to 16,404 (16,252)   16,083 to 16,249 (16,143)   15,919
hold buffers in the pocket         92 to 170 (119)             127 to 156 (140)            155
=================================  ==========================  ==========================  ==========

Every slice has 189 input and 153 output port buffers in every run, and
every slice routed with no violations.

PB0 and PC0 at the top:

.. code-block:: text

   PB0  TIMING clk worst setup slack 53.3 ps, 53.3 ps without scan inputs
   PB0  SUMMARY 3_cts cells 43003 cell_area 6334 ss_wns 14.0 ss_tns 0.0 ss_hold 8.1 ss_hold_tns 0.0 ff_wns 226.3 ff_tns 0.0 ff_hold 6.6 ff_hold_tns 0.0
   PC0  TIMING clk worst setup slack 104.7 ps, 104.7 ps without scan inputs
   PC0  SUMMARY 3_cts cells 43570 cell_area 6367 ss_wns -55.1 ss_tns -157.4 ss_hold 13.2 ss_hold_tns 0.0 ff_wns 204.5 ff_tns 0.0 ff_hold 7.7 ff_hold_tns 0.0

The top's tree databases were also timed at SS in a session of their own,
with the constraints read after the tree, for the paths that end on a
slice input and those that pass through a slice output (clock, reset,
scan and slice index pins left out). Its worst slack over all paths is
within 1.3 ps of each run's ``SUMMARY 3_cts`` line, which also loads FF.

===============================  ==========================  ==========================  ======
Setup after the tree (ps)        PB0 to PB3                  PC0 to PC3                  PF0
===============================  ==========================  ==========================  ======
into a slice                     +42.7 to +81.6 (+63.0)      +19.6 to +72.2 (+35.8)      +42.7
out of a slice                   +87.5 to +141.1 (+123.5)    +34.4 to +125.5 (+88.5)     +109.9
===============================  ==========================  ==========================  ======

The worst path into a slice ends on ``u_slice0/ready_ready`` in eight of
the nine runs.

Findings
--------

- At the top's placement the channel pitch does better in every run:
  setup is 94 to 114 ps against 53 to 81 ps, and the global route's wire
  length 0.8% shorter on average. Overflow and the repair buffers overlap
  the present pins' ranges.
- The tree does not keep the gain. In every run of both groups the worst
  setup after the tree is a core input into a core's clock gate
  (``core_disp_ready[0]`` to ``u_dispatch_crossbar.g_core[0].u_output_gate``,
  ``core_park_valid[0]`` to ``g_core[0].u_park_port.u_main_gate``), which
  the slice's pins do not touch. The paths through the slice's pins are
  worse with the channel pitch (table above). The channel runs also took
  262 more hold buffers on average, and the same cells after the tree.
- The slice loses setup in every channel run, 121.5 ps on average against
  156.6 ps. The worst paths move from the SRAMs (``u_header.u_ram`` to
  ``u_bank2.u_ram`` in PB0) to the free list (``u_free_list.read_pointer``
  to ``read_record`` in PC0). We did not trace why.
- Spread pins pull the top's port registers apart, so the slice-port
  nets grow (27,503 um against 24,861 um on average).
- The full edge overflows more at the top (4,047 tracks) and adds 2.5%
  of routed wire to the slice.

Decision
--------

We keep the present pins. The channel pitch saves 0.8% of the top's wire
at placement, about 6,500 um, against about 2,600 um more in the four
slices. Its setup gain at the top is gone after the tree, where the paths
through the slice's pins are 27 to 35 ps worse on average, and the slice
itself loses 35 ps. No buffer count moves by more than the runs of one
pattern differ among themselves. ``flow/cqe_slice/pins.csv`` is unchanged,
and design review F-3 names this record.

Not run: the top's routing and finish for any of these runs, the sign-off
command, flat timing and the ECO. The trial order files are not kept,
since the commands above write them again from PB0's floorplan.
