First clock trees and routes
============================

The slice went from its placed database to a filled GDS on the first
attempt (B1): +108.5 ps setup at SS and +5.4 ps hold at FF after routing,
with 0 router violations. Its tree has 336 to 350 ps of latency and 14 ps
of skew; the five SRAM clock pins are taken off the tree before it is built
and hung on an early branch of the register tree afterwards, which puts them
40 ps (within 15 ps) ahead of the flops. Hold repair added 513 buffers.

A first run of sign-off's slack and electrical checks on that slice passed:
setup +117 ps at SS, hold +17.4 ps at SS, +11.3 ps at TT and +5.5 ps at FF.
Port skew was 26 ps against the 30 ps limit.

The top's tree (B2) was built on slice views written from the placed slice
with ideal clocks, so the views gave the slices 0 ps of clock latency. The
tree then missed setup by 1,906 ps, and routing stopped in global route with
30% of the die over capacity, up to 718% at (283.9, 20.5) in the south strip.
The fixes that followed:

- The slice views are written from the routed slice, with the tree marked
  built and extracted parasitics, one corner per session (SS, TT, FF). The
  slice's clock latency is then 344 ps at SS, 250 ps at TT and 196 ps at FF.
- The south strip is 48 um (``004_top_south_strip.rst``).
- The router's crosstalk repair is off; on global routes it had added 15,633
  buffers, which no limit asks for.
