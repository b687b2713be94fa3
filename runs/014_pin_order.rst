Pins from the pin order files
=============================

Chip integration needs the order of the pins along each edge fixed and
known. Until commit be11cfb the floorplan scripts gave the pin placer one
region for each group of pins (``set_io_pin_constraint``, then
``place_pins``), and the placer chose the order inside each region. Only
the top's ``pb_in`` was placed pin by pin, at a fixed pitch.

Now ``flow/cqe_slice/pins.csv`` and ``flow/cqe_top/pins.csv`` list every
signal pin with its edge, order along the edge, layer, position, size and
status. ``scripts/pin_order.py`` wrote them from the floorplan DEFs of
run P0 below, and the floorplan scripts place each pin from its row with
``place_pin`` (``flow/common/pin_order.tcl``). The pin placer makes every
pin an even number of grid points long, so it gives the 37 nm M3 pins that
``place_pins`` made 38 nm. The script therefore gives each pin the shape of
its row after placing it, and stops if the placed shape was more than one
grid point off on any side, which is what happens when a track is taken.

Both runs are ``make THREADS=4 PNR_THREADS=4 gds-cqe_top``, P0 at be11cfb
and P1 with the flow files of cda0e6c, on a machine shared with other jobs:

=============================  =========================  =============================
Figure                         P0, regions                P1, order files
=============================  =========================  =============================
slice floorplan DEF, sha256    ``9ec0c4f5b13d3bb4...``    the same bytes
slice routed DEF, sha256       ``cab00795930bca6d...``    the same bytes
top floorplan DEF, sha256      ``330f5b2efcf3a3a1...``    the same bytes
top routed DEF, sha256         ``b3ed1f5dc0d02255...``    the same bytes
slice setup at SS, hold at FF  +136.5 ps, +8.2 ps         +136.5 ps, +8.2 ps
top setup at SS, hold at FF    +26.3 ps, +8.1 ps          +26.3 ps, +8.1 ps
slice cells, top cells         16,175, 42,869             16,175, 42,869
top floorplan stage            about 5 s                  21 s
whole run                      4 min 46 s with synthesis  6 min 56 s from the floorplan
=============================  =========================  =============================

P1 stands in the run table as P1 (slice) and T-P1 (top). The slack figures
are the ``SUMMARY 5_finish`` lines of each level's
``5_finish.log``, on the flow's extracted wires. The routed netlists and the
flow's setup and hold reports of both levels are the same bytes too. The
top's floorplan stage is slower because 2,954 pins are placed one at a
time: the pin step alone took 11.6 s in a separate session. The stage
times are read from the logs' dates, and other jobs ran beside P1. P0 gives
the final figures of W4 and T-W5, which were built with eight threads.

``make pin-order-check`` passes on P1's routed DEFs:

.. code-block:: text

   pin_order: PASS, 359 pins of build/cqe_slice/5_finish.def as in flow/cqe_slice/pins.csv (south 359)
   pin_order: PASS, 2954 pins of build/cqe_top/5_finish.def as in flow/cqe_top/pins.csv (south 2481, east 97, north 376)

``make pin-order-check-eco`` passes on the ECO slice made by ``make
eco-cqe_slice`` on P1's slice. The script, run again on P1's floorplan DEFs,
writes both files again unchanged but for the command in their first line.

The slice's pins are still bunched as the pin placer left them (design
review F-3): park pins over x = 32.88 to 42.89 um and dispatch pins over
58.37 to 68.45 um, two M3 tracks apart. The order files keep that layout;
spreading the pins is a change of the files and a new layout.

Not run: the sign-off command on P1, flat timing and the project's other
checks. Since the DEFs and netlists are the same bytes as P0's, their
results are those of the same layouts.
