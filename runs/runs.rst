Runs
====

Every run below was made from the commit named in its record, with the router at 8 threads and synthesis at
4. Setup is at SS (0.63 V, 100 C, 5% OCV, SRAMs derated 10%, 25 ps uncertainty) and hold at FF, with ideal
clocks before the tree and propagated clocks after it. Figures marked *signoff* come from the sign-off
command on the routed layout with extracted parasitics; the others are the flow's own reports. SRAM timing
rests on typical-only views, so every figure that crosses an SRAM is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - lookup_bank
     - placement (16 fill-buffer entries)
     - +83.9
     - 0
     - -28.5 (ideal)
     - not run
     - not run
     - 1,500.9
     - `r01 <records/r01_partitions_placed.rst>`_
   * - 2
     - chunk_fill
     - placement
     - +14.3
     - 0
     - -28.7 (ideal)
     - not run
     - not run
     - 4,337.2
     - `r01 <records/r01_partitions_placed.rst>`_
   * - 3
     - route_lookup
     - placement
     - -410.7
     - -24,398
     - -8.6 (ideal)
     - not run
     - not run
     - 2,446.2
     - `r03 <records/r03_top_scan_ports.rst>`_
   * - 4
     - route_lookup
     - placement, regions (rejected)
     - -367
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - `r04 <records/r04_top_regions.rst>`_
   * - 5
     - lookup_bank
     - GDS (24 entries)
     - +51.6
     - 0
     - +7.7
     - 0
     - 0
     - 2,261.3
     - `r05 <records/r05_bank_first_route.rst>`_
   * - 6
     - lookup_bank
     - GDS, port buffers
     - +43.7
     - 0
     - +8.0
     - 0
     - 0
     - 2,216.3
     - `r05 <records/r05_bank_first_route.rst>`_
   * - 7
     - chunk_fill
     - GDS
     - +36.4
     - 0
     - +6.8
     - 0
     - 0
     - 4,959.7
     - `r07 <records/r07_chunk_congestion_ir.rst>`_
   * - 8
     - lookup_bank
     - GDS, SIGNOFF PASS
     - +42.9 *signoff*
     - 0
     - +12.8 *signoff*
     - 0
     - 0
     - 2,250.7
     - `r08 <records/r08_partitions_final.rst>`_
   * - 8
     - chunk_fill
     - GDS, SIGNOFF PASS
     - +40.4 *signoff*
     - 0
     - +5.2 *signoff*
     - 0
     - 0
     - 4,918.0
     - `r08 <records/r08_partitions_final.rst>`_
   * - 9
     - route_lookup
     - global route (stopped)
     - +8.9 after the tree, -772.3 after repair
     - -120,849
     - +10.1 after the tree
     - 26,118
     - not run
     - 2,771.3 after the tree
     - `r09 <records/r09_top_overflow.rst>`_
   * - 10
     - route_lookup
     - GDS
     - +8.4 *signoff*
     - 0
     - +16.0 *signoff*
     - 0
     - 0
     - 3,156.1
     - `r10 <records/r10_top_routed.rst>`_
   * - 11
     - route_lookup
     - GDS, whole sign-off failed
     - +0.7; -4.8 *signoff*
     - 0
     - +14.0; -16.6 *signoff* (shift)
     - 0
     - 0
     - 3,126.0
     - `r10 <records/r10_top_routed.rst>`_, `r11 <records/r11_top_signoff.rst>`_
   * - 12
     - route_lookup
     - GDS, partial sign-off
     - +23.8; +17.6 *signoff*
     - 0
     - +15.8; +15.4 *signoff*
     - 0
     - 0
     - 2,982.7
     - `r11 <records/r11_top_signoff.rst>`_
   * - 13
     - route_lookup
     - GDS, whole sign-off stopped in drc (ir failed)
     - +41.6; slack passed *signoff*
     - 0
     - +11.1; slack passed *signoff*
     - 0
     - 0
     - 2,912.7
     - `r11 <records/r11_top_signoff.rst>`_
   * - 14
     - route_lookup
     - GDS, whole sign-off
     - +20.5; +1.8 *signoff*
     - 0
     - +15.9; +15.9 *signoff*
     - 0
     - 0
     - 2,994.3
     - `r11 <records/r11_top_signoff.rst>`_
   * - 15
     - lookup_bank
     - GDS, whole sign-off PASS (commit 336fcd8)
     - +11.5; +14.4 *signoff*
     - 0
     - +10.0; +10.6 *signoff*
     - 0
     - 0
     - 2,276.8
     - `r15 <records/r15_correlation_budgets.rst>`_
   * - 15
     - chunk_fill
     - GDS, whole sign-off PASS (commit 336fcd8)
     - +22.4; +22.4 *signoff*
     - 0
     - +12.2; +12.2 *signoff*
     - 0
     - 0
     - 5,038.4
     - `r15 <records/r15_correlation_budgets.rst>`_
   * - 15
     - route_lookup
     - GDS; whole sign-off failed electrical (45 pins over the slew limit, record r16)
     - +21.5; +21.7 *signoff*
     - 0
     - +16.5; +16.5 *signoff*
     - 0
     - 0
     - 3,064.0
     - `r15 <records/r15_correlation_budgets.rst>`_
   * - 16
     - lookup_bank
     - run 15 layout, unchanged; release sign-off PASS from a fresh clone
     - +11.5; +14.4 *signoff*
     - 0
     - +10.0; +10.6 *signoff*
     - 0
     - 0
     - 2,276.8
     - `r16 <records/r16_release.rst>`_
   * - 16
     - chunk_fill
     - run 15 layout, unchanged; release sign-off PASS from a fresh clone
     - +22.4; +22.4 *signoff*
     - 0
     - +12.2; +12.2 *signoff*
     - 0
     - 0
     - 5,038.4
     - `r16 <records/r16_release.rst>`_
   * - 16
     - route_lookup
     - GDS, whole sign-off PASS (commit 32cf518); release sign-off PASS from a fresh clone (commit 2931c06)
     - +21.5; +21.7 *signoff*
     - 0
     - +16.5; +16.5 *signoff*
     - 0
     - 0
     - 3,064.1
     - `r16 <records/r16_release.rst>`_
   * - 17
     - lookup_bank
     - GDS with the shares of run 17 (``hit_valid`` 760, ``scan_out`` 720, ``miss_*`` 640 ps); release
       sign-off PASS from a fresh clone
     - +10.1; +9.8 *signoff*
     - 0
     - +6.5; +12.3 *signoff*
     - 0
     - 0
     - 2,303.3
     - `r17 <records/r17_budgets_release.rst>`_
   * - 17
     - chunk_fill
     - GDS with the shares of run 17 (``fill_*`` 700, read requests and ``scan_out`` 680, results
       660 ps) and a routing reserve of 5%; release sign-off PASS from a fresh clone
     - +10.4; +10.8 *signoff*
     - 0
     - +11.9; +11.9 *signoff*
     - 0
     - 0
     - 5,065.5
     - `r17 <records/r17_budgets_release.rst>`_
   * - 17
     - route_lookup
     - GDS; the routed stage padded no path from a partition's outputs to the die's pins, so the ECO
       stage had none to take out (it took 54 out of the first relayout); release sign-off PASS from a fresh clone. The router reads its worst setup on a chain end to the die's scan pins, which its layout-only constraints time with 200 ps outside
     - +10.7; +40.5 *signoff*
     - 0
     - +14.4; +14.4 *signoff*
     - 0
     - 0
     - 2,987.4
     - `r17 <records/r17_budgets_release.rst>`_
   * - 18
     - lookup_bank
     - GDS with spare cells (8 islands) and the top's clock edge on ``clk`` (``BUFx4`` driving cell,
       transition bounded); release sign-off PASS from a fresh clone
     - +5.6; +6.0 *signoff*
     - 0
     - +6.8; +11.5 *signoff*
     - 0
     - 0
     - 2,330.2
     - `r18 <records/r18_spares_clock_edge_release.rst>`_
   * - 18
     - chunk_fill
     - GDS with spare cells (10 islands) and the top's clock edge on ``clk``; release sign-off PASS from a
       fresh clone
     - +10.0; +9.8 *signoff*
     - 0
     - +10.0; +10.1 *signoff*
     - 0
     - 0
     - 5,050.5
     - `r18 <records/r18_spares_clock_edge_release.rst>`_
   * - 18
     - route_lookup
     - GDS with spare cells (29 islands), a ``BUFx4`` at each partition clock pin, the tree bound to 50 ps
       of skew and scan chains ordered by a walk of the tree; release sign-off PASS from a fresh clone; the
       hand-off's budget table missed 31 pins and flat timing failed its clock-edge bounds
     - +13.8; +14.3 *signoff*
     - 0
     - +10.5; +10.1 *signoff*
     - 0
     - 0
     - 2,860.4
     - `r18 <records/r18_spares_clock_edge_release.rst>`_
   * - 19
     - lookup_bank
     - GDS unchanged from run 18 (rebuilt with the same digests); release sign-off PASS from a fresh clone
     - +5.6; +6.0 *signoff*
     - 0
     - +6.8; +11.5 *signoff*
     - 0
     - 0
     - 2,330.2
     - `r19 <records/r19_clock_edge_release.rst>`_
   * - 19
     - chunk_fill
     - GDS unchanged from run 18 (rebuilt with the same digests); release sign-off PASS from a fresh clone
     - +10.0; +9.8 *signoff*
     - 0
     - +10.0; +10.1 *signoff*
     - 0
     - 0
     - 5,050.5
     - `r19 <records/r19_clock_edge_release.rst>`_
   * - 19
     - route_lookup
     - GDS with a delay buffer of its own ahead of each partition clock pin buffer, sized within the
       partitions' edge bounds; release sign-off PASS from a fresh clone; flat timing and the budget table
       pass; release 1.1
     - +12.6; +19.7 *signoff*
     - 0
     - +12.9; +12.9 *signoff*
     - 0
     - 0
     - 2,843.7
     - `r19 <records/r19_clock_edge_release.rst>`_
   * - 20
     - lookup_bank
     - GDS of release 1.1 (rebuilt with the recorded digests); release sign-off PASS from a fresh clone
     - +5.6; +6.0 *signoff*
     - 0
     - +6.8; +11.5 *signoff*
     - 0
     - 0
     - 2,330.2
     - `r20 <records/r20_mem_error_release.rst>`_
   * - 20
     - chunk_fill
     - GDS of release 1.1 (rebuilt with the recorded digests); release sign-off PASS from a fresh clone
     - +10.0; +9.8 *signoff*
     - 0
     - +10.0; +10.1 *signoff*
     - 0
     - 0
     - 5,050.5
     - `r20 <records/r20_mem_error_release.rst>`_
   * - 20
     - route_lookup
     - release 1.1's layout with STATUS.MEM_ERROR from 30 spare cells in metal and via layers alone
       (stage 7_eco, 55 nets routed); release sign-off PASS from a fresh clone, frozen against release
       1.1; release 1.2
     - +12.7; +17.4 *signoff*
     - 0
     - +12.9; +12.9 *signoff*
     - 0
     - 0
     - 2,843.7
     - `r20 <records/r20_mem_error_release.rst>`_
   * - 21
     - lookup_bank
     - release 1.2.1: release 1.2 rebuilt in a fresh clone of 4860032 with the lock in place; whole release command status 0; hashes equal release 1.2's
     - +5.6; +6.0 *signoff*
     - 0
     - +6.8; +11.5 *signoff*
     - 0
     - 0
     - 2,330.2
     - `r21 <records/r21_release_1_2_1.rst>`_
   * - 21
     - chunk_fill
     - release 1.2.1, as above
     - +10.0; +9.8 *signoff*
     - 0
     - +10.0; +10.1 *signoff*
     - 0
     - 0
     - 5,050.5
     - `r21 <records/r21_release_1_2_1.rst>`_
   * - 21
     - route_lookup
     - release 1.2.1, as above (7_eco, frozen 9 of 9); make handoff, its cases, checks-cases and both models status 0
     - +12.7; +17.4 *signoff*
     - 0
     - +12.9; +12.9 *signoff*
     - 0
     - 0
     - 2,843.7
     - `r21 <records/r21_release_1_2_1.rst>`_
   * - 22
     - all levels
     - release 1.2's layouts, unchanged: power over the workload's window (baseline of release 1.3,
       179.18 mW for the whole engine) and its breakdown by class of cell
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged
     - `r22 <records/r22_power_baseline.rst>`_
   * - 23
     - lookup_bank
     - release 1.3 (in progress): SRAM clock gates, chains in tree order, release 1.2's outline; sign-off PASS with --record; 19.30 mW over the window
     - +2.3; +2.8 *signoff*
     - 0
     - +6.7; +6.9 *signoff*
     - 0
     - 0
     - 2,223.9
     - `r23 <records/r23_release_1_3_recovery.rst>`_
   * - 23
     - chunk_fill
     - release 1.3 (in progress), as above; sign-off PASS with --record; 26.90 mW over the window
     - +10.1; +10.2 *signoff*
     - 0
     - +10.4; +10.9 *signoff*
     - 0
     - 0
     - 5,021.4
     - `r23 <records/r23_release_1_3_recovery.rst>`_
   * - 23
     - route_lookup
     - release 1.3 (in progress): MEM_ERROR from RTL, the tenant table's SRAM gated, late gates moved up the tree; GDS, not signed off (setup missed at the far bank's lane valid); whole engine 112.85 mW over the window
     - -20.9
     - -41.5
     - +16.2
     - 0
     - not run
     - 2,969.4
     - `r23 <records/r23_release_1_3_recovery.rst>`_
   * - 24
     - lookup_bank
     - main at ``a7c37d2`` (reset faults mended; RTL of this level unchanged, layout as run 23); sign-off PASS with --record; 19.30 mW over the window
     - +2.3; +2.8 *signoff*
     - 0
     - +6.7; +6.9 *signoff*
     - 0
     - 0
     - 2,223.9
     - `r24 <records/r24_reset_faults.rst>`_
   * - 24
     - chunk_fill
     - main at ``a7c37d2``: memory reset straight into the AR valid register, read data register on the memory reset alone; sign-off PASS with --record; 26.92 mW over the window
     - +9.6; +10.5 *signoff*
     - 0
     - +10.1; +10.0 *signoff*
     - 0
     - 0
     - 4,925.4
     - `r24 <records/r24_reset_faults.rst>`_
   * - 24
     - route_lookup
     - main at ``a7c37d2``: result valids reset from the pin reset, memory reset unregistered, ECO slew margin on the scan_en tree; sign-off PASS with --record; whole engine 112.52 mW over the window; clock table misses the skew over both levels at SS (133.7 ps)
     - +9.8; +9.9 *signoff*
     - 0
     - +16.0; +16.0 *signoff*
     - 0
     - 0
     - 2,975.8
     - `r24 <records/r24_reset_faults.rst>`_
   * - 25
     - lookup_bank
     - main at ``030d97e`` (bench run ``reset_walk`` added; RTL, constraints and flow as run 24), rebuilt in a build folder without synthesis or layout; sign-off PASS with --record; 19.30 mW over the window
     - +2.3; +2.8 *signoff*
     - 0
     - +6.7; +6.9 *signoff*
     - 0
     - 0
     - 2,223.9
     - `r25 <records/r25_reset_walk.rst>`_
   * - 25
     - chunk_fill
     - main at ``030d97e``, rebuilt in a build folder without synthesis or layout; sign-off PASS with --record; 26.92 mW over the window
     - +9.6; +10.5 *signoff*
     - 0
     - +10.1; +10.0 *signoff*
     - 0
     - 0
     - 4,925.4
     - `r25 <records/r25_reset_walk.rst>`_
   * - 25
     - route_lookup
     - main at ``030d97e``, rebuilt in a build folder without synthesis or layout; sign-off PASS with --record; whole engine 112.52 mW over the window; clock table misses the skew over both levels at SS (133.7 ps) as in run 24
     - +9.8; +9.9 *signoff*
     - 0
     - +16.0; +16.0 *signoff*
     - 0
     - 0
     - 2,975.8
     - `r25 <records/r25_reset_walk.rst>`_
   * - 26
     - lookup_bank
     - main at ``8b85e7b`` (the line turn in chunk_fill's merge file, bench runs chunk_flood and two changed cases); layout byte for byte as run 25; sign-off PASS with --record; 19.30 mW over the window
     - +2.3; +2.8 *signoff*
     - 0
     - +6.7; +6.9 *signoff*
     - 0
     - 0
     - 2,223.9
     - `r26 <records/r26_line_turn.rst>`_
   * - 26
     - chunk_fill
     - main at ``8b85e7b``: line turn (two registers); chains end in the subtree with the leaf nearest scan_out; sign-off PASS with --record; 26.89 mW over the window
     - +10.1; +9.3 *signoff*
     - 0
     - +11.9; +11.8 *signoff*
     - 0
     - 0
     - 4,965.0
     - `r26 <records/r26_line_turn.rst>`_
   * - 26
     - route_lookup
     - main at ``8b85e7b``: hold repair ahead of setup repair at global route; sign-off PASS with --record; whole engine 112.47 mW over the window; hold cells 133.5 um2; clock table misses the skew over both levels at SS (127.6 ps)
     - +12.0; +14.6 *signoff*
     - 0
     - +15.5; +15.5 *signoff*
     - 0
     - 0
     - 2,938.9
     - `r26 <records/r26_line_turn.rst>`_
