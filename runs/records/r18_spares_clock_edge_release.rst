Run 18: spare cells, the top's clock edge at the partitions, insertion margin, and a release run
=================================================================================================

Run 18 changes the base layers of every level. It adds islands of spare cells to all three levels, signs
off each partition with the clock edge that the top's partition clock buffers give, finds why insertion
had grown to 586.8 ps in run 17 and fixes it in the tree, and ran the whole release sign-off and hand-off on the result. The hand-off's budget table failed, so
release 1.1 is not made from this run (section Sign-off and the release run). The
layouts, sign-off runs and checks below were made from commit ``4c3d564`` in a fresh clone with an empty
build folder, with the router at 8 threads.

Spare cells
-----------

Every level holds islands of the same mix (Route lookup engine: specification, section Spare cells):
``NAND2xp5``, ``NOR2xp33``, ``INVx1``, ``BUFx2``, ``AO21x1``, ``OA21x2`` and ``XOR2xp5``, two ``SDFHx1``
flip-flops and ``TIELOx1`` cells for at most 12 inputs each, all RVT. ``flow/common/spares.tcl`` finds each
level's standard-cell area by query, covers it with islands no more than 38 um from any point of it, inserts
and legalises the cells after placement and timing repair, and fixes them before the tree. The targets check
counts them apart (targets check, run 18):

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - spare cells (flip-flops)
     - area
     - share of the function's cells
     - utilization added
     - farthest point from an island, after legalisation
   * - ``lookup_bank``
     - 8
     - 184 (16)
     - 17.4 um2
     - 1.40% of 13,111
     - 0.16 points
     - 28.0 um
   * - ``chunk_fill``
     - 10
     - 450 (20)
     - 38.6 um2
     - 1.46% of 30,899
     - 0.21 points
     - 32.4 um
   * - ``route_lookup``
     - 29
     - 319 (58)
     - 39.7 um2
     - 1.98% of 16,136
     - 0.05 points
     - 32.3 um

The top's share is above the 1.5% aimed at: its standard-cell area is a long west column and two channels,
and 29 islands are needed to keep every point within 40 um. An island of the mix is 11 cells, so the cover
and not the share sets the count there. The utilization that the spares add is small at every level, and
the outlines and the starting utilization of the function's cells (54.00% and 51.99%) are unchanged.

No sign-off check needed an entry for them: ``structure``, ``equiv``, ``rtl``, ``crossings`` and ``lvs``
pass with the spare cells in the netlist, at every level (sign-off, run 18). The floorplan check counts the
spare flip-flops apart from the scan flops (it had read the bank's 16 as flops off every chain).
``make handoff`` lists every spare cell with its cell and place (``build/handoff/spares``).

The partitions' clock edge
--------------------------

Record r17 measured that a partition's registers stand 12.5 to 22.8 ps earlier against its clock pin in
the top (SS) than alone, since alone its ``clk`` port had the SDC's default driving cell. Now:

- the top inserts a ``BUFx4_ASAP7_75t_R`` at each partition clock pin before its tree is built
  (``partition_pin_buffer``), sets it back to that cell if the tree builder sizes it, inserts it again if
  the builder takes it into its own tree, and moves its input up the tree while the pin is later than its
  target;
- each partition's SDC drives ``clk`` with the same cell, with the transition at that cell's input held
  within ``clk_input_transition_bounds``: 7 to 13 ps at SS and 3.5 to 6.5 ps at FF, which enclose what the
  top gives over its five instances (below). Setup is judged at the slow bound's far end and hold at the
  fast bound's near end (``-max`` and ``-min`` input transition by the sign-off role);
- flat timing writes, for each partition instance, the arrival at the register that the partition's
  sign-off names as its reference, counted from the input of that buffer, against sign-off's arrival of the
  same register alone, and checks the measured transitions against the SDC's bounds (new bad case
  ``flat-timing-edge``, with bounds of 1 to 2 ps).

The table, through both netlists with sign-off's SPEF of each level (flat timing, run 18):

.. code-block:: text

   corner instance     early   late  midway  alone  top-alone  tr min  tr max  bounds     ahead of the pin buffer
   ss     u_bank0      228.7  267.7   248.2  203.6      +44.7    42.6    48.3  [7, 13]    tree net, no delay buffer
   ss     u_bank1      215.8  252.8   234.3  203.6      +30.7     8.3     8.9  [7, 13]    BUFx6f delay buffer
   ss     u_bank2      215.6  252.5   234.1  203.6      +30.5     7.8     8.3  [7, 13]    BUFx6f delay buffer
   ss     u_bank3      228.0  266.5   247.2  203.6      +43.7    42.9    46.1  [7, 13]    tree net, no delay buffer
   ss     u_chunk_fill 232.1  273.5   252.8  220.4      +32.4    13.1    15.2  [7, 13]    tree net (input moved up)
   ff     u_bank0      131.6  153.2   142.4  117.6      +24.8    33.0    35.1  [3.5, 6.5]
   ff     u_bank1      123.7  144.1   133.9  117.6      +16.3     4.5     4.8  [3.5, 6.5]
   ff     u_bank2      123.6  144.0   133.8  117.6      +16.2     4.2     4.4  [3.5, 6.5]
   ff     u_bank3      131.7  153.1   142.4  117.6      +24.7    34.5    35.4  [3.5, 6.5]
   ff     u_chunk_fill 132.9  154.5   143.7  126.8      +16.9     6.5     6.7  [3.5, 6.5]

