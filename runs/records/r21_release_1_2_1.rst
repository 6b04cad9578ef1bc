Run 21: release 1.2.1, release 1.2's whole release command to status 0 at one commit
====================================================================================

Run 21 changes no design file. It runs release 1.2's whole release command again, in a fresh clone
placed beside the project's checkout (so that sign-off's lock check finds the locked files), with an
empty build folder, at commit ``4860032``: release 1.2's design and scripts (``8904c6f``) with the scan
shift check's fix (``eeb4dd8``), the locked testbench and the documents that followed. The clone was
made from main and checked out at ``4860032``, because main already holds release 1.3's first
commits. One script ran the targets below one after the other and wrote each one's status and
elapsed time; the router ran at 8 threads and synthesis at 4.

The lock
--------

The lock now also holds the testbench (``tb/route_tb.sv``, ``tb/route_model_pkg.sv``,
``tb/memory_slave.sv``, ``tb/xprop_tb.sv`` and the four SRAM models in ``tb/models/``) and an open
pending list. The project's copies equal it; ``signoff/pending`` is the one pending list. In the run,
every level's ``lock`` check read::

   PASS  lock         3 of 3 items passed
         0 of 11 locked files are missing or changed
         0 pending rows are not on the locked list
         0 locked limits files of this name are not included

The release command
-------------------

``make signoff SIGNOFF_FLAGS=--release`` ended with status 0 after 9,506 s (2 h 38 min), from synthesis
to the project's checks and proofs::

   SIGNOFF PASS lookup_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chunk_fill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS route_lookup: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       9 of 9 items passed            (route_lookup, against release 1.1's DEF)
   PASS  record       19 / 19 / 20 items passed      (lookup_bank / chunk_fill / route_lookup)
   CHECK scan-shift-route_lookup: PASS   CHECK scan-shift-lookup_bank: PASS   CHECK scan-shift-chunk_fill: PASS
   CHECK check-targets-route_lookup: PASS   CHECK check-targets-lookup_bank: PASS   CHECK check-targets-chunk_fill: PASS
   CHECK clock-table: PASS   CHECK flat-timing: PASS
   CHECK gds-layers-route_lookup: PASS   CHECK gds-layers-lookup_bank: PASS   CHECK gds-layers-chunk_fill: PASS
   proofs: csr_port_reset DONE (PASS)

Every figure equals run 20's, so ``runs/signoff.csv`` is unchanged (``record`` passed against it): setup
+6.0 / +9.8 / +17.4 ps at SS, hold +11.5 / +10.1 / +12.9 ps, power 28.18 / 54.27 / 177.01 mW over the
whole workload run (release 1.2's configurations, before the window of run 22). The clock table gives
562.3 ps of insertion and 89.3 ps of skew at SS, 60.0 ps at FF; flat timing gives hold +12.1 ps at FF
in both modes.

The hand-off
------------

``make handoff`` then ended with status 0 (461 s)::

   lookup_bank  func   setup  ss  worst    13.0 ps at u_bank0/lane1_id[6]
   chunk_fill   func   setup  ss  worst    29.9 ps at u_chunk_fill/chunk0_addr_low[3]
   lookup_bank  func   hold   ff  worst     3.4 ps at u_bank2/hit_value[2]
   chunk_fill   func   hold   ff  worst    22.9 ps at u_chunk_fill/mem_arsize[0]
   Every timed partition pin meets its budget in every position.

Bad cases and models
--------------------

In the same clone, at the same commit:

- ``make handoff-cases`` ended with status 0 (25 s): each of its 20 cases stopped its script with
  the expected message (a missing database for the LEF, netlist, pins and spares scripts, a wrong and a
  double corner, a wrong mode, a reference register from another corner, missing, stale and foreign
  SPEF, a changed view, a cut boundary table, a late arrival, a missing transition, a missing boundary
  table, clock tree, listing and pin map, and another release's hash), and it ended with "every
  hand-off script failed on its bad input". These cases had not run
  since the hand-off scripts began to read ``7_eco``.
- ``make checks-cases`` ended with status 0 (2,821 s): 18 bad cases, each a FAIL as expected (scan
  shift: a cut chain twice and a missing layout; targets: hold buffers, SLVT, macro area, channel, no
  spares and a missing layout; clock table: a slow corner and a missing tree; flat timing: hold, the
  partition clock edge and a missing layout; GDS layers: an active-layer change, a moved cell, a
  changed start and a missing file), each family closing with "... failed on every bad case".
- ``make model`` ended with status 0 in 268 s, installing Debian's ``rumur`` first: the invalidate
  model found no error in 430,083 states (1,790,057 rules fired in 14 s) and the miss-path model none
  in 1,946,073 states (7,063,914 rules in 225 s). Both verifiers together took 239 s, within the
  five-minute bound, the miss-path model alone most of it.
- ``make model-fixes-off`` ended with status 0 in 45 s: each model with one fix switched off gave its
  counterexample, as expected: without the old-epoch stale rule 'invariant "flushed tenant still
  cached" failed', without the top slot's reserve a deadlock, and without the chunk recheck
  'invariant "double CAM match" failed'.

Hashes
------

Every level's routed database, DEF and GDS equal ``runs/release_1_2_hashes.txt``::

   (cd build && grep -v '^#' ../runs/release_1_2_hashes.txt | sha256sum -c)
   lookup_bank/layout/6_final.odb: OK    lookup_bank/layout/6_final.def: OK    lookup_bank/layout/6_final.gds: OK
   chunk_fill/layout/6_final.odb: OK     chunk_fill/layout/6_final.def: OK     chunk_fill/layout/6_final.gds: OK
   route_lookup/layout/7_eco.odb: OK     route_lookup/layout/7_eco.def: OK     route_lookup/layout/7_eco.gds: OK

Release 1.2.1 is therefore commit ``4860032`` with release 1.2's layouts, and the pending row
``release_1_2_command`` leaves ``signoff/pending``.
