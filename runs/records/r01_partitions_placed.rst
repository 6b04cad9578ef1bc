Run 1 and 2: partitions placed on their first floorplans
========================================================

Flow of commit 95ca804, netlists synthesized from the RTL of that time (lookup_bank with 16 fill-buffer
entries). Both partitions were placed at their starting utilization with scan stitched and timing repaired.

- lookup_bank: 7,039 cells after synthesis (2,585 flops), outline 106.1 x 99.4 um at 54.0%, the three macro
  columns mirrored (MY) on the west side so that their pins face the logic. Placed: 7,847 cells, WNS +83.9 ps,
  TNS 0. Twelve chains of at most 216 flops.
- chunk_fill: 22,580 cells (6,875 flops), outline 189.8 x 99.4 um at 52.0%. Placed: 24,197 cells, WNS
  +14.3 ps, TNS 0. The RTL then had 12 chains declared, which would have held 570 flops each, so chunk_fill
  moved to 24 chains and the top's own logic (4,080 flops) to 16.

Hold was not judged here (ideal clocks, about -29 ps at FF before the tree). The bank was far below its
20,000-cell estimate, so the fill buffer went to its largest accepted size (24 entries) before the next runs.
