Release 1.3
===========

Release 1.3 mends four faults of the release 1.2 RTL that simulation at the
top's ports found (design review R13-1 to R13-4): a stray response merged
one cycle before its record's tag return reached the new task, a response
held in a port's skid register behind another slice's full queue missed the
merge bound, a park stalled behind a dispatch beat waiting for another core,
and the head-to-beat assertions lost a tag when a core was chosen again
while a header-only packet waited at its pins. Each has a directed bench
phase that fails on the 1.2 RTL. An assertion of the merge bound now checks
every response in every bench run. The slice's core width is frozen, so the
outlines and pins of both levels are those of release 1.2. Every level of
every revision was laid out again from the mended RTL and signed off in one
run.

A per-core wait queue that met the 12-cycle bound from ready-queue head to
first beat while a core holds ``core_disp_ready`` low (R13-5) was laid out
and left out of the release, for the reasons below.

The per-core wait queue
-----------------------

Each core's output register got a wait queue of four beats, so that its
pins hold a whole record, and a dispatch ended when the core took its last
beat. A slice then never waits for a core, and every bench run met the
bound with every tag judged. The queues hold 4,128 registers in place of
the 1,032 spare registers of the two-beat pin stage, and synthesis put the
top at 34,046 cells and 6,859 um2 against 28,514 and 5,670 um2 without
them. ``runs/026_pin_queue.patch`` holds the crossbar and dispatcher change
against this release's RTL; the assertions' change that judged every tag
with it is not included. Layouts of the top, flow timing at SS (placement with ideal
clocks, the rest on the flow's extraction):

.. list-table::
   :header-rows: 1

   * - Layout
     - Placement
     - Route, with the ECO reserve
     - Finish
     - Note
   * - release 1.2 top (commit b30f58e, built again)
     - +63.6 ps
     - +28.2 ps
     - +28.2 ps
     - 44,162 cells
   * - queue, first build
     -
     -
     - -14.7 ps
     - core 6's park valid into its park port's main clock gate; a setup
       round on the routed database mended it (+13.4 ps), now part of the
       route stage
   * - queue, with that round
     -
     - -34.2 ps
     - +8.7 ps
     - 51,554 cells; reserve paths from park port 2 to the decoder
   * - queue, final RTL
     - -15.0 ps
     - -42.3 ps
     - -20.6 ps
     - 50,096 cells; core 1's park valid into its main clock gate, core 7's
       park data into its main register, the decoder into park port 1's
       skid gate
   * - park ports fenced over their pins
     - -135.0 ps
     - -162.4 ps
     - -162.4 ps
     - the crossbars' paths to the slices and the reserve paths lengthen
   * - wait queues fenced in the strip's upper half
     - -101.3 ps
     - global routing failed (GRT-0116)
     -
     - the reserve paths from core 0 reach -101 ps
   * - no ECO reserve
     - +80.9 ps
     - +11.6 ps
     - +11.6 ps
     - the metal-only change then misses by 114.1 ps (core 0's field into
       ``dispatch_enable[6]``)

The failing paths all run between the core pins, the park ports and the
configuration decoder in the east column. Placed freely, a park port's
registers spread along the strip towards the park crossbar and the decoder,
its main clock gate drives 129 registers across it and stands about 230 ps
early in the tree, and the reserve of 550 ps that the metal-only change
needs pulls the configuration bits east. With the queues' registers in the
strip that placement no longer met both the ports' input budgets and the
reserve. Two route-stage trials on the final RTL's database, the reserve off
during repair (-30.4 ps) and the repair's area allowance raised
(``set_opt_config -area_per_period 20``, -60.0 ps), were worse. Without the
reserve the base closed, but the metal-only revision did not.

The release therefore keeps the two-beat pin registers. The bound's
condition stands in *Bestla-CQE interface*, Ready queue and dispatch, and
``make held-core-dispatch`` gives the miss: cores 1 to 7 receive 6 of 56
dispatches in 800 cycles while core 0 holds its header beat.

The release run
---------------

``make THREADS=12 PNR_THREADS=8 signoff`` ran on a clean clone of commit
5feedd8, with an empty build folder, from 14:47 on 2026-12-25. It rebuilt
both levels and the three revisions from the RTL to GDS (the slice from the
start of synthesis to its GDS in under a minute, the top to its GDS by
14:52), checked the feed points and pin orders, signed off ``cqe_slice``
and ``cqe_top`` whole, ran the project's checks on the base, and laid out
the ECO revision. The ECO slice's run then failed one check, ``record``:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail synth_cells: 13566, recorded as 13298 (within 266)

The mended RTL had moved the ECO slice's synthesized cell count 2% past the
figure recorded for release 1.2 in ``runs/signoff.csv``. The make was
stopped there, and its remaining steps ran as separate commands on the
same build: the
ECO slice's pin order check, the ECO levels' runs with ``--record``, which
renews their rows of ``runs/signoff.csv``, ``make eco-checks``, the
metal-only stage, its equivalence proof and run, ``make meco-checks`` and
``make handoff``. Three things failed on the way and were mended at their
cause:

- The metal-only stage stopped with ``MECO no free spare of kind
  AO22x1_ASAP7_75t_* within reach``. One of the 15 spare islands within
  45 um of the decoder's centre stands within 6 um of the east edge, among
  the response pins, which leaves the change 112 of the 114 ``AO22`` it
  takes; the next island lies 48 to 51 um away. The reach is 52 um since
  commit 3713786.
- The script of those steps went on after that stop, and its metal-only run
  and checks overlapped those of the second script on the same build; both
  were stopped and the metal-only steps were run again alone.
- The metal-only run failed ``parasitics``: sign-off's extraction read one
  net, ``net38734``, in two pieces, the driver with the decoder's and the
  park crossbar's pins and the branch to two spares. The branch's bridge
  ran from the landing's via past the branch's via to the far end of the
  branch's wire, and the extractor joined nothing to a via inside the
  bridge; the same extraction on that DEF with the bridge ended at the
  branch's via joined the net. The splice of commit c02608c ended a piece
  of the bridge at each point of the branch on the tap, and the next run
  read the same net open again, since one piece lay over the branch's own
  wire. The splice of commit 247cc1c leaves such pieces out, an extraction
  of its layout read all 45,058 nets in one piece each, and the metal-only
  stage, its proof and its run were made again.

Both slice levels were then signed off again at commit 3713786, whose slice
bench adds the ready burst that catches mutant 105 of the top's run.
Between 5feedd8 and 247cc1c only the metal-only stage's inputs among the
layouts' inputs changed.

.. code-block:: text

   feed_points: 3126 points at 9 rows, as configured          (cqe_top, cqe_top_eco, cqe_top_meco)
   pin_order: PASS, 359 pins of build/cqe_slice/5_finish.def as in flow/cqe_slice/pins.csv (south 359)
   pin_order: PASS, 2954 pins of build/cqe_top/5_finish.def as in flow/cqe_top/pins.csv (south 2481, east 97, north 376)
   SIGNOFF PASS cqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS                                             (cqe_slice, cqe_top)
   RESET CHECK PASS                                            (cqe_slice, cqe_top)
   FLAT func ss setup worst 25.9 ps tns 0.0 ps, 70101 endpoints
   FLAT func ff hold worst 8.3 ps tns 0.0 ps, 70098 endpoints
   FLAT shift ss setup worst 600.2 ps tns 0.0 ps, 70101 endpoints
   TARGETS PASS: 15 of 15
   MODEL_COMPARE ss PASS worst optimistic 1.00 ps at u_slice2/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE_TOP ss PASS worst optimistic 1.44 ps at constraints/core_park_tag[58] max rise, tolerance 5.0 ps, 23608 arcs
   pin_order: PASS, 359 pins of build/cqe_slice_eco/5_finish.def as in flow/cqe_slice/pins.csv (south 359)
   SIGNOFF PASS cqe_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS                                             (cqe_slice_eco, cqe_top_eco)
   RESET CHECK PASS                                            (cqe_slice_eco, cqe_top_eco)
   FLAT func ss setup worst 25.2 ps tns 0.0 ps, 70197 endpoints
   FLAT func ff hold worst 8.3 ps tns 0.0 ps, 70194 endpoints
   TARGETS PASS: 15 of 15
   MODEL_COMPARE and MODEL_COMPARE_TOP: PASS at ss, tt, ff (ECO revision)
   MECO 249 spares taken ({114 AO22x1_ASAP7_75t_L}, {12 OA21x2_ASAP7_75t_L}, {14 INVx1_ASAP7_75t_L}, {15 AO21x1_ASAP7_75t_L}, {15 OA22x2_ASAP7_75t_L}, {31 NAND2x1_ASAP7_75t_L}, {48 NOR2x1_ASAP7_75t_L}), the farthest 49.528 um from the decoder's centre
   meco_splice: 291 nets wired anew, 117 nets with a branch added
   MECO router violations in the spliced layout: 0
   Verdict: EQUIVALENT (exit 0)                                (equivalence check, cqe_top_meco against its patched RTL)
   SIGNOFF PASS cqe_top_meco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SCAN SHIFT PASS, RESET CHECK PASS                           (cqe_top_meco)
   FLAT func ss setup worst 29.5 ps tns 0.0 ps, 70197 endpoints
   FLAT func ff hold worst 8.3 ps tns 0.0 ps, 70194 endpoints
   TARGETS PASS: 15 of 15
   SIGNOFF PASS cqe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults       (at 3713786)
   SIGNOFF PASS cqe_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults          (at 3713786)

The base of 1.3 beside release 1.2 (sign-off's figures, power at TT; hold
and clock-tree cells from ``make census``):

=====================================  ===============  ===============  ===============  ===============
Figure                                 Slice 1.2        Slice 1.3        Top 1.2          Top 1.3
=====================================  ===============  ===============  ===============  ===============
Setup at SS                            +157.5 ps        +163.8 ps        +25.9 ps         +39.6 ps
Hold at FF                             +8.4 ps          +8.3 ps          +5.2 ps          +8.6 ps
Placed cells                           15,575           15,829           44,162           43,347
Hold cells, clock-tree cells           268, 299         548, 321         4,829, 781       3,934, 640
Power, with the slices at the top      37.88 mW         38.06 mW         181.81 mW        182.71 mW
=====================================  ===============  ===============  ===============  ===============

The slice's hold cells doubled, and its sequential and combinational power
rose above release 1.0's (``signoff/pending``); 20.9 uW of the sequential
power is in the 18 registers of the stray window (R13-1), which load in
every cycle. The top lost 815 cells, most of them hold cells, and gained
13.7 ps of setup. Flat timing and the model comparisons pass on every
revision, the models within 1.5 ps of their routed levels.

Not run or not judged: the top's whole runs did not run the slice bench's
ready burst, which does not reach the top; ``make mutant-proofs`` ran only
the park port's and the response port's and tag table's cases that the
changed RTL touches; the census was read on the base alone.
