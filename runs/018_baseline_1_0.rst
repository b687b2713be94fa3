Release 1.0 baseline census
===========================

This record counts what the release 1.0 layouts (commit 8343059) are made
of, so that release 1.1 can be read against it with the same target. We ran
``make census`` (commit cdcd70d) on the routed slice, the routed top and the
ECO revision's slice, with ``CENSUS_LEVEL`` set to ``cqe_slice``,
``cqe_top`` and ``cqe_slice_eco``. Its inputs were copies of the release
build's ``5_finish.def``, ``5_finish.odb`` and ``5_finish.spef`` of each
level, the synthesized netlists ``cqe_slice.v`` and ``cqe_top.v``, and the
slice's views for the top. The copied DEFs and netlists have the sha256 that
the sign-off runs ``full_cqe_slice``, ``full_cqe_top`` and
``full_cqe_slice_eco`` list among their inputs, so the census reads the
layouts that sign-off passed. From those run folders it read
``report.json`` and the workload activity ``activity/activity.tcl``. The
ECO revision's top has no layout of its own (it is the base top over the
ECO slice's views), so it was not counted. The census took 21 s for a
slice and 37 s for the top, with its timer sessions on four threads.

The ECO slice is compared with the base slice's synthesized netlist,
because the ECO edits the routed base slice and does not place its own
synthesis.

Cells
-----

The synthesized count holds the macros, so at the slice and the top it is
sign-off's ``synth_cells`` plus the five SRAMs of a slice or the four SRAMs
and four slices of the top. The ECO run's ``synth_cells`` (13,298) counts
the ECO's own synthesis instead. Placed cells are the DEF's components without fill
(``DECAP*``, ``FILLER*``). Without the taps and macros they equal sign-off's
``placed_cells`` at every level.

==================================  ==========  ==========  ==========
Cells                               slice       top         ECO slice
==================================  ==========  ==========  ==========
synthesized, netlist instances      13,206      28,196      13,206
synthesized, no longer placed       0           0           2
placed, without fill                18,599      51,880      18,680
placed, without taps and macros     16,360      44,287      16,441
left out: decap cells               30,023      90,231      29,988
left out: filler cells              12,110      30,975      12,125
==================================  ==========  ==========  ==========

=====================  ==========  ==========  ==========
Placed cells by kind   slice       top         ECO slice
=====================  ==========  ==========  ==========
combinational logic    6,896       19,390      6,894
registers              5,765       8,714       5,765
clock gates            540         84          540
tie cells              6           94          6
clock tree             809         691         809
hold                   835         6,211       838
setup repair           873         2,434       873
electrical repair      12          3,049       12
port buffers           350         2,942       350
scan enable tree       274         318         274
long-wire repeaters    0           72          0
pass-through drivers   0           288         0
ECO cells              0           0           80
tap cells              2,234       7,585       2,234
SRAMs                  5           4           5
slices                 0           4           0
all                    18,599      51,880      18,680
=====================  ==========  ==========  ==========