The reference registers are ``u_fill_buffer.g_entry[5].data[54]`` (bank, SS), ``g_entry[14].tenant[5]``
(bank, FF), ``u_input1.in_data[5]`` and ``u_cam.g_entry[0].pointer[5]`` (``chunk_fill``); the last
column is from the top's tree log (``4_cts.log``).

The table does not agree within 3 ps, and the flat timing check fails on it (``make checks``, run 18).
Two things are seen:

- At ``u_bank0``, ``u_bank3`` and ``u_chunk_fill`` the transition at the pin buffer's input is 42.6 to
  48.3 ps at SS (33.0 to 35.4 ps at FF) at the outer banks and 13.1 to 15.2 ps at ``chunk_fill``, outside
  the SDC's bounds. Where the pin needed no delay buffer ahead of its pin buffer, or where the pin buffer's
  input was moved up the tree, the buffer hangs directly on a tree net whose edge is slow; the bounds of
  7 to 13 ps were read on the layout before that step was added (commit ``c44af55``). The inner banks,
  whose pin buffers have a ``BUFx6f`` ahead of them, lie within the bounds. Fix for the next layout: keep
  a driver ahead of every pin buffer, or bound the transition of that net in the tree step, so that the
  SDC's bounds hold.
- Even within the bounds (``u_bank1``, ``u_bank2``) the top reads the reference register 30.5 to 30.7 ps
  later at SS (16.2 to 16.3 ps at FF) than the partition alone. The two sides do not count from the
  same point: the partition alone starts its clock at the ``clk`` port, and the driving cell sets that
  port's transition, while the top's side counts from the input of the pin buffer and so includes the
  buffer's own delay into the partition's clock net. This was found in the release run and is not
  corrected here; the table must compare the same segment on both sides (from the pin buffer's output,
  or with the driving cell's delay added to the partition's side) before it can show the 3 ps.

Flat timing of both levels still meets every path: setup +13.4 ps at SS, hold +8.8 ps at FF in ``func``,
shift hold +12.1 ps at FF, and every boundary +13.4 ps (setup) and +34.0 ps (hold, FF) or better.

Insertion
---------

Run 16's tree had 616 buffers on 13 levels, with register latencies of 239 to 504 ps at SS; run 17's had
656 buffers on 15 levels and 302 to 542 ps. The tree builder keeps 35 to 55 ps of its skew bound back
for what cells, legalisation and routing may add. Under the 30 ps bound of both runs that reserve took the
whole bound, so every register was balanced to the latest branch, a clock-gated FIFO row of the result
return, and in run 17 the builder also switched to its mode for deep trees. A bound of 40, 50 or 66 ps gave
one and the same tree, so the top's bound is now 50 ps. Centring the clock gates on their registers, tried
in the same run, made it worse (330 to 573 ps) and was dropped.

The clock table of run 18 (``make checks``):

.. code-block:: text

   corner ss (ps)          port  target  earliest  latest  total latest  limit
   route_lookup (clk)         -       -     450.3   503.1         503.1    595
   route_lookup (csr_clk)     -       -     455.4   486.0         486.0    714
   u_bank0 .. u_bank3  275.0-280.5  274.5   171.9   225.0   499.9-505.4    595
   u_chunk_fill           282.0   259.1     178.6   236.0         518.0    595
   insertion 518.0 ps (limit 595), skew over both levels 71.1 ps (limit 100)
   corner ff: insertion 304.4 ps, skew 42.0 ps

Insertion is 77 ps under its limit, 68.8 ps less than in run 17, and skew stays within 100 ps at both
corners. ``chunk_fill``'s pin stands 15 ps after its alignment target on purpose
(``partition_clock_offset``): its SRAMs are clocked up to 46 ps ahead of its flops, and the skew across
both levels counts them.

Hold cells
----------

Hold cells against cell area (targets check, run 18; the spares left out of the area):

