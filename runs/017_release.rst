Release 1.0
===========

``make THREADS=8 signoff`` ran on a clean clone of commit 8343059, with an
empty build folder, from 23:49 on 2026-12-23 to 02:04 on 2026-12-24 (134 minutes). For
most of its first 20 minutes CI ran beside it at four threads. It rebuilt
both levels and both revisions from the RTL to GDS, checked the feed points
and pin orders, ran the sign-off command whole on each level, then the
project's own checks on both revisions, and wrote the hand-off views.

.. code-block:: text

   feed_points: 3126 points at 9 rows, as configured
   pin_order: PASS, 359 pins of build/cqe_slice/5_finish.def as in flow/cqe_slice/pins.csv (south 359)
   pin_order: PASS, 2954 pins of build/cqe_top/5_finish.def as in flow/cqe_top/pins.csv (south 2481, east 97, north 376)
   SIGNOFF PASS cqe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS (cqe_slice: 8 chains, 5971 bits; cqe_top: 42 chains, 56132 bits)
   RESET CHECK PASS (cqe_slice), RESET CHECK PASS (cqe_top)
   FLAT func ss setup worst 25.0 ps, FLAT func ff hold worst 5.9 ps
   FLAT shift ss setup worst 636.1 ps, FLAT shift ff hold worst 5.9 ps
   TARGETS PASS: 15 of 15
   MODEL_COMPARE ss PASS worst optimistic 1.02 ps, tt 0.66 ps, ff 0.49 ps (tolerance 5.0 ps, 5696 arcs)
   SIGNOFF PASS cqe_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pin_order: PASS, 359 pins of build/cqe_slice_eco/5_finish.def as in flow/cqe_slice/pins.csv (south 359)
   SIGNOFF PASS cqe_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS, RESET CHECK PASS (cqe_slice_eco, cqe_top_eco)
   FLAT func ss setup worst 25.0 ps, FLAT func ff hold worst 5.1 ps (ECO revision)
   FLAT shift ss setup worst 636.1 ps, FLAT shift ff hold worst 5.1 ps (ECO revision)
   TARGETS PASS: 15 of 15 (ECO revision)
   MANIFEST build/handoff/cqe_slice: 10 files, commit 83430592b9ed
   MANIFEST build/handoff/cqe_top: 10 files, commit 83430592b9ed
   MANIFEST build/handoff/cqe_slice_eco: 10 files, commit 83430592b9ed
   MANIFEST build/handoff/cqe_top_eco: 10 files, commit 83430592b9ed

Every level passed ``record``: its figures lie within 2% of
``runs/signoff.csv``, which the hand runs of the same layouts wrote with
``--record`` (commit 3e71715). The release build's routed DEFs, routed
netlists and GDS of both levels and both revisions, and the top's
synthesized netlist, are the same bytes as those of the hand runs' build,
made earlier from the same files at eight layout threads, so the layouts
repeat exactly.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cqe_slice``
     - ``cqe_top``
     - ``cqe_slice_eco``
     - ``cqe_top_eco``
   * - setup at SS, func
     - +169.1 ps
     - +47.2 ps
     - +49.3 ps
     - +47.2 ps
   * - hold at FF, func
     - +5.7 ps
     - +7.4 ps
     - +5.7 ps
     - +7.4 ps
   * - power at TT, workload
     - 37.9 mW
     - 181.9 mW
     - 37.9 mW
     - 182.0 mW
   * - IR drop, VDD and VSS
     - 0.152%, 0.154%
     - 1.43%, 1.56%
     - 0.150%, 0.153%
     - 1.43%, 1.56%
   * - merges per 1,000 cycles
     - 486 (slice bench)
     - 1,957
     - 484 (slice bench)
     - 1,948
   * - coverage, lines and branches
     - 100%, 99.6%
     - 98.4%, 97.1%
     - 100%, 99.6%
     - 98.5%, 97.2%
   * - mutants, all and control
     - 96.7%, 95%
     - 93.3%, 80%
     - 93.3%, 100%
     - 93.3%, 80%
   * - cells added, moved by the ECO
     -
     -
     - 83, 0
     -

The slice's mutant run left mutants 29 and 105 (control) and the ECO
slice's mutants 8 and 29 with the sign-off command's own proof undecided.
Its proof of about a minute decides differently from run to run: the hand
run of the same layout proved 105 and left 29. All of them are proved
equivalent by ``make mutant-proofs`` (``doc/verification.rst``). The top's
survivors lie in slice logic that the top's ports do not reach, and the
slice bench catches them in the slice's runs.

Not part of the run
-------------------

``make head-latency`` for both revisions, ``make assert-cases``, ``make
mutant-proofs`` and the bad cases of the project's checks run outside
``make signoff``. They were run on the same sources before the release run
(``runs/015_head_latency.rst``, ``doc/verification.rst``).
