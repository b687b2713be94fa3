Release run of the base
=======================

``make THREADS=8 signoff`` ran on a clean clone of commit f585aa5, with an
empty build folder, from 06:50 to 08:16 on 2026-12-23 while other runs
shared the machine. It rebuilt both levels from the RTL to GDS, ran the
sign-off command on each level whole and then the project's checks. That
commit's ``make signoff`` had no ECO revision yet.

.. code-block:: text

   SIGNOFF PASS cqe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS cqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS (cqe_slice), SCAN SHIFT PASS (cqe_top)
   RESET CHECK PASS (cqe_slice), RESET CHECK PASS (cqe_top)
   FLAT func ss setup worst 38.8 ps, FLAT func ff hold worst 4.3 ps
   FLAT shift ss setup worst 540.2 ps, FLAT shift ff hold worst 4.3 ps
   TARGETS FAIL: 1 of 15 (cqe_top outline width:height)

Both sign-off runs passed ``record``: their figures lie within 2% of
``runs/signoff.csv``, and they equal the hand runs of 8498b4d (setup
+174.8 ps and +49.5 ps at SS, hold +5.7 ps and +6.9 ps at FF, 36.9 mW and
178.8 mW, 1,957 merges per 1,000 cycles). The slice's and the top's routed
DEFs of this run also equal those of a second build from a later commit,
byte for byte, so the layout repeats exactly at eight threads.

The run ended with the target check's one miss, the top's outline, which
stands in ``signoff/pending``. In that commit the ``signoff`` target stopped
there and did not write the hand-off views; the target now runs every step
and fails at the end.

Release run of both revisions
-----------------------------

``make THREADS=8 signoff`` ran again on a clean clone of commit 57dd8b7,
the first whose target also builds and signs off the ECO revision.

.. code-block:: text

   SIGNOFF PASS cqe_slice: 28 passed
   SIGNOFF PASS cqe_top: 30 passed
   SIGNOFF FAIL cqe_slice_eco: 25 passed; failed: mutants, gatesim, size, equiv, record
           error run: files.synth: there is no file build/cqe_slice_eco/synth/cqe_slice.v
   SIGNOFF FAIL cqe_top_eco: 29 passed; failed: levels
   TARGETS FAIL: 1 of 15 (cqe_top outline width:height), at both revisions

The target built the ECO slice's layout but not its synthesized netlist,
the reference of ``equiv`` and ``gatesim``; without it the mutant run also
lost the mutant that it proves equivalent (83.3% against 85%), the recorded
``synth_cells`` went unmeasured, and the top's ``levels`` failed on the
slice's verdict. The target now builds ``eco-cqe_slice``, which includes
that netlist. The hand runs ``full_cqe_slice_eco`` and ``full_cqe_top_eco``,
with the netlist built, passed. A release run with the fix was not made.
