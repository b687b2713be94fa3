Analysis of the wider slice's layouts
=====================================

The layouts read here are those of commit 6f0c093: the slice of
101.304 x 183.33 um (two payload banks per column over a 13 um south pocket,
header SRAM at the north end of the channel) and the top of
470.34 x 236.79 um. Sign-off judged them in ``full_cqe_slice`` (PASS) and
``full_cqe_top``. That top run was emptied by the next run of the same name
before its report was written, so its figures below were read from its
timing, parasitics and ir folders while it ran. The top's tree and route
stages were repeated from its placement with four threads (run K1 in the run
table); they wrote the same tree DEF and the same stage summaries as the
build, and the same 46,619 nets and 152.67 pF in the routed SPEF as the
SPEF that the flow wrote for sign-off, so K1 stands for that layout where its
files were gone.

Pictures
--------

The README's picture hid the supply nets already. What covered the slices
was the top's own M7 signal routing, mostly the pass-through bus at one
wire every 1.5 um, and inside the slice the M5 signal routing of the
channel. ``make doc-pictures`` now draws ``doc/images/cqe_slice.png`` and
``doc/images/cqe_top.png`` with OpenROAD (``flow/common/picture.tcl`` and
each level's ``flow/LEVEL/picture.tcl``): supply nets, the macros' supply
pins and blockages and the fill are left out, only M4 (slice) or M6 (top)
signal wires are drawn, and the cells of each unit are coloured. The top's
picture is 196 kB at 0.6 um a pixel, the slice's 296 kB at 0.3 um. Both
were drawn from the layouts of commit 6f0c093, so they must be drawn again
for a later layout.

Hold cells at the top
---------------------

The routed top holds 7,628 hold cells, 5,784 of them from the tree stage.
``make hold-paths`` (``scripts/hold_paths.tcl``, ``scripts/hold_classes.py``)
took the worst hold path into each of the 28,644 endpoints at FF on the
flow's SPEF and grouped the hold cells on them by endpoint, in K1 and in the
trial K2 below:

=========================  =========  =========  ==========  ======  =======  ==========
Endpoints                  endpoints  padded K1  hold cells  launch  capture  hold cells
                                                 K1          K1      K1       K2
=========================  =========  =========  ==========  ======  =======  ==========
from input ports           11,094     2,094      4,163       291.9   334.1    3,942
scan links (SI)            8,704      1,834      2,178       306.5   356.5    2,415
from the slices' outputs   692        382        778         84.2    354.6    31
crossbars, core ports      4,218      362        460         304.4   360.2    484
other registers            1,343      12         15          309.4   354.1    23
output ports               1,445      5          5           302.4   356.1    39
slice and SRAM inputs      860        0          0                            0
pass-through               288        0          0                            0
all                        28,644     4,689      7,594                        6,915
=========================  =========  =========  ==========  ======  =======  ==========

Launch is the launching register's clock arrival, the clock pin of a
slice or the input delay's reference arrival, and capture the capturing
register's, in ps at FF. A few hold cells lie on no endpoint's worst path.

The slices' outputs were launched too early. Their clock pins, and the
ready-queue SRAMs', are taken off the tree and hung again on a branch
chosen by arrival (``flow/common/clock_pins.tcl``). The search for branches
followed buffers only, and this tree has an inverter pair with the first
inverter right under the root buffer (``clkbuf_1_0_0_clk``, INVx6). The
root net was therefore the only branch:

.. code-block:: text

   CLOCK u_slice1/clk kept on clknet_0_clk, -124.4 ps off its aim, 111 um of feed with 1 repeaters
   CLOCK u_slice1/clk at 671.6 ps, its latest register -147.5 ps off the registers' mean
   CLOCK u_ready_queue.g_bank\[3\].u_bank.u_ram/clk kept on clknet_0_clk, -248.5 ps off its aim, ...

The slices came 35 to 124 ps and the SRAMs 177 to 248 ps ahead of their
aims at SS. Slices 1 and 2 launched their dispatch beats early into the
dispatch crossbar's registers (617 of the 778 cells), and the early SRAMs
gave setup of -165.8 ps at the tree (``ce_in`` of bank 0), which took 999
buffers and 9,528 resized cells to repair. The search now walks through
inverters and offers the nets under an even number of them, and a pin kept
more than 30 ps off its aim stops the stage (commit f9861de). The slice's
tree has buffers only, and its tree stage wrote the same DEF as before. The
trial K2 ran the top's tree and route stages of this commit on K1's
placement; a build of both levels from synthesis with the same scripts and
four threads gave the same placement and the same stage summaries.

=============================  ============  ============
Top (flow, SS setup, FF hold)  K1 (base)     K2 (fixed)
=============================  ============  ============
slice pins off their aim (ps)  -124 to -35   -19 to -7
SRAM pins off their aim (ps)   -248 to -177  -9 to +6
setup at the tree (ps)         -165.8        -66.9
hold cells at the tree         5,784         5,313
setup repair at the tree       999 buffers   866 buffers
hold cells added in routing    1,841         1,624
hold cells in the routed top   7,628         6,938
of which behind slice outputs  778           31
placed cells                   44,458        43,692
setup / hold, routed (ps)      +34.3 / +8.1  +33.0 / +8.1
=============================  ============  ============

The rest of the hold cells do not come from the clock structure:

- Input ports (4,163 cells in K1, 3,392 of them on ``core_park_data``, two
  per bit). The locked limits hold every input's ``-min`` delay at
  0 against the registers' mean arrival, and the input delay's reference
  pin gets no credit for the clock path that it shares with the capturing
  register. At FF the reference arrives early (derated by 0.95) at about
  307 ps and the port register late (1.05) at about 350 ps, so the 5% on
  the top's insertion delay alone costs about 30 ps. With 8 ps of
  uncertainty, about 6 ps of hold time and the flow's 8 ps of margin, less
  the 14 ps of the input buffer, each bit needs about 50 ps of hold cells.
  Only a shorter tree (16 levels, 307 ps at FF) or a smaller margin would
  cut them.
- Scan links (2,178 cells in K1). The chains are stitched by place and cross the
  clock gates' branches, which part high in the tree: in the path
  ``g_core[3].output_data_register[108]`` to ``spare_data_register[118]``
  the common part earns 26.7 ps of reconvergence credit against 53 ps of
  launch to capture, so a 37 ps clock-to-output misses its 9.7 ps hold time
  and the 8 ps uncertainty.

Later builds of the top from commit 3e5d5a5 (pass-through wires at twice
the width) had buffers under the root: one hung every pin within 15 ps of
its aim with the old search, and on one ``make hold-paths`` read 38 hold
cells behind slice outputs and 6,034 on all paths. The fault thus depends
on where the tree builder puts its inverters, and the 30 ps bound now stops
the stage when it recurs.

Extraction and the flow's wire values
-------------------------------------

``scripts/spef_compare.py`` compared the flow's SPEF with sign-off's SS
SPEF net by net, on each level's routed DEF. Resistance and capacitance per
um of each layer were fitted by least squares to each net's length per layer
and vias:

=====  ==========  =========  ===========  ==============  =================
Layer  R platform  R fitted   C platform   C flow, fitted  C sign-off, fitted
       (ohm/um)    (ohm/um)   (fF/um)      slice / top     slice / top
=====  ==========  =========  ===========  ==============  =================
M2     46.2        29.7       0.185        0.186 / 0.246   0.160 / 0.208
M3     36.3        31.3       0.154        0.171 / 0.141   0.156 / 0.127
M4     20.3        18.0       0.189        0.157 / 0.220   0.150 / 0.208
M5     19.3        19.0       0.172        0.167 / 0.151   0.162 / 0.142
M6     11.9        11.9       0.176        - / 0.215       - / 0.214
M7     12.5        12.5       0.147        - / 0.102       - / 0.102
=====  ==========  =========  ===========  ==============  =================

Both extractions give the same wire resistance. Their via resistances are
the platform's (17.0 and 17.7 ohm a V1 to V3 cut, flow and sign-off). The
flow's extraction has about 7% more capacitance, but sign-off puts more of
it in couplings far along the wire, so the Elmore delay of the wire alone
(pin capacitance left out) is larger in sign-off's on long upper-layer
nets:

======================  ======  =======  ===============  ===============  =================
Nets (main layer)       nets    wire um  C flow / s-o     R flow / s-o     Elmore flow / s-o
                                         (pF)             (kohm)           (ns, summed)
======================  ======  =======  ===============  ===============  =================
top M7, 150 um or more  261     57,004   6.73 / 6.66      788 / 791        10.60 / 12.00
top M6, shorter         2,955   203,531  41.96 / 40.74    4,261 / 4,312    29.55 / 31.64
top M2, shorter         11,861  106,006  22.83 / 19.94    4,622 / 4,690    26.75 / 24.60
top, all                46,619  792,208  152.67 / 142.29  24,646 / 24,973  114.15 / 116.72
slice M5, shorter       1,808   69,803   11.97 / 11.40    1,973 / 1,993    8.15 / 8.89
slice, all              16,964  229,608  38.84 / 35.99    8,916 / 9,044    23.46 / 24.21
======================  ======  =======  ===============  ===============  =================

The longest top nets are the pass-through wires, for example
``u_pass_through._0401_`` (340 um): 44.9 against 43.4 fF, 17.3 against
19.4 fF of coupling, 5,051 against 5,084 ohm and 117.0 against 123.7 ps.

Timing, on the same layouts, in ps (setup at SS, hold at FF):

===============================================  ==============  ==============
Parasitics and timer                             Slice           Top
===============================================  ==============  ==============
flow's SPEF, flow's timer (the flow's figure)    +136.5 / +8.2   +34.3 / +8.1
sign-off's SPEF, flow's timer (``rc-timing``)    +144.4 / +6.4   +36.6 / +6.6
sign-off                                         +144.8 / +6.4   +35.9 / +6.6
global-route estimate, platform values           +121.5 / +8.0   -3.3 / +7.7
global-route estimate, fitted values             +130.6 / +7.9   -21.2 / -1.3
===============================================  ==============  ==============

The flow's own figures on extracted wires are within 1.6 ps of sign-off's
at the top and 8.3 ps (setup, pessimistic) at the slice, and within 1.8 ps
on hold, which the flow's 8 ps hold margin covers. The timers agree within
0.7 ps on the same SPEF, so the difference is the extraction's. The layer
values of ``set_layer_rc`` set only the estimates of placement, tree and
global route, which at the top read setup 38 ps worse than sign-off; the
worst estimated path, ``resp_valid[0]`` into a response port's clock gate,
lost its slack in the estimated clock latencies (95 ps more at the input
delay's reference, 67 ps more at the gate). The fitted values made the
estimate worse at the top (-21.2 ps) and better only in the slice, so no
change of ``flow/common/platform.tcl`` is proposed. The older floorplan's
top gave the same picture: +49.1 / +8.1 in the flow, +49.2 / +6.9 on
sign-off's SPEF, +49.5 / +6.9 by sign-off, and M7 nets of 150 um or more
12% slower by sign-off's extraction.

Static IR drop
--------------

``full_cqe_top`` of these layouts fed each net at 9 rows of feed points
(``make feed-points``, rows 27.5 um apart from 14.04 um) and read:

.. code-block:: text

   VDD  Worstcase IR drop: 9.61e-03 V  Percentage drop: 1.37 %  at u_slice0 (50.962, 140.265)
   VSS  Worstcase IR drop: 2.82e-02 V  Percentage drop: 4.02 %  at clkbuf_leaf_23_pb_clk (10.368, 235.98)

The VSS drop, over the top's 2% share, lies in the north strip's west end
on the top's own grid. The strip's M7 stubs of VSS span 235.47 to 236.79 um
and those of VDD 233.86 to 236.79 um, so the top row at 234.04 um fed VDD
at 173 points and VSS at 22, all on full-height straps in the channels and
the east column. The west end of the strip lay 104 um from the nearest VSS
feed, and on VDD, fed along the whole strip, the strip's worst was 1.3 mV.
The next whole run of the top, on the layout with the pass-through wires
at twice the width (commit 3e5d5a5) and the same grid, read 3.85% (26.9 mV)
on VSS at ``u_pass_through.north_drive_22`` (5.778, 234.36) and the same
1.37% on VDD. A top row at about 236.1 um crosses 173 stubs of each net, and so do rows
14.04 um plus multiples of 27.7575 um (still within the 31.8 um that the plan
derives). Neither the rows nor the generator were changed here, and the
feed-point generator only fails on a row that crosses no stripe, so it took
this one.

Each slice's 37.2 mW (its own run's figure) enters the top's grid at its M5
pin shapes on a single row at the slice's mid-height, which is how the
drop check places a hardened block's current. Its worst node, 9.6 mV on VDD
and 10.6 mV on VSS, is that row. In the older floorplan the row (155.25 um)
lay 2 um from a feed row and the slices read 3.9 mV (VDD) and 5.2 mV (VSS).
Here it lies 11 and 16.5 um from the rows at 151.27 and 123.77 um. The
ready-queue SRAMs read 2.5 mV and the top's own cells at most 1 mV outside
the north strip.

This also explains the older floorplan's two figures. The partial run
``check5_top`` read 0.35% (2.44 mV) at a ready-queue SRAM, and the whole run
``full_cqe_top`` 0.74% (5.16 mV on VSS) at ``u_slice0`` (44.272, 155.25). The
whole run of the ECO top on the same layout, whose ir folder still exists,
reads 2.45 mV at ready-queue bank 2 and 5.11 to 5.16 mV at the four slices'
rows, with 36.9 mW on each slice. The partial run's worst thus equals the
whole run's SRAM figure, and it carried none of the slices' current, most
likely because no whole run of the slice matched the slice then in use (the
same series of runs found the slice's GDS judged by no run of its own,
*Closing the top*). That is inferred, since the partial run's folder is
gone. Drop
figures of the top are comparable only from runs in which the slices' own
whole run already stands.

Not checked
-----------

- The trial K2 was not taken to GDS or judged by sign-off, and its tree has
  not been built on the later placement of commit 3e5d5a5.
- The feed-row change and its drop were not run; the 1.3 mV that VDD reads
  in the strip is the expected VSS figure.
- The fitted capacitances come from total net capacitance and lump pin
  access and via capacitance into the layers.
- ``tools/checks.mk`` says that the checks' inputs are built only when
  missing, but make remakes an order-only prerequisite whose own inputs
  are missing or newer, as a first version of ``make hold-paths`` did here.
  The flat timing and target checks share that pattern.
