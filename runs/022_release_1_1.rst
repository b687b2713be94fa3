Release 1.1
===========

``make THREADS=8 signoff`` ran on a clean clone of commit 0cfd105, with an
empty build folder, from 07:33 on 2026-12-24 to 09:56 (143 minutes). For about 20 minutes
of it a CI run went beside it at four threads. It rebuilt both levels and
both revisions from the RTL to GDS, with the views on sign-off's own
extraction, checked the feed points and pin orders, ran the sign-off
command whole on each level, then the project's own checks on both
revisions, and wrote the hand-off.

.. code-block:: text

   feed_points: 3126 points at 9 rows, as configured
   feed_points: 3126 points at 9 rows, as configured
   pin_order: PASS, 359 pins of build/cqe_slice/5_finish.def as in flow/cqe_slice/pins.csv (south 359)
   pin_order: PASS, 2954 pins of build/cqe_top/5_finish.def as in flow/cqe_top/pins.csv (south 2481, east 97, north 376)
   SIGNOFF PASS cqe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   status=0; /usr/bin/time -f "simulation: %e s" poppy sim -f build/cqe_slice/scan_shift/netlist.f build/cqe_slice/scan_shift/scan_chains.sv build/cqe_slice/scan_shift/scan_harness.sv scripts/scan_shift/scan_shift_tb.sv --top scan_shift_tb -nospecify --threads 8 --build-threads 8 > build/cqe_slice/scan_shift/simulation.log 2>&1 || status=$?; tail -25 build/cqe_slice/scan_shift/simulation.log; test $status -eq 0 && grep -q "^SCAN SHIFT PASS$" build/cqe_slice/scan_shift/simulation.log
   SCAN SHIFT PASS
   status=0; /usr/bin/time -f "simulation: %e s" poppy sim -f build/cqe_top/scan_shift/netlist.f build/cqe_top/scan_shift/scan_chains.sv build/cqe_top/scan_shift/scan_harness.sv scripts/scan_shift/scan_shift_tb.sv --top scan_shift_tb -nospecify --threads 8 --build-threads 8 > build/cqe_top/scan_shift/simulation.log 2>&1 || status=$?; tail -25 build/cqe_top/scan_shift/simulation.log; test $status -eq 0 && grep -q "^SCAN SHIFT PASS$" build/cqe_top/scan_shift/simulation.log
   SCAN SHIFT PASS
   status=0; /usr/bin/time -f "simulation: %e s" poppy sim -f build/cqe_slice/xcheck/netlist.f build/cqe_slice/xcheck/xcheck_ports.sv build/cqe_slice/xcheck/xcheck_harness.sv scripts/xcheck/xcheck_tb.sv --top xcheck_tb -nospecify --threads 8 --build-threads 8 > build/cqe_slice/xcheck/simulation.log 2>&1 || status=$?; tail -25 build/cqe_slice/xcheck/simulation.log; test $status -eq 0 && grep -q "^RESET CHECK PASS$" build/cqe_slice/xcheck/simulation.log
   RESET CHECK PASS
   status=0; /usr/bin/time -f "simulation: %e s" poppy sim -f build/cqe_top/xcheck/netlist.f build/cqe_top/xcheck/xcheck_ports.sv build/cqe_top/xcheck/xcheck_harness.sv scripts/xcheck/xcheck_tb.sv --top xcheck_tb -nospecify --threads 8 --build-threads 8 > build/cqe_top/xcheck/simulation.log 2>&1 || status=$?; tail -25 build/cqe_top/xcheck/simulation.log; test $status -eq 0 && grep -q "^RESET CHECK PASS$" build/cqe_top/xcheck/simulation.log
   RESET CHECK PASS
   FLAT func ss setup worst 46.7 ps tns 0.0 ps, 69817 endpoints
   FLAT func ss hold worst 26.7 ps tns 0.0 ps, 69814 endpoints
   FLAT func tt setup worst 174.4 ps tns 0.0 ps, 69817 endpoints
   FLAT func tt hold worst 11.5 ps tns 0.0 ps, 69814 endpoints
   FLAT func ff setup worst 238.4 ps tns 0.0 ps, 69817 endpoints
   FLAT func ff hold worst 3.7 ps tns 0.0 ps, 69814 endpoints
   FLAT shift ss setup worst 634.8 ps tns 0.0 ps, 69817 endpoints
   FLAT shift ss hold worst 26.7 ps tns 0.0 ps, 69814 endpoints
   FLAT shift tt setup worst 688.0 ps tns 0.0 ps, 69817 endpoints
   FLAT shift tt hold worst 11.5 ps tns 0.0 ps, 69814 endpoints
   FLAT shift ff setup worst 718.8 ps tns 0.0 ps, 69817 endpoints
   FLAT shift ff hold worst 3.7 ps tns 0.0 ps, 69814 endpoints
   TARGETS PASS: 15 of 15
   MODEL_COMPARE ss PASS worst optimistic 1.19 ps at u_slice1/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE tt PASS worst optimistic 0.81 ps at u_slice1/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE ff PASS worst optimistic 0.51 ps at u_slice1/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE ss PASS worst optimistic 1.19 ps at u_slice1/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE tt PASS worst optimistic 0.81 ps at u_slice1/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE ff PASS worst optimistic 0.51 ps at u_slice1/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE_TOP ss PASS worst optimistic 1.27 ps at constraints/core_disp_data[870] max rise, tolerance 5.0 ps, 23608 arcs
   MODEL_COMPARE_TOP tt PASS worst optimistic 0.80 ps at constraints/core_disp_data[113] max rise, tolerance 5.0 ps, 23608 arcs
   MODEL_COMPARE_TOP ff PASS worst optimistic 0.47 ps at loaded/core_disp_data[113] max rise, tolerance 5.0 ps, 23608 arcs
   MODEL_COMPARE_TOP ss PASS worst optimistic 1.27 ps at constraints/core_disp_data[870] max rise, tolerance 5.0 ps, 23608 arcs
   MODEL_COMPARE_TOP tt PASS worst optimistic 0.80 ps at constraints/core_disp_data[113] max rise, tolerance 5.0 ps, 23608 arcs
   MODEL_COMPARE_TOP ff PASS worst optimistic 0.47 ps at loaded/core_disp_data[113] max rise, tolerance 5.0 ps, 23608 arcs
   pin_order: PASS, 359 pins of build/cqe_slice_eco/5_finish.def as in flow/cqe_slice/pins.csv (south 359)
   SIGNOFF PASS cqe_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cqe_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make scan-shift xcheck flat-timing targets GLS_NETLIST_cqe_slice=build/cqe_slice_eco/5_finish.v GLS_BLOCKS_cqe_top=build/cqe_slice_eco/5_finish.v SCAN_OUT_cqe_slice=build/cqe_slice_eco/scan_shift SCAN_OUT_cqe_top=build/cqe_top_eco/scan_shift XCHECK_OUT_cqe_slice=build/cqe_slice_eco/xcheck XCHECK_OUT_cqe_top=build/cqe_top_eco/xcheck FLAT_OUT=build/flat_eco FLAT_SLICE_NETLIST=build/cqe_slice_eco/5_finish.v FLAT_SLICE_LEVEL=cqe_slice_eco FLAT_TOP_LEVEL=cqe_top_eco TARGETS_SLICE_DEF=build/cqe_slice_eco/5_finish.def SIGNOFF_RUN_cqe_slice=full_cqe_slice_eco SIGNOFF_RUN_cqe_top=full_cqe_top_eco || status=1; \
   status=0; /usr/bin/time -f "simulation: %e s" poppy sim -f build/cqe_slice_eco/scan_shift/netlist.f build/cqe_slice_eco/scan_shift/scan_chains.sv build/cqe_slice_eco/scan_shift/scan_harness.sv scripts/scan_shift/scan_shift_tb.sv --top scan_shift_tb -nospecify --threads 8 --build-threads 8 > build/cqe_slice_eco/scan_shift/simulation.log 2>&1 || status=$?; tail -25 build/cqe_slice_eco/scan_shift/simulation.log; test $status -eq 0 && grep -q "^SCAN SHIFT PASS$" build/cqe_slice_eco/scan_shift/simulation.log
   SCAN SHIFT PASS
   status=0; /usr/bin/time -f "simulation: %e s" poppy sim -f build/cqe_top_eco/scan_shift/netlist.f build/cqe_top_eco/scan_shift/scan_chains.sv build/cqe_top_eco/scan_shift/scan_harness.sv scripts/scan_shift/scan_shift_tb.sv --top scan_shift_tb -nospecify --threads 8 --build-threads 8 > build/cqe_top_eco/scan_shift/simulation.log 2>&1 || status=$?; tail -25 build/cqe_top_eco/scan_shift/simulation.log; test $status -eq 0 && grep -q "^SCAN SHIFT PASS$" build/cqe_top_eco/scan_shift/simulation.log
   SCAN SHIFT PASS
   status=0; /usr/bin/time -f "simulation: %e s" poppy sim -f build/cqe_slice_eco/xcheck/netlist.f build/cqe_slice_eco/xcheck/xcheck_ports.sv build/cqe_slice_eco/xcheck/xcheck_harness.sv scripts/xcheck/xcheck_tb.sv --top xcheck_tb -nospecify --threads 8 --build-threads 8 > build/cqe_slice_eco/xcheck/simulation.log 2>&1 || status=$?; tail -25 build/cqe_slice_eco/xcheck/simulation.log; test $status -eq 0 && grep -q "^RESET CHECK PASS$" build/cqe_slice_eco/xcheck/simulation.log
   RESET CHECK PASS
   status=0; /usr/bin/time -f "simulation: %e s" poppy sim -f build/cqe_top_eco/xcheck/netlist.f build/cqe_top_eco/xcheck/xcheck_ports.sv build/cqe_top_eco/xcheck/xcheck_harness.sv scripts/xcheck/xcheck_tb.sv --top xcheck_tb -nospecify --threads 8 --build-threads 8 > build/cqe_top_eco/xcheck/simulation.log 2>&1 || status=$?; tail -25 build/cqe_top_eco/xcheck/simulation.log; test $status -eq 0 && grep -q "^RESET CHECK PASS$" build/cqe_top_eco/xcheck/simulation.log
   RESET CHECK PASS
   FLAT func ss setup worst 34.4 ps tns 0.0 ps, 69913 endpoints
   FLAT func ss hold worst 26.7 ps tns 0.0 ps, 69910 endpoints
   FLAT func tt setup worst 175.0 ps tns 0.0 ps, 69913 endpoints
   FLAT func tt hold worst 11.5 ps tns 0.0 ps, 69910 endpoints
   FLAT func ff setup worst 238.6 ps tns 0.0 ps, 69913 endpoints
   FLAT func ff hold worst 4.0 ps tns 0.0 ps, 69910 endpoints
   FLAT shift ss setup worst 634.8 ps tns 0.0 ps, 69913 endpoints
   FLAT shift ss hold worst 26.7 ps tns 0.0 ps, 69910 endpoints
   FLAT shift tt setup worst 688.0 ps tns 0.0 ps, 69913 endpoints
   FLAT shift tt hold worst 11.5 ps tns 0.0 ps, 69910 endpoints
   FLAT shift ff setup worst 718.8 ps tns 0.0 ps, 69913 endpoints
   FLAT shift ff hold worst 4.0 ps tns 0.0 ps, 69910 endpoints
   TARGETS PASS: 15 of 15
   MODEL_COMPARE ss PASS worst optimistic 1.19 ps at u_slice1/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE tt PASS worst optimistic 0.81 ps at u_slice1/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE ff PASS worst optimistic 0.51 ps at u_slice1/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE ss PASS worst optimistic 1.19 ps at u_slice1/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE tt PASS worst optimistic 0.81 ps at u_slice1/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE ff PASS worst optimistic 0.51 ps at u_slice1/disp_data[102] max rise, tolerance 5.0 ps, 5696 arcs
   MODEL_COMPARE_TOP ss PASS worst optimistic 1.27 ps at constraints/core_disp_data[870] max rise, tolerance 5.0 ps, 23608 arcs
   MODEL_COMPARE_TOP tt PASS worst optimistic 0.80 ps at constraints/core_disp_data[113] max rise, tolerance 5.0 ps, 23608 arcs
   MODEL_COMPARE_TOP ff PASS worst optimistic 0.47 ps at loaded/core_disp_data[113] max rise, tolerance 5.0 ps, 23608 arcs
   MODEL_COMPARE_TOP ss PASS worst optimistic 1.27 ps at constraints/core_disp_data[870] max rise, tolerance 5.0 ps, 23608 arcs
   MODEL_COMPARE_TOP tt PASS worst optimistic 0.80 ps at constraints/core_disp_data[113] max rise, tolerance 5.0 ps, 23608 arcs
   MODEL_COMPARE_TOP ff PASS worst optimistic 0.47 ps at loaded/core_disp_data[113] max rise, tolerance 5.0 ps, 23608 arcs
   MANIFEST build/handoff/cqe_slice: 12 files, commit 0cfd10551ec3
   MANIFEST build/handoff/cqe_top: 12 files, commit 0cfd10551ec3
   MANIFEST build/handoff/cqe_slice_eco: 12 files, commit 0cfd10551ec3
   MANIFEST build/handoff/cqe_top_eco: 12 files, commit 0cfd10551ec3

