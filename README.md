# Bestla-CQE

Bestla-CQE is the continuation queue engine of a packet-processing cluster.
When a task on one of the cluster's eight cores blocks on a lookup, the core
parks the task's resume PC, live mask and sixteen context registers in the
engine and gets a tag back. Lookup responses arrive on two ports and are
merged into the parked record. When the last expected response has been
merged, the tag joins a shared ready queue and the record is streamed back to
a free core. The engine is four hardened slices (`cqe_slice`) under a top
level (`cqe_top`) on ASAP7, with the engine clock at 1.0 GHz and 24 SRAMs.

![Routed top level](doc/images/cqe_top.png)

*Routed top level of the 470.34 x 236.79 um floorplan, drawn by
`make doc-pictures`. The four slices (outlines) stand in a row over the
south strip, where the park ports and park crossbar (yellow), the dispatch
crossbar (green) and the response steering (dark magenta) show as coloured
cells. The east column holds the ready queue and dispatcher (cyan) beside
the four ready-queue SRAMs, and the first pass-through stage (red) runs
along the north edge. Only the M6 signal wires are drawn: the supply nets
and the M7 pass-through bus over the slices are left out.
`doc/images/cqe_slice.png` shows the slice in the same way.*

## Status

**Release 1.3 is commit 247cc1c.** Its release run built both levels and
all three revisions from the RTL on a clean clone of commit 5feedd8 with an
empty build folder (`make THREADS=12 signoff`, layout steps at 8 threads)
and gave **SIGNOFF PASS** at `cqe_slice` and `cqe_top`, with the project's
own checks passing on the base and the ECO revision. Its remaining steps ran
as separate commands on the same build (`runs/026_release_1_3.rst`): the ECO slice's
`record` check had failed, since the mended RTL moved its synthesized cell
count 2% past the figure recorded for 1.2, so the ECO levels were signed off
with `--record`, which renewed their rows of `runs/signoff.csv`; the
metal-only stage ran with the wider spare reach of commit 3713786 and the
bridge splice of 247cc1c, after its first layouts lacked two `AO22` spares
and then had one net read open by sign-off's extraction; and both slice
levels were signed off again at 3713786, whose slice bench adds a ready
burst. No other layout input differs between 5feedd8 and 247cc1c. All five
levels give **SIGNOFF PASS**, the project's own checks pass on every
revision, and the hand-off views of all five are written.

| Level | Run | Verdict |
|---|---|---|
| `cqe_slice` | `full_cqe_slice` | **SIGNOFF PASS**, 29 checks |
| `cqe_top` | `full_cqe_top` | **SIGNOFF PASS**, 30 checks |
| `cqe_slice_eco` | `full_cqe_slice_eco` | **SIGNOFF PASS**, 30 checks, 83 cells added, none moved |
| `cqe_top_eco` | `full_cqe_top_eco` | **SIGNOFF PASS**, 29 checks, `record` renewed with `--record` |
| `cqe_top_meco` | `full_cqe_top_meco` | **SIGNOFF PASS**, 30 checks, `frozen` 11 of 11, no cell added, removed, resized or moved, `record` renewed with `--record` |

Release 1.3 ships three revisions of the engine, all built from this
repository:

- the base, `cqe_slice` under `cqe_top`;
- the park write priority revision, `cqe_slice_eco` under `cqe_top_eco`: a
  park write that has lost its payload bank four cycles running wins the
  next one (*Bestla-CQE interface*, "ECO revision: park write priority"),
  made by a scripted ECO stage on the routed base slice;
