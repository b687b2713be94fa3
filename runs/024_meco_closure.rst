Closure of release 1.2: flat hold at the top's ports, the metal-only revision
============================================================================

Work of 2026-12-24, evening, on the layouts of ``runs/023_spares_and_meco.rst``:
the project's own checks on them, a flow fix for the one that failed, and the
closure of the metal-only revision ``cqe_top_meco``. Every run below was made
by hand; none is a release run.

Own checks on the first 1.2 layouts
-----------------------------------

``make scan-shift xcheck flat-timing targets model-compare`` and ``make
eco-checks`` ran on the build of commit 6b3a4b1 (4 threads). Scan shift, the
reset check, the targets and the model comparison passed on both revisions.
Flat timing failed at FF, in both modes, on both revisions:

.. code-block:: text

   FLAT func ff hold worst -6.3 ps tns -37.2 ps, 69954 endpoints
   FLAT   top_to_top      18444 endpoints, 13 failing, worst -6.3 ps
   FLAT FAIL: hold slack -6.3 ps

The 13 endpoints are registers behind ``core_disp_ready`` and
``core_park_data``. The level's sign-off run read the same path at +6.3 ps.
The constraints count the ports' budgets from the registers' mean clock
arrival (``at_mean_arrival``); read flat, with the slices' registers among
them, the reference register's clock arrives 12.6 ps earlier at FF (324.3 ps
on a register of ``u_slice2`` against 336.9 ps on one of the park crossbar),
so the input's data launches that much earlier against the same capture.

The top's route stage now lowers the minimum input delay of the ``core_*``
and ``resp_*`` inputs by 12 ps while it repairs hold (``port_hold_guard`` in
``flow/cqe_top/setup.tcl``, ``apply_port_hold_guard`` in
``flow/common/summary.tcl``); views, mode constraints and reports read the
constraints alone. The rebuilt top has 44,162 cells (425 more), flow setup
+28.2 ps and FF hold +8.3 ps, and flat timing passes at every corner in both
modes:

.. code-block:: text

   FLAT func ss setup worst 15.1 ps, hold worst 20.7 ps
   FLAT func tt setup worst 166.5 ps, hold worst 16.0 ps
   FLAT func ff setup worst 244.6 ps, hold worst 5.2 ps
   FLAT shift ss setup worst 461.9 ps, hold worst 20.7 ps
   FLAT shift tt setup worst 583.9 ps, hold worst 16.0 ps
   FLAT shift ff setup worst 652.3 ps, hold worst 5.2 ps

The level's hand sign-off run of the rebuilt top (``full_cqe_top``, with the
slice's GDS missing from its build, so drc, lvs, power and ir ran again in
``part_cqe_top``): every check passed, with setup +25.9 ps at SS, hold
+5.2 ps at FF, 44,162 placed cells (4,829 of them hold cells) and drc, lvs,
power and ir passing in the second run; sequential power at TT is
4.092 mW, as before the guard (``rec_top2``), so that pending row stays.

The metal-only revision
-----------------------

The layout of runs/023 (M5 there) missed setup by 239 ps at SS in sign-off.
The worst path, read on the flow's extraction, showed three causes:

- depth: nine gates from a field to a mask register (NOR, NAND, OA21 to the
  select, an inverter, the pair's ``any`` NAND, three AO22 levels and an
  AO21 for the reset), with x1 gates driving 9 to 10 pins;
- branches: 20 field nets were tapped 60 to 128 um from their new pins. The
  fields come from the park ports on M6 and reach the decoder only as a
  stack of vias onto a dead gate's pin, with no stretch of M2 to M5 near it;
  the taps lay on the buffers' nets at x = 338 to 418 um, and the branches
  ran back on M4 and M5 (132 ps of wire and 399 ps of slew at one NOR input);
- the valid nets: each upper core's valid gained 13 pins, and with it 281 ps
  of slew at the decoder.

The changes (``flow/cqe_top/meco.tcl``, ``flow/common/meco.tcl``,
``scripts/meco_splice.py``, ``scripts/meco_avoid.py``, *Bestla-CQE plan*, ECO:
configuration fields in metal):

- seven gates from a field to a mask register: the reset enters through the
  masks' ``any`` and ``keep`` terms, the pairs' first term takes the upper
  core's own select, no inverter sits between a select and the muxes;