The layout adds 3,159 cells to the slice's 13,201 synthesized cells
(24%), of which hold, setup repair and the clock tree take about a quarter
each. The top grows by 16,099 cells (57%), and the largest shares are hold
(6,211), electrical repair (3,049, all ``load_slew`` but 58) and the port
buffers (2,942, of which 10 on the scan inputs). The ECO took two synthesized
cells of the bank arbiter out and placed 80 cells (12 of them the park loss
counters' flops), and its hold repair added 3 hold cells.

Hold cells by endpoint class
----------------------------

Each hold cell takes the class of the endpoints whose worst hold path at FF
passes it. The classes are those of ``make hold-paths``. The slice has no
crossbars, pass-through or slice outputs, so those lines are empty.

=========================  ==========  ==========  ==========
Endpoint class             slice       top         ECO slice
=========================  ==========  ==========  ==========
from input ports           243         3,629       243
scan links                 583         2,317       586
crossbars and core ports               104
SRAM inputs                4           67          4
output ports               0           18          0
pass-through                           11
other registers            0           6           0
from slice outputs                     1
several classes            0           3           0
on no worst path           5           55          5
all                        835         6,211       838
=========================  ==========  ==========  ==========

Scan links and input ports take 99% of the slice's hold cells and 96% of
the top's. The SRAM inputs need almost none, since the SRAMs' clock pins
hang on an early branch of the tree.

Clock trees
-----------

Levels are the buffers and inverters from the clock port to a register,
and every register passes at most one clock gate. Arrivals are the rising
edge's late arrival at the registers, with the 5% derate, on the flow's
SPEF, each corner in its own session.

=========  ======  =========  =======  ========  ======================  ======================
Level      Clock   Registers  Buffers  Levels    SS min / mean / max ps  FF min / mean / max ps
=========  ======  =========  =======  ========  ======================  ======================
slice      clk     5,765      809      6 to 8    322.4 / 341.1 / 364.8   174.7 / 184.9 / 194.1
top        clk     8,134      611      10 to 12  560.7 / 582.9 / 605.3   294.7 / 308.5 / 324.7
top        pb_clk  580        80       7         336.3 / 354.5 / 370.9   170.9 / 195.4 / 217.4
ECO slice  clk     5,777      809      6 to 8    322.4 / 341.2 / 364.9   174.7 / 185.0 / 197.0
=========  ======  =========  =======  ========  ======================  ======================

The buffers count every buffer and inverter of the clock's network, the
SRAMs' and slices' clock buffers and feeds included. At the top the slices'
clock pins arrive at 226 to 273 ps at SS, the slice's own latency ahead of
the top's registers, and the ready-queue SRAMs' at 517 to 572 ps. The
slice's SRAMs arrive at 282 to 316 ps at SS.

Power at TT
-----------

The timer's power of each instance at TT, on the workload activity of the
sign-off run of the same layout and the flow's SPEF, summed by cell kind:

=================  ======  ======  ==========
Group, mW          slice   top     ECO slice
=================  ======  ======  ==========
clock tree         1.816   2.986   1.823
clock gates        0.198   0.061   0.198
hold cells         0.051   0.193   0.051
registers          1.503   4.033   1.521
other logic        1.568   5.970   1.577
SRAMs              14.353  11.277  14.353
slices                     0.037
all                19.489  24.558  19.522
=================  ======  ======  ==========

Clock tree and clock gates together give the timer's clock group exactly,
the registers its sequential group, and hold cells with other logic its
combinational group. The clock nets' switching is part of the tree cells
that drive them, with the registers' clock pin loads, while a register's
internal power at its clock pin stays in the registers' line. The net from
the clock port to the first buffer has no driving cell, so its switching is
in no group. The tree and its gates draw 39% of the slice's logic power
(everything but the SRAMs) and 23% of the top's. Hold cells draw 1.0% and
1.5%.

Sign-off's own figures for the same runs, from ``report.json``:

=================  ================  ================  ================  ================
Group, mW          slice, timer      slice, sign-off   top, timer        top, sign-off
=================  ================  ================  ================  ================
clock              2.014             1.994             3.047             2.998
sequential         1.503             1.496             4.033             4.013
combinational      1.619             1.577             6.163             5.984
macro              14.353            32.843            11.315            168.917
total              19.489            37.910            24.558            181.912
=================  ================  ================  ================  ================

The cell groups lie 0.5% to 3% above sign-off's, which reads its own TT
extraction. The macro lines differ by design: here the SRAMs carry only the
placeholder power of their Liberty view and a slice at the top only the
switching of its pins, while sign-off adds each SRAM's locked power (18.5 mW
in a slice, 6 mW in the ready queue) and each slice's whole sign-off power
(4 x 37.910 mW). The ECO slice reads 2.021, 1.521, 1.627 and 14.353 mW
against sign-off's 2.001, 1.514, 1.585 and 32.843.

Every pin took the file's activity, or on the clock network the clock's
own (73,405 and 1,114 pins in the slice, 156,595 and 1,928 at the top).

Not covered
-----------

- The ECO revision's top, which has no layout of its own.
- The hold classes follow the worst path into each endpoint under the
  layout constraints, which leave ``scan_en`` free, so functional and shift
  paths are mixed; 5 hold cells of the slice and 55 of the top lie on no
  worst path.
- Trees and power were timed on the flow's SPEF, not on sign-off's
  extractions.
- The census judges nothing that sign-off's power check judges. Its power
  split is an analysis beside that check.
