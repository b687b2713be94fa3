# Bestla-CQE

Bestla-CQE is the continuation queue engine of a packet-processing cluster.
When a task on one of the cluster's eight cores blocks on a lookup, the core
parks the task's resume PC, live mask and sixteen context registers in the
engine and gets a tag back. Lookup responses arrive on two ports and are
merged into the parked record. When the last expected response has been
merged, the tag joins a shared ready queue and the record is streamed back to
a free core. The engine is four hardened slices (`cqe_slice`) under a top
level (`cqe_top`) on ASAP7, with the engine clock at 1.0 GHz and 24 SRAMs.

![Placed top level](doc/images/cqe_top_placed.png)

*Placed top level (run 003): four slices in a row over the crossbar strip,
the ready-queue SRAMs in the east column.*

## Targets and results

@TARGETS@

The design is **not signed off**. Every open item stands in
`signoff/pending` with its figure; `runs/` records each run that decided
something.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels, the slice flow through placement, equivalence of the placed slice, floorplan check, early sign-off of both levels |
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
