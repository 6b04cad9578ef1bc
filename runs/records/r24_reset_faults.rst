Run 24: reset faults at the result lanes and the read master
============================================================

Run 24 lays out ``chunk_fill`` and the top again after three RTL faults around the resets were mended,
and signs off every level with ``--record`` from commit ``a7c37d2`` in the working build, with the router
at 8 threads and synthesis at 4. ``lookup_bank``'s RTL did not change and its layout was rebuilt from the
same sources (the same database as run 23). The layouts carry release 1.3's recovery as far as record r23
took it; release 1.3 is not released.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - fix (``990f923``)
   * - both lanes gave a result at R+2 of a core reset, for lookups the host had written off
     - the result valid registers were reset from ``rst_top_q``, one stage after the request side
     - each is also reset from ``rst_pin_q``
   * - ``mem_arvalid`` high at m+1 and m+2; a one-cycle ``mem_rst_n`` let the network take an AR after its
       reset while the master had freed its ARID, and the next miss reused ARID 0
     - ``mem_rst_n`` reached the read master through two registers, and nothing held off loads
     - the top passes ``mem_rst_n`` unregistered; the AR valid register takes it from the pin and from its
       registered copy; no load while the registered copy is low; a load at the first edge is dropped
   * - an RLAST beat taken at R+4 left its ARID in the in-flight mask; after 26 such resets no miss was read
     - the read data register was cleared by the core reset while ``mem_rready`` was still high
     - that register is cleared by ``mem_rst_n`` alone

New bench runs (``2ffc662``), each seen to fail on the RTL before the fix and on a copy with only its own
fault put back, and to pass after it::

   ERROR at 655.877 ns: res_valid 11 at R+2 of a core reset (lane 0 ID 170, lane 1 ID 145)     (reset_results)
   mem_arvalid high at m+1 of a memory reset of 1 cycles (h+0)                                 (reset_memory)
   AXI: ARID 0 reused while its read is outstanding (address 2984ffad30)                       (reset_memory)
   after 8 core resets with a beat taken at R+4: 19 line reads outstanding ... at least 26     (reset_beats)

Every run also checks ``res_valid`` low from R+2, ``req_ready`` low from R+2 to H+1, ``mem_rready`` low
from R+5 while ``rst_n`` is low and ``mem_arvalid`` low from m+1 to h+1. Sign-off allows twelve runs to a
bench, which the earlier tests fill, so the three runs stand in a second bench of the same top
(``[[extra_bench]]``), which the bench, mutant and coverage checks run. At a release, sign-off counts
coverage and mutants by the first bench alone; every bar is met by it alone in this run.

The four-state simulation of the top now runs in ``make checks`` and CI (``878b951``): 420 cycles, no
control output unknown after reset; its bad case (a result FIFO without its head-valid reset) fails with
``res_valid xx``.

Sign-off attempts
-----------------

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - change
   * - 1 (``2ffc662``)
     - FAIL at every level on ``design``: 15 bench runs (at most 12); the top also on ``electrical``:
       0.3328 ns at SS at one flip-flop's SE pin (limit 0.32)
     - the reset runs moved to a second bench (``ac4c0f6``); the ECO stage's repair of the ``scan_en``
       tree keeps 10% of the limits in hand (``78b2567``): the buffer it had added stood 103 um from its
       flip-flop and read under the limit only on the estimate
   * - 2 (``78b2567``)
     - the partitions' second bench did not build (its file list lacked the macro models)
     - the second bench lists the first bench's files (``a7c37d2``); stopped before the top
   * - 3 (``a7c37d2``)
     - SIGNOFF PASS at every level
     -

Results
-------

Attempt 3, ``make signoff SIGNOFF_FLAGS=--record`` (excerpts in ``runs/signoff_*.txt``)::

   SIGNOFF PASS lookup_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chunk_fill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS route_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lookup_bank
     - chunk_fill
     - top
   * - setup at SS / hold (ps)
     - +2.8 / +6.9
     - +10.5 / +10.0
     - +9.9 / +16.0
   * - power over the window at TT (mW)
     - 19.295
     - 26.919
     - 112.52 (whole engine)
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 19 of 20 (survivor 100, the equivalent mutant of record r14)
     - 30 of 30 / 20 of 20
   * - coverage, lines / branches
     - 100% / 99.13%
     - 100% / 100%
     - 99.39% / 99.07%
   * - static IR drop
     - 0.26%
     - 0.28%
     - 0.75%
   * - hold cells (um2)
     - 118.2 (target 115.6, missed)
     - 287.5 (target 393.2)
     - 207.4 (target 76.5, missed)

The top's worst setup path is the one of record r23, now met: ``u_north_port0.lane_tenant_bit[20]`` to
``u_bank3/lane0_valid``, +9.9 ps. ``chunk_fill``'s ``mem_rst_n`` is timed as a feed from the die's pin
within its 600 ps share.

Project checks (``make -k checks proofs`` after the sign-off)::

   CHECK scan-shift-route_lookup: PASS     88 chains, longest 293 flops, 25134 of 25134 scan flops on chains
   CHECK check-targets-route_lookup: FAIL (hold_cell_area missed at 6_final)    207.4 um2, limit 76.5
   CHECK check-targets-lookup_bank: FAIL (hold_cell_area missed at 6_final)     118.2 um2, limit 115.6
   CHECK check-targets-chunk_fill: PASS
   CHECK clock-table: FAIL (skew 133.7 ps over 100 at ss)     insertion 594.7 ps (limit 595); FF 96.9 ps
   CHECK flat-timing: PASS     setup +1.2 ps (func, SS), hold +12.5 ps (func and shift, FF)
   CHECK four-state: PASS
   proof of the register port's reset multicycle: PASS

The skew over both levels at SS runs from the banks' gated SRAMs, clocked 135.1 ps into the bank (461.1
ps in all at ``u_bank2``), to the top's gated result FIFO rows at 587 to 594.7 ps, where the top's
registers have a median of 555 ps. Both come from release 1.3's clock gates, so they stand with release
1.3's open items (pending ``clock_skew_both_levels``). The hold-cell rows stay pending too.

``make handoff`` on these layouts: every timed partition pin meets its budget in every position (worst
+8.2 ps setup at ``u_bank2/lane0_valid``, +13.7 ps hold at ``u_chunk_fill/result1_id[6]``); it then ends
with status 2 at its clock table, on the same skew (``CHECK handoff-clock-table: FAIL (skew 133.7 ps
over 100 at ss)``), so ``runs/handoff_listing.txt`` was not written again.

Weaknesses
----------

- The rule that no AR load is taken while the registered memory reset is low cannot be seen at the pins:
  loads in that window are dropped by the reset anyway, and the fill engine's own core reset follows
  within four edges, since ``mem_rst_n`` is asserted only while ``rst_n`` is low. No test can tell the
  rule from its absence, and a mutant of it would survive.
- Core resets of one or two cycles, shorter than the four the interface requires, still let results of
  lost lookups out at R+5 to R+7 under traffic (before and after the fix); the bench's one-cycle resets
  pass only with the lanes idle.
- The bench checks ``req*_ready`` low up to H+1, not the bound of H+300 on its return.
- The miss-path model lets a miss join an entry whose data has returned, which the design never does; the
  specification lists it among the model's limits.

Not run
-------

A release run from a fresh clone, and hashes: release 1.3 is not released.

On the same layouts, ``make checks-cases`` saw every bad case of scan shift, targets, clock table, flat
timing, power breakdown and the four-state check fail as it should (the power cases once their power run
was made first, ``8eb809d``), and ``make handoff-cases`` saw every hand-off script fail on its bad input.
