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

Both revisions are built from this repository: the base, and the ECO
revision, in which a park write that has lost its payload bank four cycles
running wins the next one (*Bestla-CQE interface*, "ECO revision: park
write priority"). The ECO is a scripted stage on the routed base slice
(`flow/cqe_slice/eco.tcl`), with its RTL and bench changes as patches in
`eco/`.

The floorplan is the second one: a slice of 101.304 x 183.33 um with two
payload banks in each column and the header SRAM at the north end of the
channel, and a top of 470.34 x 236.79 um, 1.99:1 (`runs/011_wide_slice.rst`).
On its layouts, whole `signoff run`s give:

| Level | Run | Verdict |
|---|---|---|
| `cqe_slice` | `full_cqe_slice` | **SIGNOFF PASS**, 28 checks |
| `cqe_slice_eco` | `full_cqe_slice_eco` | **SIGNOFF PASS**, 29 checks, 80 cells added, 1 removed, none moved |
| `cqe_top` | `full_cqe_top` | **SIGNOFF PASS**, 29 checks |
| `cqe_top_eco` | `full_cqe_top_eco` | FAIL in `levels` alone, 28 checks passed: the ECO slice's run then was older than the ECO patch's arbiter assertion, which synthesis does not read; the ECO slice has since passed again on the current files, and the ECO top was not run again |

The runs read the layouts that commit 14ff769 builds (their DEFs are the
same byte for byte); `full_cqe_slice` was made at 7366070, before the RTL's simulation-only
assertion blocks were added, and the ECO slice's and both tops' runs at
14ff769.
`make targets` passes all 15 targets, the outline among them (1.99:1).
A release run of `make signoff` on a clean clone, which signs off all four
levels in one go, has not been made on this floorplan, and `cqe_top_eco`
has no whole pass on it, so the design is not signed off in full. One
target is missed by the RTL: the ready-queue head to first dispatch beat
takes up to 13 cycles in the workload and 15 in any bench run, against 12
(`signoff/pending`, design review A-1). The bound's assertions in the RTL
warn in every bench run, and `make head-latency` fails. SRAM timing and
power rest on the kit's typical-only SRAM views and are estimates.

## Targets and results

| Target | Specification | Slice | Top | Verdict |
|---|---|---|---|---|
| Engine clock, setup at SS with 5% OCV | 1.0 GHz | +144.8 ps | +26.9 ps | met |
| Packet-buffer clock | 1.2 GHz | n/a | met (in the top's +26.9 ps worst) | met |
| Hold at FF, 8 ps uncertainty | >= 0 | +6.4 ps | +6.5 ps | met |
| Flat timing across the hierarchy (`make flat-timing`) | >= 0 | func setup +38.0 ps at SS and hold +0.9 ps at FF, shift setup +618.4 ps and hold +0.9 ps | | met |
| Port budgets (core 400 ps, response 550 ps, pass-through 350 ps) | as stated | in sdc check | in sdc check | met |
| Port-register skew, insertion delay | 5% of period | 32.5 ps, 335.9 ps | 15.3 ps, 606.6 ps | met |
| Clock-pin slew at TT | 60 ps | 31.1 ps | 34.7 ps | met |
| Static IR drop per rail (1.0% slice, 2.0% top) | 3% together | 0.12% | 1.57% (1.68% with the slice's) | met |
| SLVT share of cells | <= 28% | 0% | 0% | met |
| Slice utilization (cells and macros over the core) | 53% | 53.0% (`make targets`) | | met |
| Outline | about 2:1 | 101.3 x 183.3 um | 470.3 x 236.8 um (1.99:1) | met |
| Channels between slices | <= 12 um | | 11.99 um | met |
| Routing layers | slice M5, top M7 | M5 | M7 | met |
| Ready-queue head to first dispatch beat | <= 12 cycles | | worst 13 in the workload, 15 in any run (`make head-latency`) | missed |
| Merges per 1,000 cycles (goal in the limits file) | >= 1,900 | 485 a slice in the slice's own bench | 1,957 | met |
| Router violations, DRC beyond a stock block, LVS | 0 | 0, 0, pass | 0, 0, pass | met |
| Coverage (lines, branches) | 90% | 100%, 99.6% | 98.7%, 97.2% | met |
| Mutants caught (all, control) | 85%, 70% | 100%, 100% | 93%, 80% | met |
| Scan shift through every chain, reset X check | pass | 8 chains, pass | 42 chains, pass | met |
| Power at TT (sign-off's estimate) | | 38.0 mW | 182.8 mW with the slices | |
| Placed cells | about 118,000 in all | 16,175 each | 42,869 | 107,569 in all |

Figures are from runs `full_cqe_slice` and `full_cqe_top` and, for flat
timing, scan shift, the reset check and the targets, from the project's
scripts on the same layouts. Every open item stands in `signoff/pending`
with its figure, and `runs/` records each run that decided something.

## ECO revision

| Target | Specification | ECO slice | ECO top | Verdict |
|---|---|---|---|---|
| Cells added, cells moved (sign-off's `frozen`) | <= 150, <= 400 | 80, 0 (1 removed) | top unchanged | met |
| New flops on existing clock leaves and scan chains | as stated | 12 flops on the turn register's leaf, frozen tree passes; every scan flop on a chain | | met |
| Clock tree and macros frozen | as stated | `frozen` passes: clock tree, pins, pin order, outline | | met |
| Engine clock, setup at SS with 5% OCV | 1.0 GHz | +79.3 ps | +26.9 ps | met |
| Hold at FF | >= 0 | +6.5 ps | +6.5 ps | met |
| Flat timing (`make eco-checks`) | >= 0 | func setup +37.1 ps at SS and hold +0.9 ps at FF, shift setup +618.4 ps and hold +0.9 ps | | met |
| Equivalence with the patched RTL | pass | pass | pass | met |
| Park write refused four cycles running wins the next | <= 21 cycles over idle per 16-register park | assertion `a_park_fifth` holds in every bench run | | met |
| Ready-queue head to first dispatch beat | <= 12 cycles | | worst 14 in the workload (`make head-latency REVISION=eco`) | missed |
| Coverage (lines, branches), mutants (all, control) | 90%; 85%, 70% | 100%, 99.6%; 96.7%, 100% | | met |
| Placed cells | | 16,254 each | 42,869 | 107,885 in all |

Figures are from runs `full_cqe_slice_eco` and `full_cqe_top_eco` and from
`make eco-checks` on the same layouts; the ECO's scan shift and reset check
pass too. `runs/010_eco.rst` records how the ECO was made and
`runs/011_wide_slice.rst` how it was taken onto the second floorplan.

## RTL freeze

The RTL under `rtl/` is frozen at commit ce03b33 ("Reset the slice's
disp_last like disp_valid"), and both levels were laid out from it. The
assertions added since stand in blocks that synthesis does not read, and
the synthesized netlists are byte for byte the same. A later RTL change
needs a reason from a sign-off report, a review finding or a failing test,
named in its commit.

The outlines that the specification's 53% slice utilization and the 2:1 top
yield, with their derivation in [doc/plan.rst](doc/plan.rst) (Slice
floorplan, Top floorplan):

| Level | Core | Die | Measured in |
|---|---|---|---|
| `cqe_slice` | 100.224 x 182.25 um | 101.304 x 183.33 um | `full_cqe_slice` |
| `cqe_top` | 469.26 x 235.71 um | 470.34 x 236.79 um | `full_cqe_top` |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels, the ECO revision's bench and coverage, the slice flow through placement, equivalence of the placed slice, floorplan check, early sign-off of both levels |
| `make signoff` | both levels to GDS, the feed-point check, the sign-off command at each level and the scan shift, reset, flat timing and target checks; then the same for the ECO revision, and the hand-off views |
| `make eco-cqe_slice`, `make gds-cqe_top_eco` | the ECO revision: the patched RTL synthesized, the ECO stage on the routed base slice, the top's GDS with the ECO slice |
| `make eco-checks` | the project's checks on the ECO revision |
| `make handoff` | each level's GDS, LEF, SS/TT/FF Liberty, routed netlist, SPEF and each mode's SDC under `build/handoff/LEVEL`, for both revisions, with a `MANIFEST` of checksums, sizes and the source commit |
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
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and the test that covers each
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/models.rst](doc/models.rst): the protocol models
- [doc/integration.rst](doc/integration.rst): notes for chip integration
