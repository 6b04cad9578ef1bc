Runs 11 to 14: the top's whole sign-off and its fixes
=====================================================

Run 11 is the routed top of commit 4528556 (record r10), rebuilt from a clean build folder on the
partitions of run 8, with the same result to the cell. Its whole sign-off failed seven checks. Each
cause was read from the reports, and runs 12 to 14 carry the fixes.

.. list-table::
   :header-rows: 1

   * - check (run 11)
     - what sign-off read
     - cause
     - fix (run)
   * - ``structure``
     - 14 unread inputs
     - the register port ignores address bits 1:0, the protection attributes and the byte strobes, as
       the interface tables state
     - listed under the unread inputs that the configuration allows, with that reason (12)
   * - ``slack``
     - setup -4.8 ps (func, SS), ``mem_rst_n`` to ``u_reset_tree.mem_rst_q``
     - nine hold cells on that input: hold repair on the global routes' view of the clock tree read
       the register 69 ps after the budget's reference and padded it, each stage again, to +86 ps of
       hold at FF once routed
     - an ECO stage on the routed database takes hold cells out of paths under the setup margin
       where every path through the cell keeps the routed hold margin (12, 13)
   * - ``slack``
     - hold -16.6 ps (shift, FF) and -13.0 ps (shift, TT), 54 endpoints at FF, the worst ten all
       register-port inputs
     - shift mode drives them on ``clk`` with 0 ps minimum from the mean arrival; func mode, the only
       mode the layout flow times, counts them from the forwarded clock, so hold repair never saw it
     - a layout-only constraint file gives hold repair the shift-mode minimum (12)
   * - ``lvs`` and ``drc``
     - ``u_bank2`` and ``u_bank3`` not at their places in the GDS; markers of 60 base-layer rules, the
       ones read lying where the misplaced banks overlapped ``chunk_fill``
     - the DEF reader placed the two mirrored (FN) banks about their origin, one width west
     - the GDS merge sets each block instance from its DEF place, orientation and LEF size (12)
   * - ``ir``
     - 2.23% on VDD (limit 2%) at ``u_chunk_fill``
     - sign-off feeds a block's current into its M6 pins at its centre; the nearest M7 VDD strap
       stood 2.08 um away, and that run of 0.288 um M6 (0.38 ohm a square) and its via took most of
       the drop
     - the M7 straps keep pitch and width but a VDD strap crosses ``chunk_fill``'s centre (13), and
       M8 takes the pitch of M7 (14)
   * - ``sdc``
     - ``csr_rst_n``: [0.505, 0.975] ns against the pin edge, minimum at most 0
     - the limits match ``csr_rst_n`` both with the ``clk`` ports and with the AXI4-Lite ports timed
       against a pin; the requirements put it on ``clk`` from the mean arrival
     - none: pending, as a limit that contradicts the requirements
   * - ``record``
     - no row for the top
     - the first whole run
     - the sign-off of run 14 is recorded

The clock table on run 11 also failed skew across both levels (112.1 ps at SS against 100 ps), and the
hold cells were 10.57% of cell area. The earliest register was the tenant table's SRAM (477.1 ps, moved
up the tree, 40 ps ahead of the registers' mean) and the latest a register inside ``chunk_fill``
(325.7 ps at its pin plus 263.4 ps inside). Most hold cells padded scan shift paths, Q to SI.

- Run 12 (commit 4d4cce6): hold repair at the top may use the HB delay cells, the SRAM's clock gets a
  delay buffer when it is more than 10 ps early, and the buffer at each partition clock pin is sized to
  land nearest its target (``chunk_fill`` 327.2 ps for 326.7 ps). Flow: setup +23.8 ps, hold +15.8 ps,
  18,946 cells, hold cells 7.82% of cell area; clock table skew 93.8 ps and insertion 581.2 ps at SS.
  Sign-off's structure, electrical, slack (setup +17.6 ps, hold +15.4 ps) and lvs passed, sdc open on
  the pending row; ir was not run on it (its grid is run 11's).
- A trial with M8 and M9 at half their pitch changed the placement and left one overflow at global
  route, and was dropped.
- Run 13 (commit e55e6a3): run 12 with the M7 strap layout and a trim margin of 40 ps in the ECO, which
  took seven hold cells out of ``mem_ar*`` output paths (hold there was 108 to 116 ps at FF). Flow:
  setup +41.6 ps, hold +11.1 ps, 17,669 cells, 2,912.7 um2, hold cells 4.49%; router and final checks
  with no violation; clock table skew 93.8 ps and insertion 560.3 ps at SS; flat timing passed. Its
  whole sign-off passed every check it finished but ``ir`` (1.24% on VDD, 2.13% on VSS, 14.9 mV at
  ``chunk_fill``'s centre, where the VSS strap stands 1.144 um off) and ``sdc`` (open on the pending
  row), and was stopped during ``drc``. A first reading of 0.65% and 0.53% came from sign-off's ir
  check run alone, which took no power for the partitions (their sign-off runs were then on other GDS
  files), and does not stand.
- Two trials on run 13 changed the M7 layout to a VSS and a VDD strap astride ``chunk_fill``'s centre,
  one also with M8 at 8.64 um; both left one overflow at global route, and were dropped.
- Run 14 (commit c48f91c): run 13 with M8 at the pitch of M7 (8.64 um), so that no M7 run to M8 is
  longer than 4.32 um. Sign-off's ir check alone, with the partitions' power (177 mW in all): 0.72% on
  VDD, 1.51% on VSS. Flow: setup +20.5 ps, hold +15.9 ps, 19,034 cells, 2,994.3 um2, hold cells 8.01%;
  clock table skew 93.8 ps, insertion 591.5 ps at SS (limit 595 ps). Its whole sign-off is in the runs
  table.

Flat timing of run 12 (both levels' netlists and parasitics): every boundary path met (worst +36.0 ps,
hold at FF into ``chunk_fill``); func setup -3.8 ps at ``mem_rst_n``, where the flat run counts the port
budget from both levels' mean arrival, later than the top's own; shift hold -236.8 ps (SS) and
-173.8 ps (FF) from ``csr_clk`` registers, which the flat run clocks without the latency ahead of the
divider's clock gate, since the timer passes no edge through the gate with its test enable held high.
