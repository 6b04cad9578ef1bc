Run 17: partition budgets counted as sign-off counts them, and release 1.0.1
============================================================================

Release 1.0 passed sign-off at every level, but its hand-off stopped on the partition budget table:
31 of ``chunk_fill``'s read-request outputs missed their 640 ps outside share by up to 50.9 ps
(``mem_araddr[36]``). Run 17 finds why, makes the table count as the partitions' own sign-off counts,
closes every budget in every bank position, and kills the last two surviving mutants that had a port
to show them.

Read requests
-------------

We timed ``mem_araddr[36]`` on the run 16 top at FF with sign-off's parasitics (the partition as its
timing view), and again through both netlists.

.. code-block:: text

   142.5 ^ u_chunk_fill/clk (chunk_fill)                    partition clock pin, early
   319.9 v u_chunk_fill/mem_araddr[36] (chunk_fill)         177.4 ps clk to output, derated 0.95
   340.4 v output6411/Y (BUFx2_ASAP7_75t_R)                 port buffer
   398.5 v hold19289/Y (HB1xp67_ASAP7_75t_R)                52.0 ps delay cell
   399.5 v mem_araddr[36] (out)
   301.9 ^ u_result_return0...row_data[30]$_DFF_P_/CLK      the top's reference register (mean arrival)
   305.6   required: +10.0 hold uncertainty, -6.3 reconvergence pessimism, 0 ps minimum outside
    93.9   slack (MET)

The partition's clock pin is set ahead of the top's registers by the partition's own insertion, so its
read-request registers launch close to the top's mean: through both netlists, the launching register
``u_read.mem_araddr[36]`` sees its clock at 254.4 ps at FF, 29 ps before the top's mean arrival (283.6 ps in the top's own timing), and
clock to output plus the port buffer take 100 ps more. Without the delay cell, hold at the die's pin was
93.5 − 52.0 = +41.5 ps at FF and 222.3 − 110.6 = +111.7 ps at SS (the ECO stage's own readings). The 0 ps minimum at
the pin and the 10 ps of uncertainty needed no padding at all.

The cell came from the routed stage of the top. Its hold repair found two scan inputs under the 10 ps
margin and inserted 1,388 cells, because it keeps slack in hand at ends that already meet the margin.
On the die's read-request pins that slack was bought with the partition's share: the cell costs
146 ps at SS, where its output slew is 232 ps.

Fix, at the top where the padding arose: the ECO stage lists the hold cells on the paths from a
partition's outputs to the die's pins, takes each one out where every path through it keeps the routed
hold margin at FF and at SS, and sizes a port buffer that hold repair made a delay cell back to
``BUFx2``. The port's net is kept from the hold repair that follows. The partition needs no change
for this.

On the first relayout the stage took 54 such cells out, all on read requests. On the final top of run 17
the routed stage padded none of these paths, and the stage found nothing to take out. Through both
netlists at FF, ``mem_araddr[36]`` now launches at 288.3 ps, 5.5 ps before the register
that the top's budgets count from in that session, reaches the die's pin 97.7 ps later through the partition's own output buffers and
the top's port buffer, and holds with +82.2 ps.

The table's reference
---------------------

The table compared the top's time at each pin with what the partition's constraints allow there,
counted from the partition's reference register. Two things differed from the partition's own
sign-off. The table chose its reference register again in a router session (same mean arrival, a
different register, early and late up to 1.3 ps apart), and for outputs it took the opposite edges.
Sign-off's report of the same pin in ``chunk_fill`` alone (run 16, its own SDC, SPEF and reference
register) shows the edges it uses:

.. code-block:: text

   SS setup  1182.2 ^ u_merge.g_entry[16].head[0]$_DFF_P_/CLK   reference, late (241.2 after the edge)
             -25.0 clock uncertainty, -640.0 output external delay
              517.2 data required time; arrival 408.0; slack 109.1
   FF hold    117.5 ^ u_merge.g_entry[17].tenant[3]$_DFF_P_/CLK reference, early
             +10.0 clock uncertainty, +20.0 output external delay
              147.5 data required time; arrival 190.5; slack 43.0
   SS setup (input chunk0_addr_low[0])  241.2 reference, late, + 600.0 input external delay

