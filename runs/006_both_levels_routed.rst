Both levels routed
==================

With the RTL of commit a06460d, both levels reach GDS with 0 router
violations (F1, F2). Every stage repeats exactly at four threads.

=========  ===========  =================  ==========  ========  =======
Level      Stage        Setup at SS (ps)   Hold (ps)   Cells     Runtime
=========  ===========  =================  ==========  ========  =======
slice      placement    +111.1             +22.5 (SS)  14,470    6 s
slice      tree         +117.2             +7.3 (FF)   15,825    15 s
slice      routed       +174.1             +3.1 (FF)   15,914    10 s
top        placement    +126.8 / +72.3     +21.0 (SS)  34,946    20 s
top        tree         +18.8              +2.6 (FF)   40,775    17 s
top        routed       +35.8 / +99.2      +4.5 (FF)   42,286    22 s
=========  ===========  =================  ==========  ========  =======

The top's figures are clk / pb_clk where both are given.

What made the top close:

- The fences of the east column and of the pass-through strips are
  inclusive, so tree and repair buffers may stand inside them. An exclusive
  fence had kept the reset tree's buffers out of the east column (-129.7 ps).
- One setup repair runs after detailed placement (+144.7 ps at placement).
- Hold repair may use the kit's delay cells, which cut the hold cells at the
  tree from 8,084 to 3,761.

Open after these runs:

- The top has 42,286 placed cells against the specification's planned
  36,000. About 4,000 are hold buffers at the tree, because port registers
  behind clock gates are clocked about 100 ps after the registers' mean
  arrival, from which the port budgets count. For example
  ``core_park_data[499]`` into ``g_core[3].u_park_port.skid_data[115]``
  missed hold by 90.6 ps at SS before repair. The same lateness is likely
  to fail the port-skew check of sign-off.
- The top's quick global route at placement still reports 1,429 tracks over
  the derated capacity (no edge short of physical tracks), although detailed
  routing is clean.
- The slice's hold margin at FF is thin (+1.0 ps in the FF view's session).
  Flat timing across the levels has not been run.
- The engine has 4 x 15,914 + 42,286 = 105,942 placed cells against the
  specification's figure of about 118,000.
