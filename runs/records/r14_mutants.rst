Surviving mutants: before and after the directed tests
======================================================

The sign-off command draws 30 mutants of all logic and 20 of control logic at each level (the default
draw) and runs the bench on each. On the sign-off runs of runs 8 and 14 every level met the limit
(26 of 30 and 14 of 20), but the 15 mutants below survived. Each then got a directed case or a bench
check, folded into an existing run (the bench keeps its twelve runs), or the reasoning that shows why
no check at the ports can tell it from the design. The design and the draw are unchanged. The test
plan is in Route lookup engine: specification, section Test plan.

A mutant is one bit in one instance. Several of those below lie in one instance only (for example
``merge_file`` entry 30, ARID 18, CAM slot 26, ``u_bank2``), so the cases aim at that instance and a
new draw may need another case.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - mutated line
     - before (runs 8 and 14)
     - after: the run that fails, and its message
   * - ``lookup_bank`` 91 (control)
     - ``bank_result.sv:144``, bit 3 of the rotated victim pointer inverted
     - survived: no run counted refills
     - ``latency``: "2 of the last four lines installed in set 207 were read again"
   * - ``lookup_bank`` 95 (control)
     - ``bank_issue.sv:145``, the constant in ``work_turn <= 1'b0`` inverted, so work always beats
       lookups
     - survived: no run bounded a lookup's wait behind a tag walk
     - ``workload``: a result "returned 524 cycles after it was accepted, limit 48"
   * - ``chunk_fill`` 2 (all)
     - ``fill_read_master.sv:100``, ``beat_valid`` inverted in ``beat_valid && beat_last`` (ARID 18)
     - survived: ARID 18 was never in flight across a core reset with idle cycles after it
     - ``reset_core``: "AXI: ARID 18 reused while its read is outstanding"
   * - ``chunk_fill`` 21 (all)
     - ``chunk_cam.sv:84``, one tenant bit stuck at 0 in the recheck (CAM slot 26)
     - survived: no two tenants one bit apart were in flight together
     - ``misses``: "no result for 6000 cycles with 1 lookups in flight"
   * - ``chunk_fill`` 30 (all)
     - ``merge_file.sv:476``, the reset of ``inv_send`` stuck inactive
     - survived
     - survives. It shows only when a one-cycle core reset reaches ``chunk_fill`` in the cycle of a
       command's processing; the banks then see one stray invalidate after their reset walk, with
       their tags already empty, and the top ignores its acknowledge while idle. Only the time of
       the first installs moves, which no check at the ports can bound without a false failure.
   * - ``chunk_fill`` 100 (control)
     - ``merge_file.sv:398``, the reset of ``returned[2]`` stuck inactive
     - survived
     - survives, equivalent. ``returned`` is read only with ``live`` (joining) and ``issued``
       (``waiting``), which a core reset clears. Entry 2 sets them again only by an allocation, which
       clears ``returned`` on the same edge, and the fill engine's address queue is reset too, so
       nothing issues for entry 2 before it. No output differs in any cycle.
   * - ``chunk_fill`` 101 (control)
     - ``chunk_stage.sv:136``, ``replay_here[0]`` stuck at 1 in ``!replay_here[0]``
     - survived: no replay met a new lookup on one macro
     - ``misses``: "lane 1 chunk hit took 230 cycles against a stream on lane 0" (limit 20)
   * - ``route_lookup`` 1 (all)
     - ``merge_file.sv:194``, ``walk_request`` inverted in ``walk_request && m1_valid``
     - survived
     - survives, a listed miss. It changes only the merge stage's arbitration: the stage idles after
       miss cycles without a walk request and does not idle after a walk loses the port. Any
       starvation ends when the waiter slots run out, so nothing hangs and no result changes. The
       new check in ``misses`` (a returned line answered within 30 cycles of its beat while lookups
       of three held lines keep missing) reads 7 to 9 cycles on both; a kill needs misses granted
       every cycle for tens of cycles.
   * - ``route_lookup`` 18 (all)
     - ``top_tenant_table.sv:87``, ``!table_grant`` stuck at 0
     - survived: no register access met a fill-engine read
     - ``tenants``: "TENANT_TABLE write answered at csr_clk edge 6, limit 4"
   * - ``route_lookup`` 23 (all)
     - ``top_round_robin.sv:23``, bit 0 of the mask constant inverted (lane 1's pointer arbiter)
     - survived: the bench checked results, not their order
     - ``latency``: a result "returned 612 cycles after it was accepted, limit 100"
   * - ``route_lookup`` 29 (all)
     - ``top_csr_clock.sv:33``, ``stretch_count[0]`` inverted
     - survived: the bench checked only that the port's reset ends
     - ``reset_csr``: "register port ready (aw 1 w 1 ar 1) while a reset is active"
   * - ``route_lookup`` 99 (control)
     - ``bank_issue.sv:142``, ``!pick_second`` inverted in ``lane_turn`` (``u_bank2``)
     - survived: results stay right, only the order changes
     - ``workload``: a result "returned 36 cycles after it was accepted, limit 24"
   * - ``route_lookup`` 100 (control)
     - ``top_register_port.sv:109``, ``aw_held_next`` stuck at 0
     - survived: AW and W always came together
     - ``registers``: "register port ready before the response of the access it holds"
   * - ``route_lookup`` 103 (control)
     - ``bank_engine.sv:98``, ``state == IDLE`` stuck at 1 in ``start_install`` (``u_bank2``)
     - survived: no install fell due during a tag walk with fills still arriving
     - ``registers``: a lookup "got HOP/2517, allowed HOP/11791(v4)"
   * - ``route_lookup`` 107 (control)
     - ``merge_file.sv:264``, ``!returned[entry]`` stuck at 1 in ``joinable`` (entry 30)
     - survived: no miss arrived between an entry's return and its answer
     - ``errors``: "no result for 6000 cycles with 1 lookups in flight"

Each "after" message was read from the run that the sign-off command's own mutated netlist failed
(``+signoff_mutant=N``), and the design without a mutant passed all twelve runs. The counts of the
sign-off runs of the release are in runs/signoff.csv and in the sign-off excerpts.

Run 17 added cases that kill ``route_lookup`` 1 and ``chunk_fill`` 30 (record r17). ``chunk_fill`` 100
is the one survivor left.
