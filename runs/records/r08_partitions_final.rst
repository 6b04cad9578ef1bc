Run 8: both partitions, final
=============================

Flow of commit 2368a99. The scan reordering keeps the chains' port buffers, and chunk_fill routes with a
reserve of 0.10.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - WNS SS (flow / sign-off)
     - hold FF (flow / sign-off)
     - hold area
     - IR drop
     - insertion / skew
     - power
   * - lookup_bank
     - 12,174
     - +42.0 / +42.9 ps
     - +12.9 / +12.8 ps
     - 164.0 um2 (7.3%)
     - 0.254%
     - 198 / 23 ps
     - 28.1 mW
   * - chunk_fill
     - 29,968
     - +21.1 / +40.4 ps
     - +12.7 / +5.2 ps
     - 340.8 um2 (6.9%)
     - 0.740%
     - 222 / 40 ps
     - 53.9 mW

Insertion from the clk pin to the port registers (views, without the driving cell), min / mean / max:
lookup_bank 164.4 / 168.3 / 184.4 ps at SS and 98.2 / 101.9 / 107.9 ps at FF; chunk_fill 179.7 / 190.0 /
218.4 ps at SS and 108.1 / 115.7 / 131.8 ps at FF.

The first whole sign-off of lookup_bank on this layout passed every check but ``mutants`` (25 of 30 caught,
26 needed) and ``record`` (no row yet in the record file), and chunk_fill's failed ``structure`` (its constant
AXI4 attribute outputs were not listed) and ``gatesim`` (the fills run hit its cycle limit on the synthesized
netlist). After the testbench's fill-buffer tests and the listing of those outputs, the whole sign-off of
both partitions on this same layout, at commit 4528556 with ``--record``, gave SIGNOFF PASS
(``runs/signoff_lookup_bank.txt``, ``runs/signoff_chunk_fill.txt``). chunk_fill's port
registers spread 38.7 ps at SS, up to +28.4 ps from their mean against the 30 ps that sign-off allows, which
leaves little margin.
