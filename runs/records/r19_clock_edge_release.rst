Run 19: a driver of its own at each partition clock pin buffer, one clock origin on both sides, and release 1.1
===============================================================================================================

Run 19 changes the top's layout only. Each partition clock pin buffer gets a delay buffer of its own ahead
of it, placed before the tree, and the top's tables count the partitions' clock from the point where the
partitions' own sign-off counts it. The partitions' sources did not change, and their layouts were rebuilt
identical to run 18's (same DEF and GDS digests; their ``record`` checks passed against run 18's figures).
The layouts, sign-off runs and checks in sections The partitions' clock edge to Hold cells were made in a
working build from the files of commit ``106fbbb`` (flow) and ``8614b75`` (checks), with the router at 8
threads; section Release run gives the release run from a fresh clone.

The partitions' clock edge
--------------------------

Record r18 left two faults in the comparison of each partition's clock in the top with the partition
alone:

- the pin buffers at ``u_bank0``, ``u_bank3`` and ``u_chunk_fill`` hung on tree nets with a slow edge
  (13.1 to 48.3 ps at SS against the SDC's bounds of 7 to 13 ps);
- the top's side counted from the pin buffer's input, the partition's side from its ``clk`` port, which
  left the pin buffer's own delay on one side only.

The second is how the timer treats a driving cell. With ``set_driving_cell`` on a port it adds to the
port only the cell's delay beyond the cell's delay with no load (a one-flop test at SS: 0.7 ps with the
flop's pin as the only load, 11.1 ps with 5 fF, from a ``BUFx4_ASAP7_75t_R`` with a 13 ps input, whose
own delay is about 30 ps). The partition alone therefore counts its clock from the driving cell's input
plus that no-load delay. The top's tables now count from the same point: the arrival at the pin
buffer's input plus the buffer's no-load delay at the transition found there, early at the least
transition and late at the largest, with the partition SDC's cell derates. The no-load delays come from
the timer in a session of their own (``scripts/driver_delay.py``): 27.1 to 30.7 ps at SS and 14.3 to
16.2 ps at FF here.

For the first, the top's tree step now puts a delay buffer of its own ahead of every pin buffer
(``partition_own_stages``, ``flow/common/cts.tcl``), which drives nothing else, and sizes it last among
the trim cells, taking only cells that keep the pin buffer's input edge, rising and falling, inside the
bounds at SS and FF with 0.5 and 0.3 ps to spare. Trials in this run, each read after the tree or at
global route, before the one kept:

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - kept
   * - one delay buffer of its own, added after the tree; a late pin moves that buffer's input up the tree
     - pins on target, but the moved inputs reached long tree nets with 67 to 157 ps (a repair buffer on
       the wire), and the pin buffers then saw 13.5 to 19.7 ps at SS
     - no
   * - two delay buffers of their own, added after the tree
     - the pins 40 to 200 ps late at SS; moving up the tree brought them little nearer, since the higher
       nets are longer
     - no
   * - two delay buffers of their own, placed before the tree
     - 7.7 to 8.4 ps at SS, but every partition branch was later and the tree builder delayed the whole
       tree to match: latest top register 547.9 ps at SS after the tree (513.4 with one), and one gcell
       edge over its reserve at global route
     - no
   * - one delay buffer of its own before the tree, sized with the rising edge at SS checked
     - routed, flat timing read 11.7 to 13.2 ps at SS at ``u_bank1`` and 6.5 to 7.1 ps at FF at
       ``u_bank0`` and ``u_bank1``, the falling edge and the fast corner outside the bounds
     - no
   * - the same, with both edges checked at both corners
     - within the bounds at every pin (below); one gcell edge by the south pins, at (299.3, 7.4) um, a track
       over its reserve at a routing adjustment of 0.05, with free tracks; at 0.0 none
     - yes

The trim step took ``BUFx16f`` at ``u_bank0`` and ``u_bank1``, ``BUFx8`` at ``u_bank3`` and ``BUFx3`` at
``u_bank2`` and ``u_chunk_fill``, where the loop also added one delay buffer (``4_cts.log``). The table,
through both netlists with sign-off's SPEF of each level (flat timing, ``make checks``, run 19):

.. code-block:: text

   corner instance     early   late  midway  alone  top-alone  no-load min/max  tr min  tr max  bounds
   ss     u_bank0      188.2  222.2   205.2  203.6       +1.7      27.6 / 30.6     9.3    10.4  [7, 13]
   ss     u_bank1      188.6  222.6   205.6  203.6       +2.1      27.6 / 30.6     9.3    10.4  [7, 13]
   ss     u_bank2      188.6  222.6   205.6  203.6       +2.0      27.1 / 30.1     7.8     8.3  [7, 13]
   ss     u_bank3      188.0  222.0   205.0  203.6       +1.4      27.8 / 30.7     9.9    11.8  [7, 13]
   ss     u_chunk_fill 203.3  241.5   222.4  220.4       +2.0      27.1 / 30.2     8.0     8.4  [7, 13]
   ff     u_bank0      109.2  128.1   118.6  117.6       +1.0      14.6 / 16.2     5.4     5.9  [3.5, 6.5]
   ff     u_bank1      109.4  128.2   118.8  117.6       +1.2      14.6 / 16.2     5.4     5.9  [3.5, 6.5]
   ff     u_bank2      109.3  128.2   118.8  117.6       +1.1      14.3 / 15.9     4.1     4.4  [3.5, 6.5]
   ff     u_bank3      109.0  127.9   118.5  117.6       +0.8      14.6 / 16.2     5.5     5.9  [3.5, 6.5]
   ff     u_chunk_fill 118.0  137.9   128.0  126.8       +1.2      14.3 / 15.9     4.1     4.5  [3.5, 6.5]

The reference registers are those of run 18. The top reads every partition's reference register 0.8 to
2.1 ps later than the partition alone, within the 3 ps aimed at, and the transition lies within the
bounds at all five instances at both corners, so the check passes. What is left is small and one-sided:
the top's side has a short wire from the pin buffer to the pin and the transition actually found there,
the partition's side the bound's far end for late and near end for early.

Flat timing of both levels: setup +16.1 ps at SS and hold +12.1 ps at FF in ``func``, shift hold
+12.1 ps at FF, and every boundary +26.7 ps (setup) and +30.7 ps (hold, FF) or better.

Partition budgets
-----------------

``make handoff`` (working build, run 19): every timed partition pin meets its budget in every position.
Its first run stopped in the listing, since the no-load delay sessions had left their logs under
``budgets/``, where every file must name the script that made it; they now run in the hand-off's work
folder (commit ``be35531``), and the second run ended with status 0. ``make handoff-cases`` passed on
these layouts, the new case ``missing-transition`` included.

.. code-block:: text

   lookup_bank func setup ss  worst  +13.0 ps  u_bank0/lane1_id[6]   (u_bank1 +93.1, u_bank2 +38.2, u_bank3 +17.5)
   chunk_fill  func setup ss  worst  +29.9 ps  chunk0_addr_low[3]
   lookup_bank func hold  ff  worst   +3.4 ps  u_bank2/hit_value[2]  (u_bank0 +28.0, u_bank1 +18.9, u_bank3 +31.0)
   chunk_fill  func hold  ff  worst  +22.6 ps  mem_rready
   lookup_bank shift setup ss worst +431.3 ps  u_bank0/scan_in[8]
   chunk_fill  shift setup ss worst +490.6 ps  scan_out[13]
   (shift hold as func hold)

Run 18 missed 31 pins, at worst −44.4 ps (setup) and −12.6 ps (hold). The tightest pin is now a bank
output's hold at ``u_bank2`` with 3.4 ps.

Insertion and skew
------------------

The clock table (``make checks``, run 19):

.. code-block:: text

   corner ss (ps)          port  target  earliest  latest  total latest  limit
   route_lookup (clk)         -       -     483.8   562.4         562.4    595
   route_lookup (csr_clk)     -       -     477.5   506.4         506.4    714
   u_bank0 .. u_bank3  301.1-306.9  308.0   171.9   225.0   526.0-531.9    595
   u_chunk_fill           316.1   292.6     178.6   236.0         552.1    595
   insertion 562.4 ps (limit 595), skew over both levels 89.4 ps (limit 100)
   corner ff: insertion 347.2 ps, skew 60.0 ps

Insertion is 32.6 ps under its limit, more than the 15 ps aimed at, but 44.4 ps later than in run 18,
and skew rose from 71.1 to 89.4 ps at SS; both stay within their limits at both corners. Two things
moved them:

- The latest sink is now the tenant table's SRAM (``u_tenant_table.u_table.u_macro``, 562.4 ps late at
  SS; the top's latest flop is at about 517 ps). The SRAM step of the tree put it at 477.0 ps against the
  registers' mean of 478.1 ps (``4_cts.log``), but the clock-net repair that follows found one wire over
  its 174 um limit, the net from the chosen leaf to the SRAM's own clock buffer, and split it with a
  ``BUFx3_ASAP7_75t_R`` (``wire11550``); the SRAM ends the tree step at 545.8 ps (midway). The fix, for a
  later layout, is to choose the SRAM's leaf within that length or run the clock-net repair before the
  SRAM step; it was found after the release run had started, and is left open.
- The partitions' delay buffers of their own add about 20 ps to each partition branch, and the tree
  builder, which counts them, balances the rest of the tree to match: the partition pins stand at 301.1
  to 316.1 ps at SS, against 275.0 to 282.0 ps in run 18.

Hold cells
----------

Hold cells against cell area (targets check, run 19; spares left out): ``lookup_bank`` 9.75% (2,798
cells), ``chunk_fill`` 7.84% (4,760 cells), as in run 18 since the partitions did not change;
``route_lookup`` 2.73% (1,112 cells, 76.5 of 2,804.0 um2), against 2.51% (1,015 cells) in run 18. The
bank's chains are still not ordered by the tree walk.

Where the top's hold cells went, following each through any hold cells behind it to the pins it reaches
(final netlists): 79 reach scan inputs only (66 in run 18), 745 data inputs only (747), and 288 other
pins (202). Of those, 150 pad the inputs of the tenant table's SRAM, whose clock now comes about 65 ps
later than the registers' mean at the end of the tree step (section Insertion and skew); run
18's split of its 202 by pin was not kept, so how many of the 86 added cells sit there is not measured.
The late SRAM clock is the likely cause, and the fix of that clock wire should take them out again.

Spare cells: unchanged in the partitions; the top's 319 cells are 1.93% of its function's 16,559 cells
(1.98% in run 18, whose function had fewer cells).

Sign-off in the working build
-----------------------------

``lookup_bank`` and ``chunk_fill``: SIGNOFF PASS, 29 checks each, ``record`` passed against run 18's
figures. ``route_lookup`` with ``--record``: SIGNOFF PASS, 29 checks, setup +19.7 ps and hold +12.9 ps
(sign-off), IR drop 1.51%, power at TT 177.0 mW, 16,878 placed cells, cell area 2,843.7 um2; its figures
were written to ``runs/signoff.csv`` (commit ``3238aae``). The router's own final figures for the top were
setup +12.6 ps and hold +12.9 ps. ``make checks``: scan shift, targets, clock table and flat timing
passed.

Bad inputs: ``make checks-cases`` (scan shift, targets, clock table and flat timing, the flat-timing edge case
with bounds of 1 to 2 ps included) and ``make handoff-cases`` ran on the working build's layouts, and every
check failed on each of its bad inputs with its own message.

Release run
-----------

A fresh clone of ``be35531`` with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--release``
(8,745 s) and then ``make handoff`` (339 s); both ended with status 0.

.. list-table::
   :header-rows: 1

   * - level
     - release verdict
     - setup / hold
     - IR drop
     - mutants, all / control
     - coverage, lines / branches
     - power at TT
   * - ``lookup_bank``
     - SIGNOFF PASS, 29 checks
     - +6.0 / +11.5 ps
     - 0.256%
     - 30 / 20
     - 100 / 99.1%
     - 28.18 mW
   * - ``chunk_fill``
     - SIGNOFF PASS, 29 checks
     - +9.8 / +10.1 ps
     - 0.740%
     - 30 / 19
     - 100 / 100%
     - 54.27 mW
   * - ``route_lookup``
     - SIGNOFF PASS, 30 checks
     - +19.7 / +12.9 ps
     - 1.51%
     - 30 / 20
     - 99.4 / 99.1%
     - 177.0 mW

Every level's ``record`` check passed: the partitions against run 18's figures, the top against those
written from the working build (commit ``3238aae``). Scan shift (88 chains, longest 293 flops), the targets,
the clock table, flat timing and the proofs passed; the hand-off's budget summary, flat timing's clock-edge
table and the clock table are the same, to the last digit, as the working build's above. ``make
release-hashes RELEASE=1.1 RELEASE_COMMIT=be35531`` wrote ``runs/release_hashes.txt``, and the working
build's nine files equal it (``make release-hashes-check``). Release 1.1 is ``be35531``.

Not run on these layouts: ``make model``.

Open
----

- The tenant table's SRAM is the latest clock sink (562.4 ps at SS), after the clock-net repair split its
  clock wire; choose its leaf within the repair's length, or repair before the SRAM step, at the next
  layout. It likely also holds some of the top's added hold cells.
- The bank's hold cells at 9.75%, 62% of them on shift paths: order the partitions' chains by the tree
  walk at their next layout.
- The top's spare share is 1.93%, set by the island cover, above the 1.5% aimed at.

