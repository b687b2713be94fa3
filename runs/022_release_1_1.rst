Release 1.1
===========

``make THREADS=8 signoff`` ran on a clean clone of commit 0cfd105, with an
empty build folder, from 07:33 on 2026-12-24 to @END@. For about 20 minutes
of it a CI run went beside it at four threads. It rebuilt both levels and
both revisions from the RTL to GDS, with the views on sign-off's own
extraction, checked the feed points and pin orders, ran the sign-off
command whole on each level, then the project's own checks on both
revisions, and wrote the hand-off.

.. code-block:: text

@LOG@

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
port-register skew             11.8 ps       16.9 ps       11.7 ps       @TESKEW@
power at TT                    38.00 mW      182.12 mW     38.03 mW      @TEPWR@
clock, seq., comb. power       2.103, 1.499, 2.823, 4.027, 2.109, 1.517, @TEGRP@
                               1.562 mW      5.978 mW      1.568 mW
IR drop (own, with slice)      0.20%         1.56%, 1.77%
mutants (all, control)         96.7%, 100%   93.3%, 80%    93.3%, 100%   @TEMUT@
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