.. list-table::
   :header-rows: 1

   * - ``mem_araddr[36]``, limit at the pin after the partition's clock
     - setup at SS
     - hold at FF
   * - partition's sign-off (required time above)
     - 517.2 ps
     - 147.5 ps
   * - table before (early edge for setup, late for hold, its own register)
     - 479.5 ps
     - 167.8 ps
   * - table now (sign-off's register and edges)
     - 517.1 ps
     - 147.4 ps

The table read every output 37.7 ps too loosely at SS and 20.3 ps at FF. It now reads sign-off's
reference register from sign-off's timing facts for the mode and corner, and stops if that register's
arrival in its own session differs from sign-off's by more than 0.5 ps (new bad-input case
``other-corner-reference``).

Counted so, the run 16 top missed 42 budgets (``mem_araddr[36]`` at −88.6 ps), and each relayout of a
partition brought others up: fills to the far bank (``fill_data`` at ``u_bank3``, 620 ps in a 600 ps
share), ``result0_epoch``, ``mem_rready`` behind a port buffer sized up to a delay cell, the chain ends
of both partitions to the die's scan pins, and the banks' misses. We raised the shares of those groups
where the partition had the inside slack to give (sign-off of run 16: at least 99 ps on ``chunk_fill``'s
fill and result outputs, 81 ps on its read requests, 72 ps on its scan outputs, 44 ps on the banks'
scan outputs, 54 ps on ``hit_valid`` and 104 ps on the misses), and the partitions were laid out again to
the smaller inside shares. The chain ends are bounded in ``func`` only by the partitions' shares, as the
die gives them 50 ps outside, so the top's flow times the die's scan outputs with 200 ps outside
(layout-only constraints). ``chunk_fill``'s routing reserve went from 10% to 5%, as one M3 edge where the
fill engine, merge file and CAM meet was a track over.

Five worst pins of the table, ``func``:

.. list-table::
   :header-rows: 1

   * - table
     - setup at SS, worst five (slack, ps)
     - hold at FF, worst five (slack, ps)
   * - run 16, as counted then
     - ``mem_araddr[36]`` −50.9, ``mem_araddr[4]`` −49.1, ``mem_araddr[23]`` −47.6, ``mem_araddr[27]``
       −47.4, ``mem_araddr[9]`` −46.2 (all ``u_chunk_fill``)
     - ``mem_rdata[87]`` +28.9, ``mem_rdata[70]`` +29.3 (``u_chunk_fill``), ``scan_in[0]`` +29.3
       (``u_bank3``), ``mem_rdata[71]`` +29.5, ``mem_rdata[73]`` +29.5 (``u_chunk_fill``)
   * - run 16, counted as sign-off counts
     - ``mem_araddr[36]`` −88.6, ``mem_araddr[4]`` −86.7, ``mem_araddr[23]`` −85.3, ``mem_araddr[27]``
       −85.0, ``mem_araddr[9]`` −83.8 (all ``u_chunk_fill``)
     - ``mem_arvalid`` +25.9 (``u_chunk_fill``), ``scan_in[0]`` +28.8 (``u_bank3``), ``mem_rdata[87]``
       +29.0, ``mem_araddr[12]`` +29.2, ``mem_rdata[70]`` +29.4 (``u_chunk_fill``)
   * - run 17
     - ``mem_araddr[35]`` +43.0 (``u_chunk_fill``), ``lane0_valid`` +45.9 (``u_bank3``), ``mem_araddr[33]``
       +46.3 (``u_chunk_fill``), ``miss_tenant[3]`` +46.6 (``u_bank3``), ``mem_araddr[30]`` +48.2
       (``u_chunk_fill``)
     - ``hit_addr_low[2]`` +12.5, ``hit_value[8]`` +14.1, ``hit_tenant[6]`` +14.8 (``u_bank2``),
       ``result0_hop[0]`` +14.9, ``result0_hop[4]`` +14.9 (``u_chunk_fill``)

