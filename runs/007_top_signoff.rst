First sign-off of the top
=========================

The first whole sign-off run of the top (``full_cqe_top``, layouts of
commit 5c3e2b1) passed 25 checks and failed four:

.. code-block:: text

   FAIL  ir   drop/VDD: 42.367 % (at most 2), 297 mV at u_ready_queue.g_bank[2].u_bank.u_ram
   FAIL  electrical  port_buffers: 28 ports meet logic with no buffer or pad between: pb_in[0], pb_in[1], ...
   FAIL  slack  hold/func/TT: -0.001326 ns, resp_valid[0] to u_response_steering.g_port[0].u_port.skid_valid
   FAIL  clocks  port_skew/func/SS/clk: 0.068667 ns (at most 0.05), u_ready_queue.write_pointer[6]
                 slew/func/TT: 61.976 ps (at most 60), u_pass_through.north_stage[287]/CLK; 14 pins

Diagnosis and fixes:

- IR drop. The top's supply was taken at the ends of its M7 straps, so each
  strap carried the slices' current over its whole length. The top is now
  fed where the cluster's M8 rails would cross its M7 straps, nine rows
  29.7 um apart as the plan derives (``[power] sources`` in
  ``signoff/cqe_top.toml``), and the grid is M5 every 2.7 um, M6 every
  5.4 um and M7 every 2.7 um at 0.544 um. The M6 offset keeps a supply pair
  from straddling a slice edge, where the two grids' via arrays broke the
  cut spacing.
- Port buffers. Timing repair removed the buffers of 28 pass-through inputs.
  Each port net that ends only on buffers is now held with its buffers, and
  the buffers are moved to their pins.
- Hold. The flow's hold repair met the port path before extraction. A hold
  round on the extracted wires now follows detailed routing, and the changed
  nets are routed again (15 buffers at the top).
- Port skew. Port registers far from the mean arrival may move to a nearby
  leaf under the same clock gate, and leaf nets with slow edges are split.

A partial run on the changed top (``topclose_check``: slack, clocks,
electrical, ir, power, routing, placement, grid, macros):

=====================  ===================  ======================
Check                  Before               After
=====================  ===================  ======================
IR drop VDD / VSS      42.4% / 39.8%        2.05% / 1.93%
unbuffered ports       28                   0
hold SS / TT / FF      -0.5 / -1.3 / -0.8   +17.3 / +16.8 / +7.4
port skew at SS        68.7 ps              40.3 ps
clock-pin slew at TT   62.0 ps (14 pins)    66.8 ps (8 pins)
setup at SS            +83.5 ps             -7.1 ps
data slew at SS        passes               13 pins over 320 ps
router violations      0                    0
=====================  ===================  ======================

The denser M6 and M7 grid leaves the pass-through's stage-to-stage wires
less room over the slices. The worst setup path is now
``resp_tag[14]`` to ``g_port[1]`` ``main_tag[4]`` and the worst data slew is
in the south pass-through stage (465 ps at ``u_pass_through._1523_/A``).
The clock-pin slew of the north strip is still over its limit, since the
flow's slew estimate splits leaf nets at 60 ps while sign-off reads higher.
These stay open, with the remaining 0.05% of drop at the north-west corner.
