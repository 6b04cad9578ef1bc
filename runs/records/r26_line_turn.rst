Run 26: a line miss starved by chunk reads, and the line turn
===========================================================

Run 26 mends a starvation in ``chunk_fill``'s merge file and signs off every level again with
``--record`` from commit ``8b85e7b``, with the router at 8 threads and synthesis at 4. ``chunk_fill``'s
RTL changed, so ``chunk_fill`` and the top were laid out again; the bank's layout came out byte for
byte as in run 25.

The fault
---------

A line read takes a merge entry only while more than six entries are unused and a waiter slot is spare,
and a chunk read takes any free entry. When lookups need chunk reads faster than the memory network
returns them, parked chunk waiters are always there, and each freed entry goes to one of them before a
second entry frees. The unused count then never reaches the line threshold, and a line miss waits at the
head of its bank's miss queue for as long as the traffic lasts: its lookup is not answered, and an
invalidate started meanwhile never reports done.

New bench run ``chunk_flood`` (``51f0f0f``)
-------------------------------------------

Both lanes look up 16 lines of one tenant in every cycle, four in each bank, whose 64 entries point to
64 chunks, twice the chunk store. The memory network returns reads in AR order, 5 to 80 cycles after the
AR, one beat a cycle. After 2,000 cycles a lookup of a new line in each bank joins; it must be answered
within the 10,000 cycles that the flood goes on, and every lookup must return the model's result once the
flood stops. A guard fails the run if fewer than 26 reads are outstanding in half of the flood's cycles.
The run takes about 1 s in the two-state build. It stands in each level's second bench.

.. list-table::
   :header-rows: 1

   * - simulation
     - RTL before the mend
     - with the line turn
   * - two states, seeds 1 to 4
     - ``BENCH FAIL``: none of the four new lines answered in the flood (answered 11,927 to 12,210
       cycles after they were offered, once it stopped); chunk lookups up to 14,350 cycles
     - ``BENCH PASS``; slowest new line 1,447 to 1,666 cycles, chunk lookups up to 5,748 cycles
   * - four states (the simulator), seed 1
     - ``BENCH FAIL``: three of the four new lines not answered in the flood
     - not run

The mend: the line turn (``c6dbb25``)
-------------------------------------

A bank miss that waits for entries with a waiter slot spare takes the line turn once a chunk read has
taken an entry since the last bank grant. Chunk misses then park instead of allocating until a bank miss
is granted, which ends the turn. Line and chunk reads therefore take turns when both wait for entries.
Holding every chunk read back while a line miss waits is not enough: once chunk waiters hold every
waiter slot, the line miss can never get one and the held chunk reads never complete. A bank miss
without a spare slot therefore takes no turn, and a top pointer is admitted to the chunk stage only
while a slot stays spare, as the RTL already did, so a bank miss keeps its slot through the turn. Two
registers are added.

The pipeline model (``d2d9501``) has the turn and the top pointer's spare slot as switches
(``FIX_LINE_TURN``, ``FIX_LANE_SPARE_SLOT``) and a new invariant: no bank miss that waits for entries is
passed over by two chunk reads. ``make model`` passes (pipeline model 1,678,212 states, 165 s on 2
threads, every cover reached, among them a chunk miss parked with an entry free; message model 430,083
states, 11 s). ``make model-fixes-off`` gives every counterexample, the two new ones among them: with
the turn off the bank miss is passed over twice in 8 cycles; with a top pointer free to take the last
slot, the turn deadlocks. With a reserve of 0 the model finds no deadlock, but its new cover is not
reached (no line miss is then refused with an entry free).

Two bench cases that the turn changed
-------------------------------------

- ``errors`` (``ac137e8``): the failed-chunk case issued 28 held line misses, two more than take an
  entry. Those two took the turn and parked seven of the eight chunk misses, so no chunk read was issued
  under ID 30 and the case stopped as a bench fault (``bench: no chunk read of tenant 15 under ID 30``).
  It now issues 26, and the chunk reads take entries 26 to 31 as before.