- the metal-only revision, `cqe_top_meco`, over the `cqe_slice_eco`
  slices: a CONFIG field of zero leaves its mask as it is, so that a core
  can write one mask without knowing the other and no CONFIG can disable
  every slice or every core (*Bestla-CQE interface*, "ECO revision:
  configuration fields"). The routed base top is changed in metal alone
  from 249 of its spare cells, with every cell, the clock tree, the pins
  and the layers M6, V5, V6 and M7 as in the base (sign-off's `frozen`).

What release 1.3 changed against 1.2, in every revision
(*Bestla-CQE design review*, R13-1 to R13-7):

- A parked record waits for responses only from the cycle of its tag
  return, so a stray response merged before that return is dropped.
- A response port's skid entry passes a main entry for another slice that
  cannot move, so a response no longer waits for another slice's queue and
  the merge bound holds under any load; the RTL asserts the bound for every
  response in every bench run.
- A slice holds a core's park only in the cycle after it loads a dispatch
  beat, so a beat waiting for another core no longer stalls the park.
- The head-to-beat assertions follow every popped tag of a core.
- The route stage repairs setup on the extracted wires before hold, and the
  slice's core width is frozen at 100.224 um, so both outlines and every
  pin are those of release 1.2.

Each fault has a bench phase that fails on the release 1.2 RTL
(`doc/verification.rst`). The base of 1.3 beside release 1.2, each from its
release run (sign-off's figures, power at TT; hold and clock-tree cells
from `make census`):

| Figure | Slice 1.2 | Slice 1.3 | Top 1.2 | Top 1.3 |
|---|---|---|---|---|
| Setup at SS, hold at FF | +157.5 ps, +8.4 ps | +163.8 ps, +8.3 ps | +25.9 ps, +5.2 ps | +39.6 ps, +8.6 ps |
| Placed cells | 15,575 | 15,829 | 44,162 | 43,347 |
| Hold cells, clock-tree cells | 268, 299 | 548, 321 | 4,829, 781 | 3,934, 640 |
| Insertion delay at SS | 299.4 ps | 301.9 ps | 605.9 ps | 552.6 ps |
| Clock, sequential, combinational power | 1.976, 1.492, 1.580 mW | 1.984, 1.551, 1.683 mW | 2.837, 4.092, 6.071 mW | 3.159, 4.089, 5.939 mW |
| Power, with the slices at the top | 37.88 mW | 38.06 mW | 181.81 mW | 182.71 mW |

Open in release 1.3:

- The 12-cycle bound from ready-queue head to first dispatch beat holds only
  while every core takes its beats (*Bestla-CQE interface*, Ready queue and
  dispatch). With one core holding `core_disp_ready` low and its header
  beat at its pins, cores 1 to 7 receive 6 of their 56 dispatches in 800
  cycles (`make held-core-dispatch`, which fails). A wait queue of a whole
  record at each core's pins met the bound in every bench run but was left
  out, since its registers in the south strip cost the top its setup at the
  park ports or the metal-only revision's timing in every layout tried
  (`runs/026_release_1_3.rst`).
- Power above release 1.0's figures, kept in `signoff/pending`: the slice's
  sequential power (1.551 mW against 1.496 mW, 20.9 uW of it in the 18
  registers that time the stray window) and combinational power (1.683
  against 1.577 mW), the top's clock power (3.159 against 2.998 mW) and
  sequential power (4.089 against 4.013 mW), and the engine's total
  (182.71 against 181.91 mW).
- Mutant 28 of the top's run, which lets a response port's skid entry pass
  its main entry also when the main entry could move, survives every bench:
  it keeps per-slice order and the merge bound, and the interface leaves
  the order of different slices' responses free (`doc/verification.rst`).
  The other survivors of the top's run are caught by the slice's bench or
  proved equivalent.

Release 1.2 is commit b30f58e (`runs/025_release_1_2.rst`), release 1.1
commit 0cfd105 (`runs/022_release_1_1.rst`) and release 1.0 commit 8343059
(`runs/017_release.rst`); each still builds from its commit. Release 1.2
added spare cells at both levels and the metal-only revision, and release
1.1 recovered area and power in the layouts of 1.0's RTL
(`runs/021_area_and_power.rst`).

The floorplan is a slice of 101.304 x 183.33 um with two payload banks in
each column and the header SRAM at the north end of the channel, and a top
of 470.34 x 236.79 um, 1.99:1 (`runs/011_wide_slice.rst`). Every pin of
both levels stands where its pin order file puts it
(`flow/cqe_slice/pins.csv`, `flow/cqe_top/pins.csv`). SRAM timing and power
rest on the kit's typical-only SRAM views and are estimates. `runs/excerpts/`
holds the items of every check of release 1.3's five runs.

## Targets and results

| Target | Specification | Slice | Top | Verdict |
|---|---|---|---|---|
| Engine clock, setup at SS with 5% OCV | 1.0 GHz | +163.8 ps | +39.6 ps | met |
| Packet-buffer clock | 1.2 GHz | n/a | met (in the top's +39.6 ps worst) | met |
| Hold at FF, 8 ps uncertainty | >= 0 | +8.3 ps | +8.6 ps | met |
| Flat timing across the hierarchy on sign-off's extraction (`make flat-timing`), SS, TT and FF | >= 0 | func setup +25.9 ps (SS) and hold +8.3 ps (FF), shift setup +600.2 ps and hold +8.3 ps | | met |
| Port budgets (core 400 ps, response 550 ps, pass-through 350 ps) | as stated | in sdc check | in sdc check | met |
| Port-register skew, insertion delay | 5% of period | 17.6 ps, 301.9 ps | 17.5 ps, 552.6 ps | met |
| Clock-pin slew | 60 ps | 33.8 ps | 34.0 ps | met |
| Static IR drop per rail (1.0% slice, 2.0% top) | 3% together | 0.14% | 1.57% (1.71% with the slice's) | met |
| SLVT share of cells | <= 28% | 0% | 0% | met |
| Slice utilization (cells and macros over the core) | 53% | 52.9% (`make targets`) | | met |
| Outline | about 2:1 | 101.3 x 183.3 um | 470.3 x 236.8 um (1.99:1) | met |
| Channels between slices | <= 12 um | | 11.99 um | met |
| Routing layers | slice M5, top M7 | M5 | M7 | met |
| Ready-queue head to first dispatch beat | <= 12 cycles | | worst 12 in every bench run while every core takes its beats; with one core holding `core_disp_ready` low, cores 1 to 7 receive 6 of 56 dispatches in 800 cycles (`make held-core-dispatch`) | **missed** |
| Merges per 1,000 cycles (goal in the limits file) | >= 1,900 | 486 a slice in the slice's own bench | 1,957 (1,940 with both response ports on one slice) | met |
| Router violations, DRC beyond a stock block, LVS | 0 | 0, 0, pass | 0, 0, pass | met |
| No port takes a transfer while its logic is in reset | as stated | reset entry check in every bench run | reset entry check in every bench run | met |
| Coverage (lines, branches) | 90% | 100%, 99.6% | 98.5%, 97.4% | met |
| Mutants caught (all, control) | 85%, 70% | 100%, 100% | 90%, 85% (survivors 1, 96 and 105 caught by the slice's bench, 27 by its `free_list` run, 98 proved equivalent; 28 listed in `doc/verification.rst`) | met |
| Scan shift through every chain, reset X check | pass | 8 chains, pass | 42 chains, pass | met |
| Power at TT (sign-off's estimate) | | 38.1 mW | 182.7 mW with the slices | |
| Placed cells | about 118,000 in all | 15,829 each | 43,347 | 106,663 in all |

Figures are from release 1.3's runs `full_cqe_slice` and `full_cqe_top`
and, for scan shift, the reset check, flat timing, the model comparison and
the targets, from the project's scripts in the same run
(`runs/026_release_1_3.rst`). `runs/` records each run that decided
something.

## ECO revision

| Target | Specification | ECO slice | ECO top | Verdict |
|---|---|---|---|---|
| Cells added, cells moved (sign-off's `frozen` and goals) | <= 150, <= 400 | 83, 0 | top unchanged | met |
| New flops on existing clock leaves and scan chains | as stated | 12 flops on the turn register's leaf, frozen tree passes; every scan flop on a chain | | met |
| Clock tree and macros frozen | as stated | `frozen` passes: clock tree, pins, pin order, outline | | met |
| Engine clock, setup at SS with 5% OCV | 1.0 GHz | +36.8 ps | +39.6 ps | met |
| Hold at FF | >= 0 | +8.3 ps | +8.6 ps | met |
| Flat timing on sign-off's extraction (`make eco-checks`), SS, TT and FF | >= 0 | func setup +25.2 ps (SS) and hold +8.3 ps (FF), shift setup +600.2 ps and hold +8.3 ps | | met |
| Equivalence with the patched RTL | pass | pass | pass | met |
| Park write refused four cycles running wins the next | <= 21 cycles over idle per 16-register park | assertion `a_park_fifth` holds in every bench run | | met |
| Ready-queue head to first dispatch beat | <= 12 cycles | | worst 12 in every bench run while every core takes its beats; not met with a core holding `core_disp_ready` low, as in the base | **missed** |
| Coverage (lines, branches), mutants (all, control) | 90%; 85%, 70% | 100%, 99.6%; 100%, 100% | 98.6%, 97.4%; 90%, 85% (survivors as in the base top, 106 for its 105) | met |
| Placed cells | | 15,910 each | 43,347 | 106,987 in all |

Figures are from release 1.3's runs `full_cqe_slice_eco` and
`full_cqe_top_eco` and from `make eco-checks` on the same build.
`runs/010_eco.rst` records how the ECO was made, and
`runs/015_head_latency.rst` how it was taken onto the 12-cycle dispatch
path.

## Metal-only revision

| Target | Specification | `cqe_top_meco` | Verdict |
|---|---|---|---|
| Base layers, placement, clock tree, ports, pins, pin order, outline, held layers M6, V5, V6, M7 (sign-off's `frozen` against the base top's routed DEF) | unchanged | 11 of 11 unchanged | met |
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0; 249 spares used, 291 nets wired anew and 117 given a branch | met |
| Equivalence with the RTL with both patch sets | pass | the equivalence check (`make eqcheck-cqe_top_meco`) EQUIVALENT; sign-off's `equiv` passes | met |
| Engine clock, setup at SS with 5% OCV | 1.0 GHz | +40.8 ps | met |
| Hold at FF | >= 0 | +8.8 ps | met |
| Flat timing on sign-off's extraction (`make meco-checks`), SS, TT and FF | >= 0 | func setup +29.5 ps (SS) and hold +8.3 ps (FF), shift setup +600.2 ps and hold +8.3 ps | met |
| Scan shift, reset X check, targets | pass | 42 chains, pass; pass; 15 of 15 | met |
| Coverage (lines, branches), mutants (all, control) | 90%; 85%, 70% | 98.6%, 97.5%; 90%, 85% (survivors as in the base top, 106 for its 105) | met |
| Power at TT | | 182.65 mW | |

Figures are from release 1.3's run `full_cqe_top_meco` and from `make
meco-checks` on the same build. The change is a scripted stage with its own
driver (`flow/cqe_top/meco.tcl`, `flow/common/meco.tcl`): no placement,
fill or repair, the changed nets routed alone with every other net held as
special wiring from the base DEF, and the result spliced into the base, in
passes that avoid the spares and taps of an earlier pass's violations
(`runs/024_meco_closure.rst`). The masks made again are those of the layers
not held, M1 to M5 and the vias V1 to V4 (`doc/integration.rst`).

## RTL freeze

The RTL under `rtl/` is frozen at commit 5feedd8, from which release 1.3's
layouts were made. Its changes since release 1.2 (commits 6b3581b and
5feedd8) had the failing bench phases of design review R13-1 to R13-4 as
their reasons. The wait queue of a whole record at each core's pins, which
met the head-to-beat bound with a held core, is not part of any release;
`runs/026_pin_queue.patch` holds it as a change to this RTL. The two revisions' RTL
changes stand as patches in `eco/`. A later RTL change needs a reason from
a sign-off report, a review finding or a failing test, named in its commit.

The outlines that the specification's 53% slice utilization and the 2:1 top
yield, with their derivation in [doc/plan.rst](doc/plan.rst) (Slice
floorplan, Top floorplan):

| Level | Core | Die | Measured in |
|---|---|---|---|
| `cqe_slice` | 100.224 x 182.25 um | 101.304 x 183.33 um | `full_cqe_slice` |
| `cqe_top` | 469.26 x 235.71 um | 470.34 x 236.79 um | `full_cqe_top` |

## Hand-off

`make handoff` writes one folder per level and revision under
`build/handoff` (`cqe_slice`, `cqe_top`, `cqe_slice_eco`, `cqe_top_eco`,
`cqe_top_meco`),
each with the GDS, the abstract LEF, Liberty at SS, TT and FF, the routed
netlist, sign-off's extracted parasitics of each corner, the constraints of
each mode, the pin order file and a `MANIFEST` with every file's checksum
and the commit it was built from. The timing models and constraints are
written on the same extraction. [doc/integration.rst](doc/integration.rst)
gives what chip integration needs, and
`runs/019_signoff_extraction_views.rst` compares each timing model with its
routed level at each corner.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels, the ECO slice's bench and coverage, the metal-only top's bench, the slice flow through placement, equivalence of the placed slice, floorplan check, early sign-off of both levels |
| `make signoff` | both levels to GDS, the feed-point and pin order checks, the sign-off command at each level and the scan shift, reset, flat timing, target and model checks; then the same for the park write priority revision and for the metal-only revision (with its equivalence proof), and the hand-off views |
| `make pin-order-check` | every routed pin of both levels against its pin order file |
| `make model-compare` | the slice's timing model against the routed slice, and the top's against the routed top, at SS, TT and FF on sign-off's extraction (`make model-compare-eco` for the ECO revision) |
| `make extract` | sign-off's extraction of each level and revision, which the views, the hand-off and the checks read |
| `make head-latency` | the workload's worst latency from ready-queue head to first dispatch beat (`REVISION=eco` for the ECO revision) |
| `make held-core-dispatch` | the dispatch run with one core holding its header beat while the others take credits; it fails, since the design misses the 12-cycle bound there |
| `make eco-cqe_slice`, `make gds-cqe_top_eco` | the ECO revision: the patched RTL synthesized, the ECO stage on the routed base slice, the top's GDS with the ECO slice |
| `make eco-checks` | the project's checks on the ECO revision |
| `make meco-cqe_top`, `make gds-cqe_top_meco`, `make eqcheck-cqe_top_meco` | the metal-only revision: the change made from the routed base top's spares in passes, its GDS, and its proof against the RTL with both patch sets |
| `make meco-checks` | the project's checks on the metal-only revision |
| `make mutant-proofs` | the model-checking proofs of the mutants that no bench can catch |
| `make census` | placed cells by kind, hold cells by endpoint class, clock trees and power by group of a routed level (`CENSUS_LEVEL`) |
| `make excerpts` | `runs/excerpts/`, the items of every check of the whole sign-off runs |
| `make handoff` | each level's GDS, LEF, SS/TT/FF Liberty, routed netlist, SS/TT/FF SPEF, each mode's SDC and pin order file under `build/handoff/LEVEL`, for all three revisions, with a `MANIFEST` of checksums, sizes and the source commit |
| `make feed-points` | the top's feed points, written from its routed grid into `signoff/cqe_top.toml` |
| `make bench` | the testbench on the RTL at both levels |
| `make model` | the Murphi models of the record lifecycle and the slice pipeline (needs the Debian package `rumur`) |
| `make synth-cqe_slice`, `make synth-cqe_top` | synthesis |
| `make place-cqe_slice`, `make gds-cqe_slice` and so on | layout stages, each saving a database under `build/` |

`build/` may be a link to a folder elsewhere, and every stage rebuilds from the
committed files. The tools, their versions and the step each one runs are
listed in [tools/README.rst](tools/README.rst). The project needs the
installed sign-off command `signoff`, OpenROAD, KLayout, Verilator and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, packet formats, collision outcomes and resets
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan, the layouts and the release, the status of each and the run or test that covers it
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/models.rst](doc/models.rst): the protocol models
- [doc/integration.rst](doc/integration.rst): notes for chip integration
