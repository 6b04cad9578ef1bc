Run 23: release 1.3's power and area recovery, and STATUS.MEM_ERROR from RTL (in progress)
==========================================================================================

Run 23 builds release 1.3's layouts from main, with the router at 8 threads and synthesis at 4, in the
working build. Both partitions are signed off with ``--record``; the top is laid out but does not yet
meet setup, so it is not signed off, and the release run of 1.3 from a fresh clone is not made. Power is
taken over the workload's window at TT, as in run 22 (specification, section Power).

Changes
-------

- RTL (``63b8106``): each SRAM wrapper clocks its macro through a ``clock_gate`` enabled by the macro's own
  read or write enable and opened in shift by ``scan_en``; the waiter store's two macros share one gate.
- Scan order (``1d2529f``, ``a400fd8``): the partitions' chains are ordered by the clock-tree walk, as the
  top's; under each node the subtrees follow nearest first and the one nearest ``scan_out`` comes last.
- Clock tree (``1d2529f``, ``cbf6ce4``): each gated SRAM's gate is hung at the SRAM's clock pin with a clock
  buffer after it; clock nets are repaired before the SRAM step; at the top, late gated branches move up
  the tree and a partition pin's buffer moves up only onto a net driven within 60 um.
- STATUS.MEM_ERROR from RTL (``f963095``): the top is synthesized from its current RTL and every level
  ends at ``6_final``; the three registers are scan flops (scan shift check of the top: every scan flop
  on a chain).
- Outline (``f56a637``): both partitions keep release 1.2's core width.
- Hand-off spare listing (``1351681``): the nearest ungated leaf of each island with its distance.

Tests of the changed RTL
------------------------

Sign-off's bench, mutants and coverage on the changed RTL, each level in a folder of its own (``--only
lock,design,bench,mutants,coverage``): every one of the twelve runs passes at every level; mutants
``lookup_bank`` 30 of 30 and 20 of 20, ``chunk_fill`` 30 of 30 and 19 of 20 (survivor 100, the
equivalent mutant of record r14), top 30 of 30 and 20 of 20; coverage ``lookup_bank`` 100% of lines and
99.13% of branches, ``chunk_fill`` 100% and 100%, top 99.39% and 99.07%. The window is 4176.2 to
22996 ns at the partitions, throughput 1.997 lookups a cycle, latency 5 and 10 cycles.

Partition sign-off
------------------

``make signoff-level-LEVEL SIGNOFF_FLAGS=--record`` on the final partition layouts::

   SIGNOFF PASS lookup_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=11332 cell_area_um2=2223.9 power_mw=19.295 setup_slack_ns=0.002806 hold_slack_ns=0.006881
   SIGNOFF PASS chunk_fill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=18902 cell_area_um2=5021.4 power_mw=26.902 setup_slack_ns=0.010206 hold_slack_ns=0.01085
   PASS  goals        2 of 2 items passed     (each level: power_mw at most 20 and 27 mW, and its die area)
   PASS  mutants      2 of 2 items passed     (chunk_fill: survivor 100, as above)

The record run writes ``runs/signoff.csv``'s partition rows. ``lock`` passed in both runs.

Power
-----

``make power-breakdown-LEVEL`` on the final layouts (sign-off's power run in a folder of its own, then
``scripts/power_breakdown.py``). The top's run counts each partition with the figure of its own sign-off
(its note: "each lookup_bank counts with the 19.3 mW of its own run"), so its total is the whole engine's.

.. list-table::
   :header-rows: 1

   * - class (mW)
     - lookup_bank, 1.2 / 1.3
     - chunk_fill, 1.2 / 1.3
     - top's own, 1.2 / 1.3
   * - SRAMs, dynamic
     - 14.424 / 5.518
     - 28.689 / 1.362
     - 2.859 / 0.000
   * - clock tree buffers
     - 0.676 / 0.535
     - 1.871 / 1.694
     - 1.819 / 2.198
   * - flip-flops
     - 0.778 / 0.778
     - 3.081 / 3.058
     - 1.479 / 1.518
   * - combinational
     - 0.698 / 0.637
     - 0.902 / 0.905
     - 3.477 / 3.689
   * - hold cells
     - 0.213 / 0.196
     - 0.540 / 0.584
     - 0.120 / 0.170
   * - total
     - 28.451 / 19.295
     - 54.432 / 26.902
     - 10.948 / 8.764

The bank's classes in release 1.3 are from the power run of its first layout of this release (19.332 mW
in all), the totals from the final layouts' runs. Whole engine: 179.184 mW before, 112.847 mW now
(8.764 + 4 × 19.295 + 26.902), 37.0% less. The top's figure is from its layout below, which misses setup.