- ``misses`` (``49616eb``): in a first sign-off of the mended RTL, ``chunk_fill``'s control mutant 109
  (``rtl/chunk_cam.sv`` line 88, the CAM check at allocation stuck at 0) survived; before the mend the
  ``misses`` run caught it with wrong next hops. The line misses that waited at the start of the case of
  sixteen chunks parked the chunk misses, so none reached the check while its chunk installed. The case
  now invalidates the sixteen chunks and meets them again for 3,000 cycles with their lines cached; the
  mutant fails there with wrong next hops, and main passes.

Layout
------

``chunk_fill`` and the top were laid out again. Flow figures at ``6_final`` (setup at SS, hold at FF),
from trials in a separate build before the commits:

.. list-table::
   :header-rows: 1

   * - trial
     - lookup_bank
     - chunk_fill
     - top
   * - the mend alone
     - as run 25
     - -8.1 / +12.6 ps (``scan_out[22]``)
     - not run
   * - chain end by the nearest leaf at every level
     - global route 4 overflows, stopped
     - +10.1 / +11.9 ps
     - not run
   * - chain end by the nearest leaf in ``chunk_fill`` only
     - as run 25
     - +10.1 / +11.9 ps
     - -37.1 / +14.4 ps (``u_bank3/lane0_valid``)
   * - and hold repair first at global route, every level
     - +1.8 / +3.1 ps, hold cells 120.0 um2
     - +11.1 / +10.5 ps, 262.2 um2
     - +10.4 / +11.0 ps, 115.4 um2
   * - and hold repair first at the top only (committed)
     - +2.3 / +6.7 ps, 118.2 um2 (as run 25)
     - +10.1 / +11.9 ps, 286.8 um2
     - +12.0 / +15.5 ps, 133.5 um2

Causes and fixes:

- ``chunk_fill``'s chain 22 ended 141 um from its ``scan_out`` pin, at a flop clocked 267 ps into the
  tree, although the chain held a flop 19 um from the pin. The tree walk keeps for last the subtree
  nearest the port by its centre, and a gated subtree spread over the partition won that way. In
  ``chunk_fill`` a subtree now counts as near as its nearest leaf (``df22497``, ``scan_chain_end
  leaf``). The bank and the top keep the centre, since the bank's chains then moved enough to overflow
  its global route.