- the nets that reach every bit of a mask come from two gates or from the
  size-2 OR-AND gates, so no x1 spare drives more than seven pins;
- each gate takes the nearest free spare to the mean of its inputs' points
  (a base net where its branch will leave its wire), within 45 um of the
  decoder and not within 6 um of the die's edge;
- a net with no stretch near the decoder may be tapped on M5 in line with a
  via landing, the gap bridged by the splice from the landing's via to the
  branch's point on the tap;
- the edit, routing session, splice and router's check run in passes, each
  avoiding the spares and taps that the last pass's check found in a
  violation.

Trials on the routed base, flow timing on the flow's extraction (the change's
worst path to a mask register):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Change's worst slack (ps)
     - Slews over 0.32 ns
     - Router violations after the splice
   * - M5 (runs/023)
     - nine gates, nearest spares to the decoder's centre
     - -304.7
     - 4
     - 9, one round of repair left them
   * - M6a
     - seven gates, x1 drivers of 7 to 16 pins, valids +13 pins
     - -99.9 (a valid's path)
     - 2
     - 11 (shorts at two taps)
   * - M6b
     - as M6a with own selects for the pairs, copies of the wide nets
     - +153.6
     - 2
     - 11
   * - M6c
     - as M6b on the rebuilt base, spares within reach, passes
     - not read (the change's paths off the list of the worst)
     - 5 (up to 421 ps, branches of 70 to 141 um)
     - 7, then 0 in pass 2
   * - M6d
     - as M6c with landing taps
     - not read (the change's paths off the list of the worst; the level +26.5)
     - 0
     - 7, then 0 in pass 2

In M6d 10 of the 117 branches start from a landing tap. Its first sign-off
run read four of those ten nets as open: their bridges lay in the landing's
and the tap's metal but at no point of either wiring, and sign-off's reader
joins wires at their points. The bridge now runs from the landing's via to
the branch's point on the tap (the flow's own extraction had joined all ten
either way).

The layout of M6d with the bridges joined at points, signed off by hand
(``full_cqe_top_meco``, 8 threads):

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row cqe_top_meco:electrical: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row cqe_top_meco:slack: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row cqe_top_meco:routing: remove the row

Setup at SS is +22.7 ps (the base's worst path, not the change's) and hold
at FF +1.9 ps, 3.3 ps below the base's: the new wires couple onto the
clock branch ``clkbuf_4_1_0_clk`` near the decoder, which the flow's timer
reads 3.7 ps slower. The revision's rows in ``signoff/pending`` were
then removed, and its figures recorded from ``rec_top_meco`` and
``rec_top_meco2``. The eqcheck job proves the routed netlist equal to the
patched RTL. A second whole run on the same layout, with the rows removed
and the figures recorded (6 threads), ended:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS cqe_top_meco: 31 passed; not applicable: antenna, rebuilt, faults

Own checks on the present layouts
---------------------------------

- Base (``make scan-shift xcheck model-compare`` and ``make flat-timing``
  on the rebuilt top): scan shift and the reset check pass at both levels,
  the model comparison passes at SS, TT and FF (worst optimistic 1.18 ps at
  the top), flat timing passes as above. ``make targets`` was not run on the
  rebuilt top by hand: its sign-off report came in two parts.
- ECO revision (``make eco-checks``): scan shift, the reset check, flat
  timing (FF hold +5.2 ps, SS setup +14.5 ps) and the model comparison
  pass. ``make targets`` passed 14 of 15 and missed only "cqe_top sign-off
  report of this DEF", since the ECO top's sign-off report in that build
  was of the top before the port hold guard; ``full_cqe_top_eco`` was then
  run on the present top and ended SIGNOFF PASS (30 passed; setup +25.9 ps,
  hold +5.2 ps, 181.87 mW with the ECO slices).
- Metal-only revision (``make meco-checks``): scan shift and the reset
  check pass on its netlist, flat timing passes at SS, TT and FF in both
  modes (func SS setup +11.3 ps, FF hold +1.8 ps), and ``make targets``
  passes 15 of 15.
- Hand-off: ``make handoff`` on the same build (8 threads) wrote all five
  folders, ``cqe_top_meco`` among them, with its GDS, abstract, netlist,
  Liberty and sign-off's SPEF at SS, TT and FF, the mode constraints and
  the pin order file.
