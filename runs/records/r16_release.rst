Run 16: the scan_en tree's slew, and release 1.0 from a fresh clone
===================================================================

The whole sign-off of the run 15 top failed one check, ``electrical``: 45 pins over the 0.32 ns slew
limit at SS in both modes, the worst ``load_slew13271/A`` at 0.377 ns. All of them lie on the ``scan_en``
tree (its buffers and the SE pins of the top's scan flops and clock gates). The router read 0 violations
on the same layout.

.. code-block:: text

   fail slew/func/SS: 45 pins over; worst load_slew13271/A 0.3774 ns (at most 0.32), rebuffer15/A 0.3544 ns (at most 0.32)
   fail slew/shift/SS: 45 pins over; worst load_slew13271/A 0.3774 ns (at most 0.32), rebuffer15/A 0.3544 ns (at most 0.32)

Cause: the flow's SDC holds ``scan_en`` at 0 by case analysis, and the router then times the tree's nets
as if nothing switched on them. It read 0.209 ns at ``load_slew13271/A`` and 0.038 ns at an SE pin that
sign-off reads at 0.336 ns. Its design repair also leaves the nets of a port under case analysis alone.
Sign-off checks slew on the tree in both modes. With the case analysis lifted, the router read the same
violations as sign-off (0.378 ns at the same pin).

Fix: the ECO stage on the routed database judges slew and load with the case analysis on ``scan_en``
lifted and, where anything is over, runs design repair the same way before the changed nets are routed
again. On the top it found 44 violations and left none. The partitions had none, and their layouts came
out unchanged, byte for byte.

.. list-table::
   :header-rows: 1

   * - top
     - run 15
     - run 16
   * - sign-off ``electrical``
     - 45 pins over the slew limit
     - pass
   * - setup / hold at sign-off
     - +21.7 / +16.5 ps
     - +21.7 / +16.5 ps
   * - cells, cell area
     - 19,844, 3,064.0 um²
     - 19,846, 3,064.1 um²

Release
-------

Release 1.0 is commit ``2931c06``. A fresh clone with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--release`` and then ``make -k handoff``. The clone was made at ``b7dc55a`` and
moved to ``2931c06``, which adds only the top's recorded figures to ``runs/signoff.csv``, while the top's run
was going and before its record check. Synthesis and layout in that clone
gave the same GDS of every level as the working checkout (equal SHA-256), and each level's run gave
SIGNOFF PASS with the record check comparing its figures with ``runs/signoff.csv``. The top's figures
there come from a whole run with ``--record`` on the same layout in the working checkout.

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
     - +14.4 / +10.6 ps
     - 0.265%
     - 30 / 20
     - 100 / 99.1%
   * - ``chunk_fill``
     - SIGNOFF PASS, 29 checks
     - +22.4 / +12.2 ps
     - 0.740%
     - 29 / 19
     - 100 / 100%
   * - ``route_lookup``
     - SIGNOFF PASS, 30 checks
     - +21.7 / +16.5 ps
     - 1.52% (VSS)
     - 29 / 20
     - 99.1 / 98.8%

The top's whole run without ``--release`` in the working checkout, on the same layout, gave the same
verdict and figures except power (177.1 mW there, 176.8 mW in the release run). The partitions' whole runs
there (run 15) were made on the same GDS but before the last bench cases, and caught fewer mutants (bank
30 / 18, ``chunk_fill`` 27 / 18).

Clean checkout
--------------

``make signoff`` in the clone took 126.7 minutes and ended with status 0: the three release runs above,
then ``make checks`` (scan shift through all 88 chains, targets, clock table with 548.7 ps of insertion and
90.4 ps of skew at SS, flat timing with +20.9 ps setup and +6.9 ps shift hold at FF) and the proof behind
the timing exception. Every figure matched the working checkout's.

``make -k handoff`` in the clone wrote every view and then stopped on the partition budget table, with the
same 31 misses as in the working checkout (``chunk_fill``'s read requests, worst −50.9 ps). The Liberty,
SDC, LEF, pin, netlist, GDS and clock files of the two hand-offs are equal byte for byte (46 files), and the
SPEF files have equal sizes. The Makefile of that commit then deleted the budget tables, because the
table's rule failed; the rule now keeps them and ``make handoff`` fails afterwards.

Not run: the clone's hand-off listing (its ``make handoff`` stopped before it), and ``make model``.
