Slice floorplan and channel width
=================================

The slice is sized from the scan netlist's cell area (2,993 um2 after the
scan swap) plus 12% for the tree, hold and repair buffers, with cells, taps
and macros at 53% of the core. The west column of macros (header SRAM and
payload banks 0 and 1) sets the height, 212.22 um, so the core is 86.08 um
wide and the central channel between the columns about 52 um. The west
column is mirrored so that its pins, which sit on the west edge of the
unflipped macro, face the channel.

The channel width was judged by a quick global route after placement, as
the reference "Is Probabilistic Congestion Estimation Worthwhile?"
(Discussion and Conclusion) recommends over a probabilistic estimate.

- S1, the first placement of the real netlist, missed setup by 13 ps. The
  placer had stacked its own buffers under the scan_en tree that the scan
  script had built. The tree is now built once, after placement (S2:
  +102.1 ps).
- A later netlist (S3) reached +141.5 ps but overflowed by 10 tracks: the
  cells had formed two clumps joined by a narrow neck in the channel. A
  placement density of 0.45 spread them (S4: 0 overflow, busiest spot 97%).

The congestion map of S4 is ``doc/images/cqe_slice_congestion.png``. The
busiest part of the channel lies beside banks 0 and 2, where the merge
pipeline and the arbiter meet the SRAM pins.

Measured utilization after placement is 52.1% (``make check-floorplan-cqe_slice``).