- At the top, the setup repair on the global routes went from -240 to -65 ps and was then taken back
  whole, as costing hold slack, for a 37 ps hold miss behind a result FIFO row's clock gate
  that it could not mend; without the repair, the routed ECO left -37.1 ps. Hold repaired first leaves
  nothing to take back (``73541f2``, ``grt_hold_first`` in the top's settings). Applied at every level it
  took the bank's routed hold from 6.7 to 3.1 ps, so the partitions keep the plain order.

Results
-------

``make signoff SIGNOFF_FLAGS=--record`` at ``8b85e7b`` (excerpts in ``runs/signoff_*.txt``)::

   SIGNOFF PASS lookup_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chunk_fill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS route_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 25
     - run 26
   * - setup / hold, lookup_bank
     - +2.8 / +6.9 ps
     - +2.8 / +6.9 ps (layout unchanged)
   * - setup / hold, chunk_fill
     - +10.5 / +10.0 ps
     - +9.3 / +11.8 ps
   * - setup / hold, top
     - +9.9 / +16.0 ps
     - +14.6 / +15.5 ps
   * - power over the window at TT, chunk_fill / whole engine
     - 26.92 / 112.52 mW
     - 26.89 / 112.47 mW
   * - cell area, chunk_fill / top
     - 4,925.4 / 2,975.8 um2
     - 4,965.0 / 2,938.9 um2
   * - IR drop, chunk_fill / top
     - 0.28 / 0.75%
     - 0.39 / 0.75%
   * - mutants, all / control
     - 30 / 20, chunk_fill 30 / 19, top 30 / 20
     - the same (chunk_fill's survivor is 100 of record r14)
   * - coverage, lines / branches
     - at least 99.4 / 99.1%
     - the same (chunk_fill 100 / 100%)

One ``all`` mutant of ``chunk_fill`` (28, the turn's spare-slot term stuck at 0) is caught only by
``chunk_flood`` in the second bench, so the first bench alone catches 96.7% of that draw, above the 85%
that binds at a release. Sign-off's ``rtl`` check of ``chunk_fill`` proved 6,904 of its 6,909
registers' next states and left the five bits of the merge file's unused count to 20,000 random cycles
(no difference); the equivalence checker of the flow (``make equivalence-chunk_fill``) proved the whole
synthesized netlist equal to the RTL.

Project checks (``make -k checks proofs`` within ``make signoff``)::

   CHECK scan-shift-route_lookup: PASS      88 chains, longest 293 flops
   CHECK scan-shift-lookup_bank: PASS
   CHECK scan-shift-chunk_fill: PASS
   CHECK check-targets-route_lookup: FAIL (hold_cell_area missed at 6_final)    133.5 um2, limit 76.5
   CHECK check-targets-lookup_bank: FAIL (hold_cell_area missed at 6_final)     118.2 um2, limit 115.6
   CHECK check-targets-chunk_fill: PASS     hold cells 286.8 um2, limit 393.2
   CHECK clock-table: FAIL (skew 127.6 ps over 100 at ss)     insertion 572.5 ps (limit 595); FF 88.4 ps
   CHECK flat-timing: PASS     setup +8.0 ps (func, SS), hold +12.5 ps (func and shift, FF)
   CHECK four-state: PASS
   proof of the register port's reset multicycle: PASS

``make signoff`` ended with status 2 on the three pending rows. The top's hold cells fell from 207.4 to
133.5 um2, insertion at SS from 594.7 to 572.5 ps (under release 1.3's 580) and the skew over both
levels at SS from 133.7 to 127.6 ps; the partition clock edge stays within +1.4 to +2.3 ps at SS. A first
``make signoff`` at ``ac137e8`` gave SIGNOFF PASS at both partitions with ``chunk_fill``'s control
mutants at 18 of 20 (109 above) and was stopped during the top's run once the ``misses`` case was
changed.

Weaknesses
----------

- ``chunk_flood`` catches only starvation longer than its 10,000-cycle window: an engine that served
  line misses within 8,000 cycles would pass. Chunk lookups are checked only for being answered in the
  end; they take up to about 5,700 cycles with the mend.
- The run has one load shape: one tenant, in-order memory without AR stalls and one line miss per bank
  at a time. Several line misses queued in one bank and lines that share a read are not in it.
- The pipeline model takes the chunk miss, a parked waiter and the bank miss in a fixed order and grants
  the bank as soon as it has its entries; the design grants round robin through registers, and there a
  bank miss may be passed over by up to two chunk reads before the turn holds them. That bound is
  argued from the RTL, not checked.
- Under a sustained stream of line misses, top pointers need two spare waiter slots to enter, and bank
  misses take the last one whenever it frees. Nothing bounds how long a top pointer then waits; no run
  makes that load.
- The mutant of the turn's spare-slot term (stuck at 0, so no turn is ever taken) is caught only by
  ``chunk_flood``, in the second bench, which does not count at a release.
- The four-state run of ``chunk_flood`` was made on the RTL before the mend only.

Not run
-------

``make handoff``, ``make handoff-cases`` and ``make checks-cases`` were not run on these layouts, so the
partition budget table of run 24 has not been made again for the new ``chunk_fill`` and top. The
four-state simulator did not run ``chunk_flood`` on the mended RTL.
