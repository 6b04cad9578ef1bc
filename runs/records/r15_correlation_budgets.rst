Run 15: flow timing that agrees with sign-off, and budgets for every bank position
===================================================================================

On run 14 the router read the top's worst setup path at +20.5 ps and sign-off read +1.8 ps on the same
layout (north port to ``u_bank3``). Run 15 rebuilds every level from commit ``336fcd8`` with the two
fixes below, so that repair and the ECO stage judge the numbers that sign-off reads, and with partition
budgets that hold in all four bank positions.

The gap
-------

We timed the run 14 top in one router session three ways and compared the path with sign-off's report.

.. list-table::
   :header-rows: 1

   * - reading of the run 14 top
     - worst setup (SS)
     - capture at ``u_bank3/clk``
   * - router, its own extraction, SDC read before it (the flow as it was)
     - +20.5 ps
     - 1249.7 ps
   * - router, its own extraction, SDC read after it
     - +14.2 ps (``u_north_port1.req_ready``)
     - 1249.7 ps
   * - router, sign-off's SPEF, SDC read after it
     - +1.63 ps
     - 1261.0 ps
   * - sign-off
     - +1.80 ps
     - 1261.0 ps

Item by item:

- Parasitics. The router's own extraction gave no coupling capacitance (427,148 pieces of metal, 0
  couplings) and faster clock branches: the leaf feeding ``u_north_port0`` arrived at 321.5 ps against
  338.9 ps, and the latest arrival at ``u_bank3/lane0_valid`` was 1160.9 ps against 1190.7 ps. Sign-off extracts with OpenROAD from the DEF,
  with the kit's rules and cut resistances (241,992 segments, 304,082 couplings). This was most of the
  gap.
- Port budgets' reference. The SDC picks its reference register when it is read. The flow read it
  before extraction, so port paths counted from a mean arrival of the estimated tree. Reading it
  after extraction moved the worst port path from +30.8 to +14.2 ps.
- SRAM derate, clock uncertainty and libraries. Both read the same SDC (10% on the typical-only
  SRAM views) and the same SS and FF Liberty files of the RVT and LVT cells; nothing differed here.
- Corners. The flow loads SS and FF in one session and sign-off one corner a session. With the same
  SPEF the two agreed within 0.2 ps on the top, so this made no visible difference here.

Fixes
-----

- Every routed stage (route, ECO, final) writes the DEF, extracts it with OpenROAD as sign-off does,
  reads the SPEF for each corner, and then reads the SDC again. The partition views read the final
  stage's SPEF. Tools README, section Layout, names the step.
- The ECO stage finds each path again before it reads it: with the sign-off numbers it took 106 hold
  cells out at the top, and a path object that still held a removed cell's pin stopped it
  (STA-0104). Partitions now repair to their own setup margin of 10 ps in the ECO stage as well.
- The hand-off's budget table (``make handoff``) measured, on run 14, the top's share at every
  partition pin in each bank position. 276 pin budgets were missed: ``hit_valid`` of ``u_bank3``
  took 680 ps of the 600 ps share, the lane valids 648 ps, the scan ports of ``u_bank0`` 637 ps, the
  read requests of ``chunk_fill`` 604 ps, and every scan and memory path in ``shift`` about 4.6 ns of
  4 ns, because the top's own 4 ns at the die's pins comes on top of the wires across the die. The
  sign-off of the top still passed, since every partition port is registered at its pin. The
  partitions' SDCs now give those groups the worst position's share with about 40 ps of margin, and
  5 ns in ``shift`` (specification, section Partition budgets).

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - router, setup / hold (run 15)
     - sign-off, setup / hold (run 15)
     - sign-off, setup / hold (runs 8 and 14)
   * - ``lookup_bank``
     - +11.5 / +10.0 ps
     - +14.4 / +10.6 ps
     - +42.9 / +12.8 ps
   * - ``chunk_fill``
     - +22.4 / +12.2 ps
     - +22.4 / +12.2 ps
     - +40.4 / +5.2 ps
   * - ``route_lookup``
     - +21.5 / +16.5 ps
     - +21.7 / +16.5 ps
     - +1.8 / +15.9 ps

The partitions lost setup slack to their smaller inside shares. The worst paths at each level are
now port paths into registers whose scan input or data input was padded for the −20 ps minimum.

Worst five setup paths at sign-off (func, SS), in ps.

.. list-table::
   :header-rows: 1

   * - level
     - runs 8 and 14
     - run 15
   * - ``lookup_bank``
     - +42.9 ``fill_data[56]``; +43.2 ``fill_data[46]``; +43.7 ``fill_data[38]``; +45.0
       ``lane0_addr[16]``; +45.2 ``scan_in[2]``, each to its port register
     - +14.4 ``scan_in[6]``; +15.0 ``scan_in[5]``; +15.7 ``scan_in[2]``; +17.9 ``scan_in[3]``; +19.6
       ``scan_in[7]``, each to a fill-buffer register
   * - ``chunk_fill``
     - +40.4 ``u_read.in_flight[28]`` to ``u_merge.usable_count[4]``; +40.6, +41.1, +41.8, +42.5
       ``chunk0_id[1]``, ``[2]``, ``[0]``, ``[5]`` to ``u_input0``
     - +22.4 ``miss0_addr[17]``; +22.5 ``miss1_tenant[5]``; +23.0, +23.4, +24.1 ``mem_rdata[25]``,
       ``[7]``, ``[30]``, each to its port register
   * - ``route_lookup``
     - +1.8 and +3.4 north port to ``u_bank3``; +10.7 ``req0_addr[11]`` to ``req_ready``; +11.2 and
       +11.5 ``res_epoch`` to ``u_invalidate_control.in_flight``
     - +21.7 north port to ``u_bank3``; +30.6 ``req1_addr[11]`` to ``req_ready``; +36.0 and +39.7
       ``req1_valid`` and ``req0_valid`` to the payload gates; +40.5 within ``u_result_return0``

Not checked here
----------------

- The router's own extraction is no longer used in the layout stages, so its disagreement with
  sign-off was not studied further.
- Before routing the flow still times on estimated parasitics: the top read −28.8 ps after the tree
  and −44.7 ps at global route, where the routed layout reads +21.5 ps.
- The budget table's shares count from each partition's reference register as its sign-off SDC reads
  it, which includes the driving cell of its ``clk`` port; they may be about 20 ps off, which the
  margins allow for.
