First synthesis of both levels
==============================

Both levels were synthesized at the slow corner (SS) from the RTL as first
written, with ``make synth-cqe_slice`` and ``make synth-cqe_top``. The slice
was synthesized alone and the top with ``cqe_slice`` as a black box. Register
names are kept and only flops with a scan twin are used.

Cells per unit
--------------

========================================  ======  ======================
Slice unit                                Cells   Plan (placed budget)
========================================  ======  ======================
free list (256-entry release-order FIFO)  3,821   part of tag table 5,000
tag table                                 2,696   part of tag table 5,000
completion queue                          184     part of tag table 5,000
dispatch reader with two record buffers   2,238   4,500
park assembly and compaction              1,339   4,500
merge pipeline                            1,099   4,000
bank arbiter                              603     4,500
slice port registers                      1,493
**slice total**                           13,479  22,500 synthesized
========================================  ======  ======================

===================================  ======  ======================
Top unit                             Cells   Plan
===================================  ======  ======================
dispatch crossbar                    7,177   6,300 with dispatcher
park ports (eight)                   5,912   6,800 with crossbar
park crossbar and allocator          3,645   and configuration
response steering                    2,976   3,000 with ready queue
pass-through                         1,441   1,900 with reset
dispatcher                           779
ready queue                          675
configuration decoder                105
reset control                        14
**top total**                        22,744  18,000 placed
===================================  ======  ======================

The slice has 5,760 registers and the top 6,732. Synthesis used RVT with
1.9% LVT at the slice and 2.2% at the top, and no SLVT.

Findings
--------

- The slice's control logic is far smaller than the plan's unit estimates.
  The plan assumed about 0.09 um2 per cell over a 25,000-cell slice, with the
  datapath multiplexers of the bank arbiter and park assembly taking several
  thousand cells. The synthesized multiplexers are narrow because every bank
  has one writer at a time and the lane rotation is shared.
- The top is over its plan because ASAP7 flops have only QN outputs, so most
  registers bring an inverter, and because each 2:1 multiplexer maps to two
  or three cells.
- Synthesis found four paths within 31 ps of the period or over it:
  ``core_disp_ready`` reaching the dispatch crossbar's queue state (-36 ps),
  the dispatcher's credit loop (19 cells), the slice's response head to the
  merge's count check (15 cells) and dispatch request to completion queue
  (15 cells). These were fixed in the RTL before placement (see
  ``002_rtl_timing.rst``).

Context window
--------------

``CONTEXT_REGS`` decides the record size, the park length and the record
buffers. It is 16, the largest value that the specification accepts. At 16
the engine is about 4 x 13,500 + 22,700 = 76,700 synthesized cells, below the
specification's placed figure of about 118,000 even before the placement
additions (scan is in place from synthesis, so the tree, hold, port and
repair buffers come on top). A smaller window would only take the engine further from that
figure, so ``CONTEXT_REGS`` stays at 16. No logic is added to reach a size.
