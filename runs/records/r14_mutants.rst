Surviving mutants of the sign-off runs of runs 8 and 14
=======================================================

The sign-off command draws 30 mutants of all logic and 20 of control logic at each level (the default
draw) and runs the bench on each. Every level meets the limit (26 of 30 and 14 of 20), but the mutants
below survived, and each stays listed until a test catches it. The reason given for each is read from the
mutated line and the bench's runs; no new test has been written for them yet, and none was rerun with
another draw (``--seed``).

.. list-table::
   :header-rows: 1

   * - level, mutant
     - mutated line
     - what the bench does not exercise or check
   * - ``lookup_bank`` 91 (control)
     - ``bank_result.sv:144``, bit 3 of the rotated victim pointer inverted
     - the victim order of the fill buffer; a wrong victim only costs a refill, and no run counts refills
   * - ``lookup_bank`` 95 (control)
     - ``bank_issue.sv:145``, the reset value of ``work_turn`` inverted
     - which of install and walk goes first on the first contended cycle after reset
   * - ``chunk_fill`` 2 (all)
     - ``fill_read_master.sv:100``, ``beat_valid`` inverted in ``beat_valid && beat_last``
     - a last beat that arrives without valid; the test memory never drives ``rlast`` on an idle cycle
   * - ``chunk_fill`` 21 (all)
     - ``chunk_cam.sv:84``, one bit of a stored tenant stuck at 0 in the CAM recheck
     - two tenants whose chunks differ only in that tenant bit, in flight at once
   * - ``chunk_fill`` 30 (all), 100 (control)
     - ``merge_file.sv:476`` and ``:398``, a miss queue's reset stuck inactive
     - state left in that queue at a core reset; the reset runs find it empty
   * - ``chunk_fill`` 101 (control)
     - ``chunk_stage.sv:136``, ``replay_here[0]`` stuck at 1 in ``!replay_here[0]``
     - a replayed lookup on lane 0 meeting a new one in the same cycle
   * - ``route_lookup`` 1 (all)
     - ``merge_file.sv:194``, ``walk_request`` inverted in ``walk_request && m1_valid``
     - an invalidate walk of the merge file in the cycle a chunk miss allocates
   * - ``route_lookup`` 18 (all)
     - ``top_tenant_table.sv:87``, ``!table_grant`` stuck at 0
     - a register access and a fill-engine read of the tenant table in one cycle
   * - ``route_lookup`` 23 (all)
     - ``top_round_robin.sv:23``, bit 0 of a constant inverted in the arbiter's mask
     - the order in which the result return serves its sources; the bench checks results, not fairness
   * - ``route_lookup`` 29 (all)
     - ``top_csr_clock.sv:33``, ``stretch_count[0]`` inverted
     - the length of the register port's stretched reset; the bench checks only that it ends
   * - ``route_lookup`` 99 (control)
     - ``bank_issue.sv:142``, ``!pick_second`` inverted in ``lane_turn``
     - the turn between the two lanes in one bank; results stay right, only the order changes
   * - ``route_lookup`` 100 (control)
     - ``top_register_port.sv:109``, ``aw_held_next`` stuck at 0
     - a write address held while its data is late
   * - ``route_lookup`` 103 (control)
     - ``bank_engine.sv:98``, ``state == IDLE`` stuck at 1 in ``start_install``
     - an install that falls due while the engine walks tags for an invalidate
   * - ``route_lookup`` 107 (control)
     - ``merge_file.sv:264``, ``!returned[entry]`` stuck at 1 in ``joinable``
     - a miss that joins an entry whose read has returned but not yet been answered