.. list-table::
   :header-rows: 1

   * - level
     - run 17
     - run 18
     - hold cells whose loads are scan inputs only
     - ... data inputs only
   * - ``lookup_bank``
     - 9.05%
     - 9.75% (2,798 cells, 225.6 of 2,312.9 um2)
     - 1,736
     - 893
   * - ``chunk_fill``
     - 7.78%
     - 7.84% (4,760 cells, 393.2 of 5,011.9 um2)
     - 2,085
     - 2,201
   * - ``route_lookup``
     - 7.47%
     - 2.51% (1,015 cells, 70.7 of 2,820.7 um2)
     - 66
     - 747

The load columns come from the final netlists: each hold cell is followed through any hold cells behind
it to the pins it reaches. In the top, ordering every chain by a walk of the clock tree took almost all of
the shift padding away. The bank grew by 0.70 points, and 62% of its hold cells pad shift paths: its
chains are still ordered by the old trace, which reaches 4 of its 12 chains, so the others keep the order
of their stitching, and the shift paths between flops on distant clock leaves are padded. The clock edge
itself is common to launch and capture inside a partition, and the port budgets count from the reference
register, so it adds no hold cell there; the new placement (spare cells in the white space, a routing
adjustment of 0.20) is the other difference. All three stay under 10%; the bank is the nearest, and
ordering its chains by the tree walk, as the top's are, is the fix for its next layout.

Flat timing in shift
--------------------

In run 17 flat timing read shift hold at +1.3 ps at FF on the top's path from
``u_csr_clock.stretch_count[1]`` to the scan input of a register-port flop
(``u_register_port.csr_rresp[1]``). Stitching by location put the last ``clk`` flop of the divider next
to the first ``csr_clk`` flop of the register port in one chain. In ``shift`` both take ``clk``, the
register port's through the divider's open clock gate, so the hop launches on the ``clk`` tree and
captures on the gated branch behind it. Flat timing gives ``csr_clk`` the gate's output arrival as a
source latency, so no common-path credit is given for the tree ahead of the gate, and the router's own
timing, which traces through the gate, repaired that hop to its margin with that credit. The small
margin was therefore an accident of where the chain was cut and how the flat run models ``csr_clk``, not
a plan. With the chains ordered by the tree walk in run 18, flat timing reads shift hold at +12.1 ps at FF
(worst endpoint, not read path by path), and positive at every boundary.

Sign-off and the release run
----------------------------

A fresh clone of ``4c3d564`` with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--release`` and
then ``make handoff``. The partitions' figures had been recorded in ``runs/signoff.csv`` from the same
layouts on an earlier machine (commits ``25b718d`` and ``2a2a14c``), and every level's ``record`` check
found the release run's figures equal to them: the flow rebuilt the same layouts on this machine.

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
     - +14.3 / +10.1 ps
     - 1.51%
     - 30 / 20
     - 99.4 / 99.1%
     - 177.0 mW

``make signoff`` ended with status 2: every level gave SIGNOFF PASS in release mode, scan shift (88
chains, longest 293 flops), the targets of every level and the clock table passed, and flat timing
failed on the clock-edge bounds above (its slacks all pass). ``make proofs``, which the failure stopped,
was run on its own afterwards and passed. ``make handoff`` ended with status 2: it wrote every view, and
the partition budget table missed 31 pin budgets:

.. code-block:: text

   lookup_bank func setup lane0_valid at u_bank3: -44.4 ps
   lookup_bank func setup lane1_valid at u_bank3: -27.8 ps
   lookup_bank func hold hit_value[5] at u_bank0: -12.6 ps      (and 25 more hold pins, u_bank0 and u_bank2,
   chunk_fill func setup chunk0_addr_low[0] at u_chunk_fill: -8.2 ps      in func and shift)

The table now counts the partition's clock from the input of the pin buffer, as its SDC does. The
misses sit where the edge table is off: the outer banks, whose pin buffers see a slow edge, and the
offset of the counting point above. Flat timing meets the same paths, so the misses are in the budget
contract between the levels, not in the layout's timing; but the hand-off's own check fails, and
release 1.1 is not made from this run. Release 1.0.1 stays the release.

No SHA-256 list of release layouts was written (``make release-hashes``), since there is no release
1.1 to record. The flow rebuilt run 18's layouts on this machine with the figures recorded on the
earlier one (``record`` passed at every level), so the same commit reproduces them.

Not run: ``make flat-timing-cases``, ``make handoff-cases`` and ``make checks-cases`` on these layouts;
``make model``.

Open
----

- The partitions' clock edge (item above): transition bounds broken at three pins, and the edge table
  compares different segments; the budget table misses 31 pins. Next: a driver ahead of every pin buffer
  or a transition bound on its net in the top's tree step, a table that counts the same segment on both
  sides, then the top laid out again and all three sign-offs run.
- The bank's hold cells at 9.75%, 62% of them on shift paths: order the partitions' chains by the tree
  walk at their next layout.
- The top's spare share is 1.98%, set by the island cover, above the 1.5% aimed at.