What is left
------------

Each partition is signed off alone with its ``clk`` port driven by the SDC's driving cell, which gives
15.0 ps at the port at SS (12.9 ps early) and a slower edge into the first tree buffer. In the top the
partition's clock pin is driven by the top's partition clock buffer, and the registers inside stand
earlier against that pin than alone. Through both netlists, at the register that sign-off names as the
reference:

.. list-table::
   :header-rows: 1

   * - instance
     - in the top, after its clock pin, early / late (SS)
     - alone (SS)
     - earlier in the top (SS)
     - earlier in the top (FF)
   * - ``u_bank0``
     - 172.5 / 205.5 ps
     - 184.9 / 219.7 ps
     - 12.5 / 14.2 ps
     - 5.8 / 6.6 ps
   * - ``u_bank1``
     - 164.7 / 196.9 ps
     - 184.9 / 219.7 ps
     - 20.2 / 22.8 ps
     - 7.5 / 8.5 ps
   * - ``u_bank2``
     - 172.5 / 205.5 ps
     - 184.9 / 219.7 ps
     - 12.5 / 14.2 ps
     - 5.8 / 6.6 ps
   * - ``u_bank3``
     - 165.1 / 197.2 ps
     - 184.9 / 219.7 ps
     - 19.8 / 22.5 ps
     - 7.8 / 8.8 ps
   * - ``u_chunk_fill``
     - 187.6 / 222.6 ps
     - 207.5 / 245.1 ps
     - 19.9 / 22.5 ps
     - 7.5 / 8.5 ps

