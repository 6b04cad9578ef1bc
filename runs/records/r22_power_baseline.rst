Run 22: power of release 1.2 over the workload's window, and its breakdown
==========================================================================

Run 22 changes no layout. It measures release 1.2's routed layouts (the working build, whose nine
databases, DEFs and GDS equal ``runs/release_1_2_hashes.txt`` by ``sha256sum -c``) with each level's
sign-off configuration taking power over the workload's window (``[power]`` from ``window_start_ns``
to ``window_end_ns``), and splits the figures by class of cell. Configurations and the report script are
those of the commit that adds this record. Each level ran alone as ``signoff run -j 4 signoff/LEVEL.toml
--only power`` with an output folder of its own (``make power-breakdown`` does the same), and
``scripts/power_breakdown.py`` read that folder's ``power/instances.tsv`` (each cell's internal,
switching and leakage power from sign-off's power run), ``activity/activity.tcl`` (the activity that
the power was computed with), ``layout/final.v`` (connections) and ``report.json`` (the total).

The window
----------

The workload run prints (sign-off's activity log, top)::

   FIGURE window_start_ns 3772.5
   FIGURE window_end_ns 22592.5
   FIGURE lookups_per_cycle 1.999

The partitions' runs see the same bench with the partition as the instance; sign-off's notes::

   lookup_bank   note: activity is counted from 4176.2 to 22996.2 ns of the run's 25133.2
   chunk_fill    note: activity is counted from 4176.2 to 22996.2 ns of the run's 25133.2
   route_lookup  note: activity is counted from 3772.5 to 22592.5 ns of the run's 24711.6

Totals
------

.. list-table::
   :header-rows: 1

   * - level
     - window (mW), run 22
     - whole run (mW), run 20
   * - ``lookup_bank`` (each of four)
     - 28.451
     - 28.182
   * - ``chunk_fill``
     - 54.432
     - 54.269
   * - ``route_lookup``'s own (its cells and the tenant table)
     - 10.948
     - 10.02 (177.01 less four banks and ``chunk_fill``)
   * - whole engine
     - 179.184 (10.948 + 4 × 28.451 + 54.432)
     - 177.01

The top's power-only run counts each partition by its Liberty, which states no power (its note: "the
power of lookup_bank, chunk_fill, fakeram7_256x32 is only what Liberty and power.macro_mw state"), so its
figure is its own; the whole engine's figure adds the partitions' window figures. A first top run made
while the partitions' whole-run reports stood in their default folders counted them at 28.18 and 54.27 mW
and gave 177.95 mW, the same top share within 0.02 mW.

Breakdown by class of cell
--------------------------

Dynamic is internal plus switching power. "Added by sign-off" is the report's total less the cells'
sum: the power limits' fixed figure per SRAM (3 mW a 256x128, 2 mW a 256x64, 1 mW the others), which
does not depend on activity.

.. list-table::
   :header-rows: 1

   * - class (mW)
     - lookup_bank
     - chunk_fill
     - route_lookup's own
   * - clock gates
     - 0.018 (41 cells)
     - 0.060 (154)
     - 0.060 (114)
   * - clock tree buffers and inverters
     - 0.676 (289)
     - 1.871 (715)
     - 1.819 (542)
   * - flip-flops
     - 0.778 (3,514)
     - 3.081 (6,898)
     - 1.479 (4,178)
   * - combinational
     - 0.698 (6,469)
     - 0.902 (18,372)
     - 3.477 (10,613)
   * - hold cells
     - 0.213 (2,798)
     - 0.540 (4,760)
     - 0.120 (1,112)
   * - spare cells
     - 0.000 (184)
     - 0.000 (450)
     - 0.004 (319)
   * - SRAMs (Liberty: dynamic + leakage)
     - 14.424 + 0.644 (5)
     - 28.689 + 1.289 (10)
     - 2.859 + 0.129 (1)
   * - added by sign-off (fixed SRAM figures)
     - 11.000
     - 18.000
     - 1.000
   * - leakage, all cells
     - 0.651
     - 1.309
     - 0.143

Each SRAM's Liberty charges 1.345 pJ on each rising and each falling edge of its clock pin, with no
condition on its enable: 2.86 mW a macro at the window's 1062.7 MHz. Its enable over the window
(duty of the ``ce_in`` pin; no SRAM clock is gated)::

   lookup_bank   g_way[0..3].u_data.u_macro, u_tag.u_macro                enable 0.383
   chunk_fill    u_stage.g_macro[0..7].u_sram.u_macro                     enable 0.056 to 0.060
   chunk_fill    u_store.u_sram.u_macro_high, u_macro_low                 enable 0.000
   route_lookup  u_tenant_table.u_table.u_macro                           enable 0.000

Clock gates
-----------

Enable rate is the duty of the gate's ``ENA`` pin over the window; sinks are the flip-flops and macros
reached through its output and the buffers below it.

.. list-table::
   :header-rows: 1

   * - level
     - gates
     - enabled under 5% of the window
     - their sinks
     - all gated sinks
   * - ``lookup_bank``
     - 41
     - 38
     - 3,022
     - 3,170
   * - ``chunk_fill``
     - 154
     - 148
     - 4,773
     - 4,981
   * - ``route_lookup``
     - 114
     - 99
     - 3,268
     - 3,897

The busiest gates: the bank's access, hit and miss gates (0.383; 58, 40 and 50 sinks), ``chunk_fill``'s
match registers (0.231 and 0.232; 58 sinks each) and the top's north port payload gates (0.999; 89
sinks each). The bank's 24 fill buffer entry gates (98 sinks each) and its issue queue rows (0.004 and
0.005; 49 sinks each) are all but shut.

