Runs
====

One row per layout run that decided something. Setup (WNS, TNS) is at SS
with 5% OCV and the SDC's uncertainty, from the flow's own timer; hold is
the worst hold slack at FF where the run had a tree, otherwise at SS with
ideal clocks. Overflow is the quick global route's total over the derated
capacity, in tracks. DRC is the router's violation count. Area is the
standard-cell area without macros. Sign-off figures are in the records that
name them, and a figure marked (sign-off) in the table is sign-off's.

``excerpts/`` holds, for each whole sign-off run that the README cites, the
status and items of every check, written from the run's ``report.json`` by
``scripts/signoff_excerpt.py`` (``make excerpts``). Paths in them are
relative to the project, or start with ``build/`` for the build folder of
the run. The present excerpts were written from release 1.3's build with
``make excerpts EXCERPT_BUILD=<release build folder> EXCERPT_COMMIT=247cc1c``;
the runs were made at 5feedd8 (base top, ECO top), 3713786 (both slices)
and 247cc1c (metal-only top), whose layouts are those of 247cc1c
(``026_release_1_3.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - S1
     - slice
     - placement
     - -13.0
     - -281
     - +3.3 (SS, ideal)
     - 1
     -
     -
     -
     - ``003_slice_floorplan.rst``
   * - S2
     - slice
     - placement
     - +102.1
     - 0
     - +3.3 (SS, ideal)
     - 0
     -
     -
     -
     - ``003_slice_floorplan.rst``
   * - S4
     - slice
     - placement
     - +105.7
     - 0
     - -3.4 (SS, ideal)
     - 0
     -
     - 14,336
     -
     - ``003_slice_floorplan.rst``
   * - T1
     - top
     - placement
     - -525
     -
     -
     - 165,296
     -
     -
     -
     - ``004_top_south_strip.rst``
   * - T2-T6
     - top
     - placement
     - -707 to -95
     -
     -
     - 229,000 to 1,600
     -
     -
     -
     - ``004_top_south_strip.rst``
   * - T7-T12
     - top
     - placement
     - -223 to -79
     -
     -
     - 845 to 278
     -
     -
     -
     - ``004_top_south_strip.rst``
   * - T13
     - top
     - placement
     - -368
     -
     -
     - 335
     -
     - 29,490
     -
     - ``004_top_south_strip.rst``
   * - B1
     - slice
     - GDS
     - +108.5
     - 0
     - +5.4
     - 18 edges
     - 0
     - 15,981
     - 3,273
     - ``005_first_gds.rst``
   * - B2
     - top
     - global route (failed)
     - -1,905.8 (tree)
     -
     - +1.0
     - 225,566
     -
     - 56,797
     - 7,140
     - ``005_first_gds.rst``
   * - F1
     - slice
     - GDS
     - +174.1
     - 0
     - +3.1
     - 8
     - 0
     - 15,914
     - 3,264
     - ``006_both_levels_routed.rst``
   * - F2
     - top
     - GDS
     - +35.8 (clk), +99.2 (pb_clk)
     - 0
     - +4.5
     - 1,429 at placement
     - 0
     - 42,286
     - 6,271
     - ``006_both_levels_routed.rst``
   * - F3
     - top
     - GDS, partial sign-off
     - -7.1 (sign-off, SS)
     -
     - +7.4 (sign-off, FF)
     -
     - 0
     - 46,673
     -
     - ``007_top_signoff.rst``
   * - G1
     - slice
     - GDS, whole sign-off: PASS (``full_cqe_slice``)
     - +174.8 (sign-off, SS)
     - 0
     - +5.7 (sign-off, FF)
     -
     - 0
     - 15,760
     - 3,251
     - ``008_top_closure.rst``
   * - G2
     - top
     - GDS, whole sign-off: FAIL on ir, lvs, clocks, levels, open electrical (``full2_top``)
     - +43.9 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     -
     - 0
     - 43,226
     - 6,454
     - ``008_top_closure.rst``
   * - C5
     - top
     - partial sign-off: electrical, ir, clocks (``check5_top``)
     -
     -
     -
     -
     - 0
     - 43,439
     - 6,443
     - ``008_top_closure.rst``
   * - G3
     - top
     - GDS, whole sign-off: PASS (``full_cqe_top``)
     - +49.5 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     -
     - 0
     - 43,439
     - 6,443
     - ``008_top_closure.rst``
   * - R1
     - both
     - GDS, whole sign-off of both levels: PASS, release run of f585aa5
     - +174.8 / +49.5 (sign-off, SS)
     - 0
     - +5.7 / +6.9 (sign-off, FF)
     -
     - 0
     - 15,760 / 43,439
     - 3,251 / 6,443
     - ``009_release_run.rst``
   * - E1
     - slice ECO
     - routed ECO
     - -93.1
     - -944.7
     - +6.8 (FF)
     -
     -
     - 15,832
     - 3,262
     - ``010_eco.rst``
   * - E2
     - slice ECO
     - routed ECO
     - -121.3
     - -9,381
     - +8.1 (FF)
     -
     -
     - 15,837
     - 3,262
     - ``010_eco.rst``
   * - E3
     - slice ECO
     - routed ECO
     - -53.3
     - -163.7
     - -34.5 (FF)
     -
     -
     - 15,837
     - 3,262
     - ``010_eco.rst``
   * - E4
     - slice ECO
     - routed ECO
     - -22.1
     - -41.2
     - -52.1 (FF)
     -
     -
     - 15,837
     - 3,262
     - ``010_eco.rst``
   * - E5
     - slice ECO
     - routed ECO
     - +5.3
     - 0
     - +8.1 (FF)
     -
     -
     - 15,839
     - 3,263
     - ``010_eco.rst``
   * - E6
     - slice ECO
     - GDS, whole sign-off: PASS (``full_cqe_slice_eco``)
     - +31.5 (flow), +45.7 (sign-off, SS)
     - 0
     - +8.1 (flow), +5.8 (sign-off, FF)
     -
     - 0
     - 15,839
     - 3,263
     - ``010_eco.rst``
   * - W1
     - slice
     - routed (header mid-height)
     - +169.1
     - 0
     - +8.1 (FF)
     - 32
     - 0
     - 16,108
     - 3,301
     - ``011_wide_slice.rst``
   * - W2
     - slice
     - placement (header at south end)
     - +91.8
     - 0
     - +22.0 (SS, ideal)
     - 13
     - -
     - -
     - -
     - ``011_wide_slice.rst``
   * - W3
     - slice
     - GDS, sign-off all but record (header at north end)
     - +186.8 (flow), +196.2 (sign-off)
     - 0
     - +8.1 (flow), +7.0 (sign-off, FF)
     - 0
     - 0
     - 15,805
     - 3,276
     - ``011_wide_slice.rst``
   * - W4
     - slice
     - GDS, sign-off PASS (``full_cqe_slice``), no cone rebuilding
     - +136.5 (flow), +144.8 (sign-off)
     - 0
     - +8.2 (flow), +6.4 (sign-off, FF)
     - 0
     - 0
     - 16,175
     - 3,304
     - ``011_wide_slice.rst``
   * - T-W3
     - top
     - routed, W3's views
     - +61.5
     - 0
     - +8.1 (FF)
     - 2,126
     - 0
     - 43,453
     - 6,476
     - ``011_wide_slice.rst``
   * - T-W4
     - top
     - routed, W4's views; sign-off slew miss on one pass-through wire
     - +34.3
     - 0
     - +8.1 (FF)
     - 1,772
     - 0
     - 44,458
     - 6,585
     - ``011_wide_slice.rst``
   * - T-W5
     - top
     - GDS, pass-through wires at double width and spacing
     - +26.3
     - 0
     - +8.1 (FF)
     - 2,115
     - 0
     - 42,869
     - 6,367
     - ``011_wide_slice.rst``
   * - E7
     - slice ECO
     - GDS on W4, reset taken from its reader
     - +62.8
     - 0
     - +8.2 (FF)
     - -
     - 0
     - 16,254
     - 3,315
     - ``011_wide_slice.rst``
   * - K1
     - top
     - route, repeated from the placement of commit 6f0c093 (four threads)
     - +34.3
     - 0
     - +8.1 (FF)
     -
     - 0
     - 44,458
     - 6,585
     - ``013_layout_analysis.rst``
   * - K2
     - top
     - route, K1 with macro clock pins hung below the tree's inverters
     - +33.0
     - 0
     - +8.1 (FF)
     -
     - 0
     - 43,692
     - 6,455
     - ``013_layout_analysis.rst``
   * - P1
     - slice
     - GDS, pins from the order file; DEFs the same bytes as P0's at be11cfb
     - +136.5
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 16,175
     - 3,304
     - ``014_pin_order.rst``
   * - T-P1
     - top
     - GDS, pins from the order file; DEFs the same bytes as P0's at be11cfb
     - +26.3
     - 0
     - +8.1 (FF)
     - 2,115
     - 0
     - 42,869
     - 6,367
     - ``014_pin_order.rst``
   * - MC1, MC2
     - both
     - GDS at four threads, with the slice model against the routed slice on the flow's and on sign-off's SPEF
     - +136.5 / +26.3
     - 0
     - +8.2 / +8.1 (FF)
     - 0 / 2,115
     - 0
     - 16,175 / 42,869
     - 3,304 / 6,367
     - ``016_model_comparison.rst``
   * - D1
     - slice
     - GDS, 12-cycle dispatch RTL, repair free to drop inverters
     - +183.7
     - 0
     - +8.1 (FF)
     - not read
     - 0
     - 16,269
     - 3,313
     - ``015_head_latency.rst``
   * - D2
     - slice
     - GDS, synthesized logic kept through repair, pins from the order file (release layout)
     - +170.0
     - 0
     - +8.1 (FF)
     - not read
     - 0
     - 16,360
     - 3,317
     - ``015_head_latency.rst``
   * - E-D2
     - ECO slice
     - ECO stage on D2 (release layout)
     - +34.8
     - 0
     - +8.1 (FF)
     - not read
     - 0
     - 16,441
     - 3,329
     - ``015_head_latency.rst``
   * - T-D1
     - top
     - placement, one pass-through fence a strip
     - -178.3
     - -6,788
     - +13.5 (SS, ideal)
     - not read
     -
     - 39,850
     - 6,112
     - ``015_head_latency.rst``
   * - T-D2
     - top
     - GDS, a pass-through fence a core group (release layout)
     - +25.0
     - 0
     - +8.1 (FF)
     - not read
     - 0
     - 44,287
     - 6,448
     - ``015_head_latency.rst``
   * - R1
     - all four
     - release run of ``make signoff`` on a clean clone of 8343059; SIGNOFF PASS at every level
     - +169.1 / +47.2 (sign-off)
     - 0
     - +5.7 / +7.4 (FF, sign-off)
     - not read
     - 0
     - 16,360 / 44,287
     - 3,317 / 6,448
     - ``017_release.rst``
   * - PB0-PB3
     - slice
     - routed, pins of the order file and the same pins moved by 2 to 4 tracks
     - +147.5 to +170.0
     - 0
     - +8.1 (FF)
     - 0 to 7
     - 0
     - 16,105 to 16,404
     - 3,289 to 3,317
     - ``020_slice_pin_pitch.rst``
   * - T-PB0-T-PB3
     - top
     - clock tree on PB0-PB3
     - -42.0 to +15.9
     - -96.5 to 0
     - +6.6 to +7.8 (FF)
     - 2,400 to 3,510
     - -
     - 42,308 to 43,311
     - 6,275 to 6,341
     - ``020_slice_pin_pitch.rst``
   * - PC0-PC3
     - slice
     - routed, pins spread over the channel at 0.144 um (not adopted)
     - +101.0 to +138.3
     - 0
     - +8.1 to +8.3 (FF)
     - 0 to 13
     - 0
     - 16,083 to 16,249
     - 3,283 to 3,306
     - ``020_slice_pin_pitch.rst``
   * - T-PC0-T-PC3
     - top
     - clock tree on PC0-PC3
     - -55.1 to -8.8
     - -157.4 to -9.2
     - +7.4 to +7.7 (FF)
     - 2,282 to 3,115
     - -
     - 42,176 to 43,570
     - 6,264 to 6,367
     - ``020_slice_pin_pitch.rst``
   * - PF0
     - slice
     - routed, pins spread over the whole edge (not adopted)
     - +157.8
     - 0
     - +8.1 (FF)
     - 2
     - 0
     - 15,919
     - 3,280
     - ``020_slice_pin_pitch.rst``
   * - T-PF0
     - top
     - clock tree on PF0
     - -8.2
     - -14.7
     - +7.7 (FF)
     - 4,047
     - -
     - 43,218
     - 6,348
     - ``020_slice_pin_pitch.rst``
   * - X1
     - all four
     - release 1.0 layouts; views, hand-off, model comparison and flat timing on sign-off's extraction
     - +38.8 (flat, SS)
     - 0
     - +3.3 / +2.4 (FF, flat, base / ECO)
     - not read
     - not read
     - 16,360 / 44,287
     - 3,317 / 6,448
     - ``019_signoff_extraction_views.rst``
   * - S0-S7
     - slice
     - clock tree on 1.0's placement, tree options and gate sizes
     - +148.2 to +167.7
     - 0
     - +7.1 to +8.1 (FF)
     - not read
     - -
     - 15,025 to 16,090
     - 3,201 to 3,302
     - ``021_area_and_power.rst``
   * - T0-T2, U0-U2, W0
     - top
     - clock tree, leaves and slice pin trims; U1, U2 and T1 stopped at a slice pin
     - +14.0 to +58.6
     - 0
     - +3.3 to +7.8 (FF)
     - not read
     - -
     - 40,191 to 43,003
     - 6,114 to 6,334
     - ``021_area_and_power.rst``
   * - X0, Y0, Z5
     - top
     - routed; hold repaired from global route on
     - +76.2 to +77.1
     - 0
     - +3.2 to +3.7 (FF)
     - not read
     - 0
     - 40,900 to 41,326
     - 6,228 to 6,370
     - ``021_area_and_power.rst``
   * - C3
     - both
     - routed; slice signed off (every check but record), top run stopped
     - +114.0 / +76.1
     - 0
     - +8.2 / +3.0 (FF)
     - not read
     - 0
     - 15,151 / 41,160
     - 3,230 / 6,295
     - ``021_area_and_power.rst``
   * - P0-P11
     - slice
     - routed from C3's placement, tree buffers and gates, power at TT
     - +114.0 to +182.4
     - 0
     - +8.1 to +8.4 (FF)
     - not read
     - 0
     - 15,151 to 15,785
     - 3,230 to 3,260
     - ``021_area_and_power.rst``
   * - H1-H4
     - all four
     - hand runs of whole sign-off with ``--record`` on the release 1.1 layouts (commit fb1e9f6); the top levels failed only ``levels`` (their build folder held no run of the slices), and their ``power_mw`` came from runs of ``power,ir,levels`` alone
     - +160.3 / +65.5 (sign-off)
     - 0
     - +7.9 / +4.1 (FF, sign-off)
     - not read
     - 0
     - 15,270 / 40,889
     - 3,232 / 6,182
     - ``021_area_and_power.rst``
   * - R2
     - all four
     - release run of ``make signoff`` on a clean clone of 0cfd105; SIGNOFF PASS at every level
     - +160.3 / +65.5 (sign-off)
     - 0
     - +7.9 / +4.1 (FF, sign-off)
     - not read
     - 0
     - 15,270 / 40,889
     - 3,232 / 6,182
     - ``022_release_1_1.rst``
   * - S12
     - slice
     - routed with 10 spare islands (270 cells) and the port reset; whole sign-off run ``full_cqe_slice``, SIGNOFF PASS
     - +157.5 (sign-off)
     - 0
     - +8.4 (FF, sign-off)
     - 10 (routing stage)
     - 0
     - 15,575
     - 3,242
     - ``023_spares_and_meco.rst``
   * - T12
     - top
     - routed with 30 spare islands (810 cells), four root buffers and the ECO reserve; whole sign-off run ``full_cqe_top``: every check but ``record`` passed
     - +26.8 (sign-off)
     - 0
     - +4.6 (FF, sign-off)
     - not read
     - 0
     - 43,737
     - 6,503
     - ``023_spares_and_meco.rst``
   * - E12
     - slice ECO
     - park write priority on the slice S12; ``full_cqe_slice_eco``, SIGNOFF PASS, 80 cells added, none moved
     - +33.9 (sign-off)
     - 0
     - +8.4 (FF, sign-off)
     - not read
     - 0
     - 15,655
     - 3,253
     - ``023_spares_and_meco.rst``
   * - M1
     - top, metal-only
     - chain of eight muxes a bit from spares, decoder in the east column, no reserve
     - -616
     - not read
     - not read
     - not read
     - 5
     - 42,277
     - 6,330
     - ``023_spares_and_meco.rst``
   * - M2
     - top, metal-only
     - mux trees, decoder placed beside the park ports; routing the change left 'more nets than tracks'
     - not timed
     - not timed
     - not timed
     - not read
     - 7,511
     - 42,510
     - 6,337
     - ``023_spares_and_meco.rst``
   * - M3
     - top, metal-only
     - mux trees, decoder in the east column, ECO reserve 550 ps on T12
     - -260.5
     - -1,990
     - +7.2
     - not read
     - 12
     - 43,737
     - 6,503
     - ``023_spares_and_meco.rst``
   * - M4
     - top, metal-only
     - as M3 with an ECO reserve of 400 ps; the base top lost 60 ps of setup, so the reserve stays 550
     - -266.6 (base -60.4)
     - -2,222
     - +6.2
     - not read
     - 0
     - 43,195
     - 6,387
     - ``023_spares_and_meco.rst``
   * - M5
     - top, metal-only
     - as M3, 'any' gates first to the nearest spares, one round of repair; netlist proved equal to the patched RTL
     - -304.7
     - -1,702
     - +7.2
     - not read
     - 9
     - 43,737
     - 6,503
     - ``023_spares_and_meco.rst``
   * - T13
     - top
     - T12 laid out again with the port hold guard (12 ps more hold on the clk input ports); hand runs ``full_cqe_top`` and ``part_cqe_top``, every check but ``record`` (renewed from ``rec_top``) passed; flat timing passes at SS, TT and FF
     - +25.9 (sign-off)
     - 0
     - +5.2 (FF, sign-off)
     - not read
     - 0
     - 44,162
     - 6,529
     - ``024_meco_closure.rst``
   * - M6
     - top, metal-only
     - seven gates a path, copies of the wide nets, spares near their inputs within 45 um, landing taps, passes that avoid violations; on T13; whole hand run ``full_cqe_top_meco``, SIGNOFF PASS
     - +22.7 (sign-off)
     - 0
     - +1.9 (FF, sign-off)
     - not read
     - 0 (router's check after pass 2)
     - 44,162
     - 6,529
     - ``024_meco_closure.rst``
   * - R3
     - all five
     - release run of ``make signoff`` on a clean clone of b30f58e; SIGNOFF PASS at every level, own checks passing on every revision, hand-off written
     - +157.5 / +25.9 / +22.7 (sign-off; slice, top, metal-only)
     - 0
     - +8.4 / +5.2 / +1.9 (FF, sign-off)
     - not read
     - 0
     - 15,575 / 44,162
     - 3,242 / 6,529
     - ``025_release_1_2.rst``
   * - Q1
     - top
     - per-core wait queues at the core pins (4,128 registers); flow setup at finish, a setup round on the routed database then mended it
     - -14.7, then +13.4
     - -14.7
     - +6.4 (FF)
     - not read
     - 0
     - 50,023
     - 8,095
     - ``026_release_1_3.rst``
   * - Q2
     - top
     - as Q1, with the route stage's setup round
     - +8.7 (finish), -34.2 with the ECO reserve
     - -384.0 with the reserve
     - +6.1 (FF)
     - not read
     - 0
     - 51,554
     - 8,253
     - ``026_release_1_3.rst``
   * - Q3
     - top
     - as Q2 on the final queue RTL
     - -20.6 (finish), -42.3 with the reserve
     - -39.1
     - +6.9 (FF)
     - not read
     - 0
     - 50,096
     - 8,123
     - ``026_release_1_3.rst``
   * - Q4
     - top
     - as Q3, park ports fenced over their pins
     - -162.4
     - -2,046.6
     - +5.9 (FF)
     - not read
     - not read
     - 58,298
     - 8,846
     - ``026_release_1_3.rst``
   * - Q5
     - top
     - as Q3, wait queues fenced in the strip's upper half
     - -101.3 (placement)
     - -1,161.8
     - +13.5 (SS, ideal)
     - global routing failed
     -
     - 53,953
     - 8,450
     - ``026_release_1_3.rst``
   * - Q6
     - top
     - as Q3 without the ECO reserve; the metal-only change on it missed setup by 114.1 ps
     - +11.6
     - 0
     - +6.9 (FF)
     - not read
     - 0
     - 49,529
     - 8,109
     - ``026_release_1_3.rst``
   * - R4
     - all five
     - release run of ``make signoff`` on a clean clone of 5feedd8, then on the same build the ECO levels with ``--record``, the metal-only stage with the spare reach of 3713786 and the bridge splice of 247cc1c, and both slice levels again at 3713786; SIGNOFF PASS at every level, own checks passing on every revision, hand-off written
     - +163.8 / +39.6 / +40.8 (sign-off; slice, top, metal-only)
     - 0
     - +8.3 / +8.6 / +8.8 (FF, sign-off)
     - not read
     - 0
     - 15,829 / 43,347
     - 3,283 / 6,493
     - ``026_release_1_3.rst``