The top's side is the arrival at the register through both netlists less the arrival at the
partition's clock pin in the top's own timing (run 17 layouts, the router's extraction); the partition's
side is its sign-off reference as the hand-off's session reads it with sign-off's SPEF.

The table keeps the partition's own reference, so it is conservative by this much for output setup and
input hold, and reads input setup and output hold that much too loosely. Flat timing of both levels
covers the whole paths (``make checks``).

Surviving mutants
-----------------

Both survivors that a port could show now fail a directed case, folded into existing runs (Route lookup
engine: specification, section Test plan; review rows T8 and T9). Each message below is from the run
that the sign-off command's own mutated netlist failed (``+signoff_mutant=N``); without a mutant all
twelve runs pass, in 16.5 s together at the top and 13.5 s at ``chunk_fill``.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - new case
     - design
     - mutant
   * - ``route_lookup`` 1, ``merge_file.sv:194``, ``walk_request`` inverted in the merge stage's
       arbitration
     - ``misses``: six rounds in which both lanes send 60 misses each of three held lines, one bank
       apart, so the merge stage takes a miss in every cycle, while the data of a fourth line is
       released 16 to 21 cycles into the stream; its waiter must be answered within 20 cycles of the beat
     - 9 cycles in every round
     - "a returned line was answered 62 cycles after its beat while the merge stage took a miss every
       cycle, limit 20" (rounds 1 and 4: 62 and 60)
   * - ``chunk_fill`` 30, ``merge_file.sv:476``, the reset of ``inv_send`` lost
     - ``reset_core``: a TENANT command for an idle tenant, its write offered on a ``csr_clk`` edge, meets
       a one-cycle core reset 0 to 36 cycles after the write starts; 32 cold lines of bank 0 must then
       return within 300 cycles
     - 196 cycles at worst (offset 29)
     - "a line of the burst after a one-cycle reset 4 cycles into a command returned after 513 cycles,
       limit 300"

The old sweep began at offset 4 with a write whose start moved with the handshake and the ``csr_clk``
phase, so the reset never met the one cycle in which the command leaves the merge file. In the mutated
netlist the lost reset lets ``inv_send`` take ``inv_process`` during the reset, the fill engine sends
``fill_inv`` a cycle later, and every bank takes the invalidate during its reset walk and walks all
sets for the tenant before acknowledging, about 720 cycles with no installs.

The one survivor left is ``chunk_fill`` 100 (``merge_file.sv:398``, the reset of ``returned[2]``), which
is equivalent (record r14). Sign-off counts on run 17: ``lookup_bank`` 30 of 30 and 20 of 20,
``chunk_fill`` 30 of 30 and 19 of 20, ``route_lookup`` 30 of 30 and 20 of 20.

Sign-off and release
--------------------

Each level was run whole with ``--record`` in the working checkout, the partitions first. The first run
of ``chunk_fill`` failed ``sdc`` alone: its new result share also named the two result credit inputs,
which sign-off's reader refuses where the router and synthesis only left them out. With the ports
filtered, a clean checkout rebuilt the same netlist, layout and views byte for byte, and the run passed.

Release 1.0.1: a fresh clone of ``84af3c7`` with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--release``. The partitions' runs were made on ``84af3c7``; the top's record
arrived as ``a7c16a9``, which adds only the top's rows to ``runs/signoff.csv``, and was pulled into the
clone before its top's run ended, so the top's release run compared its figures with them. Synthesis and
layout in the clone gave the same GDS of every level as the working checkout (equal SHA-256).

.. list-table::
   :header-rows: 1

   * - level
     - release verdict
     - setup / hold
     - IR drop
     - mutants, all / control
     - coverage, lines / branches
   * - ``lookup_bank``
     - SIGNOFF PASS, 29 checks
     - +9.8 / +12.3 ps
     - 0.302%
     - 30 / 20
     - 100 / 99.1%
   * - ``chunk_fill``
     - SIGNOFF PASS, 29 checks
     - +10.8 / +11.9 ps
     - 0.740%
     - 30 / 19
     - 100 / 100%
   * - ``route_lookup``
     - SIGNOFF PASS, 30 checks
     - +40.5 / +14.4 ps
     - 1.51%
     - 30 / 20
     - 99.4 / 99.1%

Against run 16 the partitions gave up inside slack to the wider shares (setup +14.4 to +9.8 ps in the
bank, +22.4 to +10.8 ps in ``chunk_fill``), and the top gained: +21.7 to +40.5 ps at sign-off. The router
reads the top at +10.7 ps, on a chain end to the die's scan pins that its layout-only constraints time with
200 ps outside. Power at TT on the workload: 28.1 / 54.2 / 176.9 mW.

``make checks`` on these layouts (working checkout) passed: scan shift through all 88 chains (longest 293
flops), targets (hold cells 9.05% / 7.78% / 7.47% of cell area, SLVT 0%, channels 11.88 um), the clock
table (insertion 586.8 ps at SS against 595, skew 74.9 ps at SS and 41.0 at FF), and flat timing of both
levels (func setup +26.2 ps at SS, hold +11.9 ps at FF; shift hold +1.3 ps at FF, on the top's own
path from ``u_csr_clock.stretch_count[1]`` to a register-port flop's scan input). The insertion is 38 ps
later than in run 16 and the shift hold 5.6 ps smaller; both still pass.

``make handoff`` passed in the working checkout and in the clone, budget table included (above), and
``make handoff-cases`` passed its 17 bad-input cases in the working checkout, the new one among them:

.. code-block:: text

   case other-corner-reference
   Error: constraints.tcl, 57 the clk arrival at u_fill_buffer.g_entry[0].data[26]$_DFF_P_/CLK is 202.8 ps here and 115.3 ps in sign-off

The clone's ``make signoff`` took 143.8 minutes, with the working checkout's record runs going beside it,
and ended with status 0, its ``make checks`` and the proof with the same figures as above. Of the 58
hand-off files (750.7 MB, ``runs/handoff_listing.txt``, written in the clone), 49 are equal byte for byte
to the working checkout's; the nine SPEF files differ only in their ``*DATE`` line.

Not run: ``make model``.