Flip-flops behind no gate
-------------------------

Change rate is the flop output's transitions per clock cycle over the window (spare flops left out).

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - flops
     - mean change rate
     - under 0.05
   * - ``lookup_bank``
     - its own (port) registers
     - 202
     - 0.179
     - 128
   * - ``lookup_bank``
     - ``u_fill_buffer`` / ``u_issue`` / ``u_engine`` / ``u_result``
     - 73 / 41 / 16 / 12
     - 0.000 / 0.096 / 0.000 / 0.086
     - 73 / 26 / 16 / 9
   * - ``chunk_fill``
     - ``u_store`` / ``u_fill`` / ``u_merge`` / ``u_cam``
     - 455 / 443 / 395 / 69
     - 0.007 / 0.000 / 0.000 / 0.000
     - 448 / 443 / 395 / 69
   * - ``chunk_fill``
     - ``u_read`` / ``u_miss0..3`` / ``u_input0..1`` / ``u_stage`` / ``u_walk`` / own
     - 172 / 4 × 60 / 2 × 53 / 25 / 10 / 2
     - 0.395 / 0.11 to 0.17 / 0.103 / 0.210 / 0.000 / 0.000
     - 36 / 24 each / 28 each / 10 / 10 / 2
   * - ``route_lookup``
     - ``u_result_return0..1`` / ``u_invalidate_control`` / ``u_north_port0..1``
     - 2 × 78 / 45 / 2 × 26
     - 0.133, 0.136 / 0.000 / 0.218, 0.219
     - 25 each / 45 / 10 each
   * - ``route_lookup``
     - ``u_tenant_table`` / ``u_reset_tree`` / ``u_csr_clock`` / ``u_register_file``
     - 11 / 9 / 4 / 4
     - 0.000 / 0.000 / 0.250 / 0.000
     - 11 / 9 / 3 / 4

The top's rates are per cycle of ``clk``; ``u_csr_clock`` and ``u_register_file`` run on ``csr_clk``,
whose cycle is twice as long, so their rates per own cycle are twice the figures.

What follows
------------

The specification's Power section, subsection Power over the workload's window, gives the recovery
plan drawn from this breakdown and each item's estimate. The largest cause by far is the SRAMs' clock
pins, charged in every cycle while the macros are enabled in 38% of a bank's cycles and in 6% or none of
``chunk_fill``'s and the top's.

Not measured here: glitch power (sign-off's activity comes from a run without cell delays), and any
corner but TT. The SRAM figures are the views' estimates.

The report script stops on a bad input: ``make -f scripts/checks.mk power-breakdown-cases`` gave, on an
activity line with one field and on a missing power table::

   power breakdown: FAIL: build/cases/power/unparsed/activity/activity.tcl line 3: unparsed activity line ...
   power breakdown: FAIL: missing build/cases/power/missing/power/instances.tsv
   power breakdown failed on every bad case
