RTL changes from the first synthesis
====================================

The first synthesis (``001_first_synthesis.rst``) left four paths at or past
the period with ideal clocks, before any wire load. Placement adds 100 to
200 ps to such paths, so each was cut in the RTL before the first placement.

Top
---

- ``core_disp_ready`` reached the dispatch crossbar's queue state through
  ``~core_disp_valid | core_disp_ready`` (10 cells after the 400 ps input
  budget, -36 ps). Each core's output register now has a spare entry, and a
  slice's buffer releases a beat only while the registered empty flag of
  that spare is set. The input now reaches only flops at the pins.
- The dispatcher's credit loop (credit not zero, eligible, round-robin grant,
  pop, credit update) was 19 cells. A registered ``has_credit`` bit per core
  now holds the comparison. The loop is 14 cells with +115 ps.
- ``resp_err``, ``resp_ready``, ``core_park_ready`` and ``core_disp_valid``
  each drove their pin and internal enables. Every pin now has its own
  register, and the internal logic uses a twin.

Slice
-----

- The response head to the merge's count check was 15 cells. The head is now
  a plain register that addresses the header SRAM and the tag table directly,
  with a skid behind it. The path is 13 cells, mostly the 256-entry count
  read and the same-tag bypass.
- Dispatch request to the completion queue crossed four units in 15 cells.
  The dispatch bank read is now requested one cycle after the header read
  data, from a 4-bit register, and the header beat leaves from its record
  buffer. The header beat is one cycle later (4 cycles from the request at
  the slice pin).
- The park accumulator's gate enables shared a 136-load rotation net, and a
  park's count write waited on the merge's mask. A 2-bit copy of the fill
  count drives the rotation, and the park yields the tag-table port on a
  registered claim.
- ``resp_ready``, ``park_ready`` and ``disp_req_ready`` each have a pin-only
  register.

Results
-------

=====================  ===================  ==================
Figure                 Before               After
=====================  ===================  ==================
top cells              22,744               25,832
top worst slack        -35.6 ps             +67.5 ps
slice cells            13,479               13,242
slice worst slack      +17.3 ps (estimate)  +30.6 ps
=====================  ===================  ==================

Slacks are synthesis's own, with ideal clocks. The top grew by the spare
entries of the eight 129-bit dispatch outputs. All twelve bench runs pass
after both changes, with 1,956 merges per 1,000 cycles (bench run
``+test=workload``).

Lane merge in the flattened form
--------------------------------

The first mutant run stopped before drawing any mutant: with no mutant on,
the workload run failed on the RTL in the form that the mutant analysis
simulates. The lane merge ``merged_word[32*write_lane +: 32] = write_data``
was flattened into an indexed select with a negative start, which the
simulator placed in lane 0, so every merge into lanes 1 to 3 wrote zero. The
merge now selects the lane by constant indexes. The mutant check then passed
at the top, with seven survivors of fifty.
