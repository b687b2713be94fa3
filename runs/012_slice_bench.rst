Slice bench as the slice's sign-off bench
=========================================

The slice was signed off with the top's bench, as ``cqe_tb.dut.u_slice0``
and its three neighbours. Its mutant run (``h2_mut``, the function checks
only) left eight survivors, and the ECO revision's (``h2_eco_mut``) eight,
nine distinct in all::

   note: survivor 109 (control): rtl/slice/cqe_free_list.sv:69: 'push && released_count == 9'd0'
         stuck at 0 in 'pop_released || (push && released_count == 9'd0)', in the logic of u_free_list.read_current
   note: survivor 96 (control): rtl/slice/cqe_park_assembler.sv:102: u_free_list.pop inverted as the
         condition of 'allocated_record <= free_record;', in the logic of u_park.allocated_record

Seven of them lie in logic that the top never drives: a request waiting in
the slice's skid, a header waiting with its record allocated, completions
queued behind ``ready_ready`` low, a header meeting a record freed into an
empty free list, and a header address used only when a refused header read
is repeated with a new record field at the request port. The other two are
equivalent once the slice's own wiring is taken into account.

We wrote the slice rules into *Bestla-CQE interface*, section "Slice ports",
wrote ``tb/cqe_slice_tb.sv`` from them, and made it the bench of
``designs/cqe_slice.json``. The ECO patch gives it the ECO's merge bound, the
stream gap check and the park write priority bound. The two equivalent
mutants were proved by ``make mutant-proofs``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all (base)
     - 27 of 30 (``h2_mut``)
     - 30 of 30 (``h2_full``)
   * - Mutants caught, control (base)
     - 15 of 20 (``h2_mut``)
     - 20 of 20, one proved equivalent (``h2_full``)
   * - Mutants caught, all and control (ECO)
     - 26 of 30, 16 of 20 (``h2_eco_mut``)
     - 29 of 30, 19 of 20 (``h2_eco_mut2``)
   * - Lines, branches covered (base)
     - 97.5%, 95.3% (``h2_before``)
     - 100%, 99.6% (``h2_full``)
   * - Lines, branches covered (ECO)
     - 97.6%, 95.4% (``full_cqe_slice_eco``)
     - 100%, 99.6% (``h2_eco``)
   * - Bench runs of the slice, wall time
     - 16.8 s, 12 runs
     - 0.9 s, 10 runs

The ECO survivors left are the two proved equivalent.

Not run: the gate-level runs of the new bench on the slice's netlists, and
the power and record checks. The slice's power now comes from the slice
bench's workload run and its bench figures changed (``bench_cycles`` 2,912
for 2,978, and ``bench_slice_merges_per_kcycle`` for the top's
``bench_merges_per_kcycle``), so ``runs/signoff.csv`` must be recorded again
for ``cqe_slice`` and ``cqe_slice_eco`` at their next whole run.
