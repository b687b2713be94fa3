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

`signoff run` gives **SIGNOFF PASS** for `cqe_slice` (run `full_cqe_slice`,
27 checks) and `cqe_top` (run `full_cqe_top`, 29 checks), whole, in both
modes at every corner, on the layouts of commit 8498b4d, and the release run
of `make signoff` on a clean clone of commit f585aa5 gave the same verdicts
(`runs/009_release_run.rst`). For the ECO revision, on the layouts of commit
f6fc23c, it gives **SIGNOFF PASS** for `cqe_slice_eco` (run
`full_cqe_slice_eco`, 29 checks, 80 cells added, none moved) and
`cqe_top_eco` (run `full_cqe_top_eco`, 29 checks, the base top with the ECO
slice's views, GDS and RTL). Their figures are recorded in
`runs/signoff.csv`. The project's own checks pass on both revisions
(`make scan-shift xcheck flat-timing`, `make eco-checks`). The release run
of both revisions (commit 57dd8b7) missed the ECO slice's synthesized
netlist, so its ECO runs failed; the target is fixed and not yet rerun. `make targets` passes every target but the
top's outline (1.55:1 against about 2:1), which stands open in
`signoff/pending`, so the design is not signed off in full. SRAM timing and
power rest on the kit's typical-only SRAM views and are estimates.

## Targets and results

| Target | Specification | Slice | Top | Verdict |
|---|---|---|---|---|
| Engine clock, setup at SS with 5% OCV | 1.0 GHz | +174.8 ps | +49.5 ps | met |
| Packet-buffer clock | 1.2 GHz | n/a | met (in the top's +49.5 ps worst) | met |
| Hold at FF, 8 ps uncertainty | >= 0 | +5.7 ps | +6.9 ps | met |
| Flat timing across the hierarchy (`make flat-timing`) | >= 0 | func setup +38.8 ps at SS and hold +4.3 ps at FF, shift setup +540.2 ps and hold +4.3 ps | | met |
| Port budgets (core 400 ps, response 550 ps, pass-through 350 ps) | as stated | in sdc check | in sdc check | met |
| Port-register skew, insertion delay | 5% of period | 13.5 ps, 330.5 ps | 20.1 ps, 537.9 ps | met |
| Clock-pin slew at TT | 60 ps | 30.1 ps | 28.5 ps | met |
| Static IR drop per rail (1.0% slice, 2.0% top) | 3% together | 0.12% | 0.74% (0.85% with the slice's) | met |
| SLVT share of cells | <= 28% | 0% | 0% | met |
| Slice utilization (cells and macros over the core, `make targets`) | 53% | 52.7% (67.4% by sign-off's cells over rows) | | met |
| Outline | about 2:1 | 87.2 x 213.3 um | 413.7 x 266.8 um (1.55:1) | open |
| Channels between slices | <= 12 um | | 11.99 um | met |
| Routing layers | slice M5, top M7 | M5 | M7 | met |
| Ready-queue head to first dispatch beat | <= 12 cycles | | worst 8 (bench) | met |
| Merges per 1,000 cycles (goal in the limits file) | >= 1,900 | 1,957 | 1,957 | met |
| Router violations, DRC beyond a stock block, LVS | 0 | 0, 0, pass | 0, 0, pass | met |
| Coverage (lines, branches) | 90% | 97.5%, 95.3% | 98.7%, 97.2% | met |
| Mutants caught (all, control) | 85%, 70% | 90%, 80% | 93%, 80% | met |
| Scan shift through every chain, reset X check | pass | 8 chains, pass | 42 chains, pass | met |
| Power at TT (sign-off's estimate) | | 36.9 mW | 178.8 mW with the slices | |
| Placed cells | about 118,000 in all | 15,760 each | 43,439 | 106,479 in all |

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
| Engine clock, setup at SS with 5% OCV | 1.0 GHz | +45.7 ps | +49.5 ps | met |
| Hold at FF | >= 0 | +5.8 ps | +6.9 ps | met |
| Flat timing (`make eco-checks`) | >= 0 | func setup +31.5 ps at SS and hold +4.2 ps at FF, shift setup +540.2 ps and hold +4.2 ps | | met |
| Port-register skew | 5% of period | 13.3 ps | 20.1 ps | met |
| Equivalence with the patched RTL | pass | pass | pass | met |
| Park write refused four cycles running wins the next (bench) | <= 21 cycles over idle per 16-register park | worst +13 cycles | | met |
| Ready-queue head to first dispatch beat | <= 12 cycles | worst 8 (bench) | | met |
| Merges per 1,000 cycles | >= 1,900 | 1,948 | 1,948 | met |
| Coverage (lines, branches), mutants (all, control) | 90%; 85%, 70% | 97.6%, 95.4%; 86.7%, 80% | | met |
| Scan shift, reset X check | pass | pass | pass | met |
| Placed cells | | 15,839 each | 43,439 | 106,795 in all |

Figures are from runs `full_cqe_slice_eco` and `full_cqe_top_eco` and from
`make eco-checks` on the same layouts. `runs/010_eco.rst` records how the
ECO was made and closed.

## RTL freeze

The RTL under `rtl/` is frozen at commit ce03b33 ("Reset the slice's
disp_last like disp_valid"), and both levels were laid out from it. A later RTL change needs a reason from a sign-off report, a review
finding or a failing test, named in its commit.

The outlines that the specification's 53% slice utilization yields, with
their derivation in [doc/plan.rst](doc/plan.rst) (Slice floorplan, Top
floorplan):

| Level | Core | Die | Measured in |
|---|---|---|---|
| `cqe_slice` | 86.08 x 212.22 um | 87.156 x 213.30 um | `full_cqe_slice`, 52.7% utilization by `make targets` |
| `cqe_top` | 412.668 x 265.68 um | 413.748 x 266.76 um | `full_cqe_top` |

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