Every level passed ``record`` against ``runs/signoff.csv``, which the hand
runs H1 to H4 of the same layouts wrote (commit 0cfd105 holds it).

Figures
-------

=============================  ============  ============  ============  ============
Figure                         cqe_slice     cqe_top       cqe_slice_eco cqe_top_eco
=============================  ============  ============  ============  ============
setup at SS, func              +160.3 ps     +65.5 ps      +35.1 ps      +65.5 ps
hold at FF, func               +7.9 ps       +4.1 ps       +7.9 ps       +4.1 ps
placed cells                   15,270        40,889        15,348        40,889
insertion delay at SS          266.5 ps      430.9 ps      266.5 ps      430.9 ps
port-register skew             11.8 ps       16.9 ps       11.7 ps       16.9 ps
power at TT                    38.00 mW      182.12 mW     38.03 mW      182.19 mW
clock, seq., comb. power       2.103, 1.499, 2.823, 4.027, 2.109, 1.517, 2.816, 4.003,
                               1.562 mW      5.978 mW      1.568 mW      5.955 mW
IR drop (own, with slice)      0.20%         1.56%, 1.77%
mutants (all, control)         96.7%, 100%   93.3%, 80%    93.3%, 100%   93.3%, 80%
=============================  ============  ============  ============  ============

The slice's survivor 29 and the ECO slice's 8 and 29 are proved equivalent
by ``make mutant-proofs``. The top's six survivors are the same as in
release 1.0; three lie in the top's own logic and no bench catches them
(``doc/verification.rst``). The record of release 1.0 said that all of the
top's survivors lay in slice logic, which was wrong for those three.

Scan chains are as in 1.0: 8 a slice of 720 and 721 flops, and at the top
the slices' 32, 8 of 1,016 and 1,017 flops and 2 ``pb_clk`` chains of 290,
42 in all, every one shifted without a mismatch. No lock-up latch was
needed: 15 hold cells at the top and 13 in the slice serve scan links.

Own power targets of the release that are not met (``signoff/pending``):
the slice's clock power, both levels' sequential power, and the engine's
total, 182.12 mW against 181.91 mW (``runs/021_area_and_power.rst``).

The release build's routed DEFs and GDS of both levels and of the ECO
slice are the same bytes as those of the hand runs' build.