Hold cells and area
-------------------

Targets check on the final layouts (hold cells are cells named ``hold<n>``; the function's cells leave
the spare cells out)::

   lookup_bank  FAIL hold_cell_area: 118.2 um2 (1367 cells), limit 115.6 um2 (5.11% of release 1.2's cell area of 2312.9 um2)
                utilization of the function's cells and macros at 6_final: 59.03%, release 1.2 60.01%
                white space: 4455.6 um2 (40.97% of the core); cell area -106.4 um2 (-4.60%) against release 1.2
                PASS starting_utilization: 54.00% at 1_floorplan
   chunk_fill   PASS hold_cell_area: 253.1 um2 (2839 cells), limit 393.2 um2
                utilization 58.95%, release 1.2 59.11%; white space 7505.3 um2 (41.05%); cell area -0.58%
                PASS starting_utilization: 52.04% at 1_floorplan
   route_lookup FAIL hold_cell_area: 153.5 um2 (2192 cells), limit 76.5 um2   (layout not closed)

In the bank, hold cells that feed a scan input directly fell from 1,736 to 188 (counted on the DEFs);
most of what is left pads the input ports, whose port registers sit about 116 ps into the tree at FF.
Trials in the bank, each a whole layout:

.. list-table::
   :header-rows: 1

   * - trial
     - hold cells
     - result
   * - tree order, subtrees by their buffers' names
     - 105.4 um2 (1,244)
     - one M4 edge a track over in ``chunk_fill``; ``scan_out[15]`` of ``chunk_fill`` 23 ps short at global route
   * - nearest first, scan_out last, outline a site wider
     - 105.6 um2 (1,239)
     - sign-off PASS (setup +3.9 ps), but the outline was not release 1.2's
   * - release 1.2's outline, buffers only (kept)
     - 118.2 um2 (1,367)
     - sign-off PASS, setup +2.8 ps, hold +6.9 ps
   * - HB delay cells in hold repair
     - 62.3 um2 (870)
     - sign-off: hold -1.1 ps at ``scan_in[2]`` to ``fill_line_q[2]`` SI, with 2.8 ps of setup left on it
   * - HB delay cells, a leaf's flops nearest first
     - 66.1 um2 (939)
     - router: setup -5.1 ps at ``hit_valid`` (its register 34 ps into the tree after the mean)

The top
-------

Top layouts with release 1.3's partitions (the router's own figures after ``6_final``):

.. list-table::
   :header-rows: 1

   * - trial
     - setup / hold
     - what it showed
   * - first layout
     - -32.6 / +16.0 ps
     - the north port's payload gate clocked its registers 46 ps after the mean, and their path to bank 3's lane valid missed; bank 3's pin buffer moved onto a net driven from 145 um away (13.8 to 16.0 ps at its input against 7 to 13)
   * - late gates moved up, pin feeds within 60 um (partitions a site wider)
     - +11.0 / +11.8 ps
     - three gates moved up a level; bank 3's pin edge 8.1 to 8.6 ps; hold cells 107.0 um2
   * - the same with release 1.2's partition outlines
     - -20.9 / +16.2 ps
     - the tree took 15 levels (11 in release 1.2, 14 in the trial above) and the registers' mean came 47 ps later (517 against 468 ps at SS); the payload-gated launch at 565 ps
   * - skew bound 70 ps, or gates moved at any lateness
     - -20.9 / +16.2 ps
     - the same tree and the same layout: neither setting changed the builder's result, and both were taken back

The tenant table's SRAM, the latest sink of release 1.2 (545.8 ps after the tree), stands at 465 to 468
ps in every trial, at the registers' mean. The top stays open: the far bank's lane valid, launched from a
payload-gated register behind a deep subtree, is the path to close next.

Spare listing
-------------

The hand-off's spare script with the nearest ungated leaf ran once, by hand, on release 1.2's top
database: every island got a register clock pin on an ungated leaf, from 0.8 um to
237.2 um (island i12) and 195.1 um (i24) away. Those two islands stand in channels far from any ungated
leaf, so "within reach" is not met there on release 1.2's layout; release 1.3's top is not yet listed.

Pictures
--------

``runs/lookup_bank_final.png`` and ``runs/chunk_fill_final.png`` show release 1.3's partition layouts
(``make runs/LEVEL_final.png``); ``runs/route_lookup_final.png`` stays release 1.2's top, since release
1.3's top is not closed.

Not run
-------

The top's sign-off, ``make checks`` and ``make handoff`` on release 1.3's layouts, the release run of 1.3
from a fresh clone, and its hashes. Items 3 (low-rate registers behind no gate in ``chunk_fill``) and 4
(downsizing after routing) of the recovery plan were not built.
