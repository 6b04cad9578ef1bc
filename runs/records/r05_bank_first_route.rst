Runs 5 and 6: lookup_bank to GDS
================================

Flow of commit 2368a99 (working tree before it), 24 fill-buffer entries.

Run 5 built the clock tree with the SRAM clock pins hung straight on the nearest leaves. The SRAMs, 50 to
60 um from those leaves, were clocked 90 ps late at FF, and one landed on a gated leaf. Each SRAM now gets a
BUFx12 of its own, fed from the ungated net one level above its nearest leaf, moved up the tree while the SRAM
lies later than the register mean at SS, so the SRAMs come 20 to 30 ps early. Hold repair added 2,411 cells
(8.7% of cell area), 1,254 of them on SI pins. The sign-off timing and layout groups failed only
``electrical/port_buffers``: six inputs (``fill_inv``, ``fill_valid``, ``lane0_valid`` and others) reached logic
with no buffer at the pin.

Run 6 buffered every port after stitching and reordered the chains so that the flops of one clock leaf are
neighbours.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - hold (ps)
     - hold cells
     - hold area
     - sign-off timing and layout
   * - 5
     - +51.6
     - +7.7
     - 2,411
     - 195.9 um2 (8.7%)
     - port_buffers failed
   * - 6
     - +43.7
     - +8.0
     - 1,520
     - 126.5 um2 (5.7%)
     - 14 passed
