# Bestla-CQE

Bestla-CQE is the continuation queue engine of a packet-processing cluster.
When a task on one of the cluster's eight cores blocks on a lookup, the core
parks the task's resume PC, live mask and sixteen context registers in the
engine and gets a tag back. Lookup responses arrive on two ports and are
merged into the parked record. When the last expected response has been
merged, the tag joins a shared ready queue and the record is streamed back to
a free core. The engine is four hardened slices (`cqe_slice`) under a top
level (`cqe_top`) on ASAP7, with the engine clock at 1.0 GHz and 24 SRAMs.

![Placed top level](doc/images/cqe_top_routed.png)

*Routed top level (run F2 in `runs/`): four slices in a row over the 48 um
crossbar strip, the ready-queue SRAMs in the east column.*

## Targets and results

Figures come from the whole sign-off run of the slice (run `full_cqe_slice`,
SIGNOFF PASS, commit 0b442f7), from the first whole run of the top (run
`full_cqe_top`, SIGNOFF FAIL, layouts of commit 5c3e2b1) and from a partial
run of the top after its grid, hold and tree changes (run `top_check3`,
commit 2fdaa26), and from the project's own scripts on the first layouts (`make flat-timing`, `make targets`, `make scan-shift`,
`make xcheck`). SRAM timing and power rest on the kit's typical-only SRAM
views and are estimates.

| Target | Specification | Slice | Top | Verdict |
|---|---|---|---|---|
| Engine clock, setup at SS with 5% OCV | 1.0 GHz | +111 ps | met (run top_check3) | met |
| Packet-buffer clock | 1.2 GHz | n/a | met (in +83.5 ps worst) | met |
| Hold at FF, 8 ps uncertainty | >= 0 | +4.0 ps | met (run top_check3) | met |
| Flat timing across the hierarchy | >= 0 | setup +87.5 ps, hold +1.4 ps (both modes) | | met |
| Port budgets (core 400 ps, response 550 ps, pass-through 350 ps) | as stated | in sdc check | in sdc check | met |
| Port-register skew | 5% of period | 11.7 ps | 73.5 ps (run top_check3) | open |
| Clock-pin slew at TT | 60 ps | 34.0 ps | 71.3 ps (run top_check3) | open |
| Static IR drop per rail (1.0% slice, 2.0% top) | 3% together | 0.12% | within 2.0% (run top_check3; 42.4% before the top was fed at the plan's points) | met |
| SLVT share of cells | <= 28% | 0% | 0% | met |
| Slice utilization | 53% | 52.1% of the core box, 67.5% by sign-off's figure | | open |
| Outline | about 2:1 | 87.2 x 213.3 um | 413.7 x 265.7 um (1.56:1) | open |
| Channels between slices | <= 12 um | | 11.99 um | met |
| Routing layers | slice M5, top M7 | M5 | M7 | met |
| Ready-queue head to first dispatch beat | <= 12 cycles | | worst 8 (bench) | met |
| Merges per 1,000 cycles (locked goal) | >= 1,900 | 1,957 | 1,957 | met |
| Router violations, DRC beyond a stock block, LVS | 0 | 0, 0, pass | 0, 0 in the first run; LVS open (run top_check3) | open |
| Coverage (lines, branches) | 90% | 97.5%, 95.2% | 98.7%, 97.2% | met |
| Mutants caught (all, control) | 85%, 70% | 90%, 80% | 93%, 80% | met |
| Scan shift through every chain, reset X check | pass | 8 chains, pass | 42 chains, pass | met |
| Placed cells | about 118,000 in all | 16,037 each | 42,076 | 106,224 in all |

The design is **not signed off**: the slice gives SIGNOFF PASS, the top does
not yet. Every open item stands in
`signoff/pending` with its figure; `runs/` records each run that decided
something.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels, the slice flow through placement, equivalence of the placed slice, floorplan check, early sign-off of both levels |
| `make signoff` | both levels to GDS, the sign-off command at each level, then the scan shift, reset, flat timing and target checks |
| `make bench` | the testbench on the RTL at both levels |
| `make model` | the Murphi models of the record lifecycle and the slice pipeline (needs the Debian package `rumur`) |
| `make synth-cqe_slice`, `make synth-cqe_top` | synthesis |
| `make place-cqe_slice`, `make gds-cqe_slice` and so on | layout stages, each saving a database under `build/` |

`build/` may be a link to a folder elsewhere; every stage rebuilds from the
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
