Run 25: a core reset with a walked line at the head of the return queue
=======================================================================

Run 25 adds one bench run and signs off every level again with ``--record`` from commit ``030d97e``,
in a working build that held no synthesis or layout, with the router at 8 threads and synthesis at 4. The RTL, the
constraints and the flow are those of run 24 (``a7c37d2``); every level was rebuilt from them.

The fault without a test
------------------------

In the fill engine, the flag that marks the head of the return queue as walked (all its waiters read
and answered) was tested by no run for its reset. With that reset removed (``rtl/fill_engine.sv``, the
``head_walked`` line of the reset branch), every bench run, the four-state simulation and CI still
passed. Without the reset, the flag keeps its value through a core reset. If the reset meets a head
that has been walked but not yet popped, the first read that returns after the reset leaves the queue
as soon as its line is sent on the fill bus (or at once for a chunk), before its waiters are walked:
the first waiter may take the next queue entry's data and the others are never answered.

A head stays walked and unpopped while its line waits for a fill credit. The bench makes that state
the way the ``fills`` run does: a TENANT command for an idle tenant walks the banks' tags, so the fill
buffer of one bank does not drain while 25 line misses of that bank return, one more than the buffer
holds.

New bench run ``reset_walk`` (``2212d84``)
------------------------------------------

Four rounds, each: 25 line misses of the port tenant in one bank with the data held; the TENANT command
for tenant 69; the data released; every lookup answered; a STATUS read that must still show INV_BUSY;
a core reset of eight cycles; the tenant enabled again; four new lines, each looked up at its four
entries at once; every lookup must return its model result. In a copy of the run that waited for the
command instead of resetting, done came 354 to 368 cycles after that STATUS read, so the reset meets
the walked line with that margin.

Seen on the design and on a copy with the flag's reset removed, both with the bench's default seed:

.. list-table::
   :header-rows: 1

   * - simulation
     - main
     - copy without the reset
   * - two states, registers from zero (a Verilator build of the bench, as sign-off runs it)
     - BENCH PASS, 164 results
     - ``BENCH FAIL: no result for 6000 cycles with 4 lookups in flight`` after the first reset (37
       results of 41)
   * - four states (the simulator of the project's runs)
     - BENCH PASS, also with seeds 2 to 4
     - a wrong next hop in the first round, before any reset (the flag starts unknown), then 23
       lookups never answered

The run stands in each level's second bench (``[[extra_bench]]``, now four runs). Sign-off's bench,
coverage and mutant checks passed with it at every level before this run, and again in it.

What the four-state simulation does not see
-------------------------------------------

The four-state check (``make four-state``) passes on the copy without the reset: 420 cycles, no
control output unknown, every lookup answered. The flag starts unknown, so the head's pop is unknown
for three cycles, but the if-statements that read it take the unknown as false until the walk sets the
flag; its memory network answers reads four cycles apart, so no other returned read waits behind the
first while the flag is unknown. With reads answered back to back from eight outstanding, the same
check reports ``res_valid xx`` on the copy and passes on main, but its testbench is a locked file of
the specification and was not changed.

Results
-------

``make signoff SIGNOFF_FLAGS=--record`` (excerpts in ``runs/signoff_*.txt``)::

   SIGNOFF PASS lookup_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chunk_fill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS route_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every recorded figure came out as in run 24, so ``runs/signoff.csv`` is unchanged: setup / hold
+2.8 / +6.9 ps (bank), +10.5 / +10.0 ps (chunk_fill), +9.9 / +16.0 ps (top); 112.52 mW for the whole
engine over the window; mutants 30 of 30 at every level, control 20 of 20 (chunk_fill 19 of 20,
survivor 100 as in record r14); coverage at least 99.07%; IR drop 0.26 / 0.28 / 0.75%.

Project checks (``make -k checks proofs`` within ``make signoff``), as in run 24::

   CHECK scan-shift-route_lookup: PASS      88 chains, longest 293 flops
   CHECK scan-shift-lookup_bank: PASS       12 chains, longest 293 flops
   CHECK scan-shift-chunk_fill: PASS        24 chains, longest 288 flops
   CHECK check-targets-route_lookup: FAIL (hold_cell_area missed at 6_final)    207.4 um2, limit 76.5
   CHECK check-targets-lookup_bank: FAIL (hold_cell_area missed at 6_final)     118.2 um2, limit 115.6
   CHECK check-targets-chunk_fill: PASS
   CHECK clock-table: FAIL (skew 133.7 ps over 100 at ss)     insertion 594.7 ps (limit 595); FF 96.9 ps
   CHECK flat-timing: PASS     setup +1.2 ps (func, SS), hold +12.5 ps (func and shift, FF)
   CHECK four-state: PASS
   proof of the register port's reset multicycle: PASS

``make signoff`` ended with status 2 on these three, the pending rows of run 24.

Weaknesses
----------

- The four-state check does not see a walked flag without reset (above).
- The run checks INV_BUSY at a STATUS read before the reset, not at the reset's edge itself; the margin
  of about 350 cycles was measured with seed 1 only.
- No two-state run starts the flag set at power-up, since those runs start every register at zero; the
  four-state runs start it unknown.
- The specification's test plan has rows for ``reset_walk`` but not yet for ``reset_results``,
  ``reset_memory`` and ``reset_beats`` (README and record r24 describe them).

Not run
-------

``make checks-cases``, ``make handoff`` and ``make handoff-cases`` were not run again: the layouts and
the checks did not change. CI (``.ci/run`` in a fresh clone of ``030d97e``): 10 passed, 0 failed, 593 s.
