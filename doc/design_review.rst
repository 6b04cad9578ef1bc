Design review of the architecture plan
======================================

The plan was checked against concrete failing cases: area and pin counts
against the floorplan, budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each row below keeps a case that
broke the plan as first written, its fix, and the test or run that covers it.
Rows R1 to R10 come from the first review. Rows S1 to S6 come from a review of
the plan with those fixes in, and each of them failed that version.

Tests are testbench runs named by their plusarg: ``+test=workload``,
``latency``, ``misses``, ``errors``, ``invalidate``, ``reset_core``,
``fills``, ``reset_csr``, ``reset_both``, ``tenants`` and ``registers``. The
``invalidate`` run is made with seeds 1 and 2. Rows L1 to L14 were found later,
by the layout, sign-off and hand-off runs, and name the runs of the runs record. Rows T1 to T10 come
from mutants that survived the bench, each a case that no run exercised. Rows P1
and P2 concern the MEM_ERROR flag of release 1.2. Row C1 was found under
sustained chunk traffic, after the design was laid out. The two
Murphi models (the message model and the pipeline model of Route lookup
engine: specification, section Model checking) run with ``make model``, and
``make model-fixes-off`` shows the failing case of each model-checked row
again.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Cold cache, busy lines whose entries are pointers. Line reads take all
       32 merge entries. The first answered waiter needs a chunk read, finds no
       entry and blocks the chunk input, so nothing completes. Reserving two
       waiter slots fails the same way.
     - serious
     - A waiter keeps its slot until its result leaves and parks in the store
       until a chunk entry frees. Line reads take an entry only while more
       than 4 are free. The pipeline model shows that parking is what
       prevents the deadlock (it passes with a reserve of 0), and the reserve
       keeps chunk reads moving under load. Row C1 adds the line turn.
     - pipeline model (deadlock); ``+test=misses`` with a cold cache, pointer
       entries, 40 or more waiters on one line and uncached chunks
   * - R2
     - One result FIFO per source, shared by both lanes in one order. With
       four banks busy both lanes are served 6 cycles in 8, a cap of 1.75
       lookups a cycle, and two-entry queues against 5 to 6 cycle credit
       loops cap it lower.
     - serious
     - One FIFO per source and lane, credits per lane, every credited queue
       as deep as its loop, with the depths derived in the specification.
     - ``+test=workload``, figure ``lookups_per_cycle`` at least 1.8
   * - R3
     - A line whose data has returned but still waits for the fill bus is
       neither in flight nor sent. It follows the invalidate onto the bus and
       is installed after the bank has cleared it, so new lookups hit old
       routes after done.
     - serious
     - Every in-scope merge entry turns stale, returned or not, and the stale
       test is made at install (fill bus, CAM set), not at data return.
     - message model; ``+test=invalidate`` with an invalidate while returned
       lines queue behind fills for other banks
   * - R4
     - Partition ports registered on both sides add two edges each way, so a
       first-level hit takes 7 of its 7 edges and a chunk hit 12 of 12.
     - serious
     - Ports are registered inside the partition only, and the top's centre
       registers cross the channel in one cycle. Latency is 5 and 10 edges.
     - ``+test=latency`` on RTL and netlists, ``first_level_latency`` at most
       7 and ``chunk_latency`` at most 12
   * - R5
     - ``csr_clk`` stopped during a core reset. Released together at power-up,
       the first ``csr_clk`` edge already sees ``csr_rst_n`` high and the
       register port is never reset, and a core reset alone freezes the
       port.
     - serious
     - Both resets are synchronous to ``clk``, and either reset alone leaves
       ``csr_clk`` dividing. The power-up case is fixed as in S3.
     - ``+test=reset_core``, ``+test=reset_csr`` and ``+test=reset_both``,
       each with an access in the first cycle allowed after the reset; the
       four-state check, which ``make checks`` runs, and so ``make signoff``
   * - R6
     - A fixed drain window after a core reset. With 20 chunk bursts in
       flight the old beats outlast any window, since the memory network has
       no latency bound, and a new line read takes old data.
     - serious
     - The in-flight mask survives a core reset. Each abandoned read's beats
       are discarded up to RLAST before its ARID is reused. Only
       ``mem_rst_n`` clears the mask (S4).
     - ``+test=reset_core`` with chunk bursts in flight and abandoned beats
       returned late
   * - R7
     - Tenant enables only in the tenant macro, which no reset clears and no
       hit reads. Unwritten tenants read power-up bits, and a tenant disabled
       with lines cached still gets next hops.
     - serious
     - 256 enable flops in the steering, cleared by the core reset and
       checked for both lanes at acceptance. Disabled lookups never reach a
       bank.
     - ``+test=tenants`` with unwritten tenants after reset and tenants
       disabled while their lines are cached
   * - R8
     - A 0 ps minimum at partition ports cannot absorb the skew the clock plan
       allowed. At FF a path with no added delay holds only while capture is
       at most 20 ps after launch, and the padding would land in the shared
       channels.
     - serious
     - Port registers on both sides of every boundary within ±20 ps at every
       corner, a partition minimum of −20 ps, and short boundary paths padded
       inside a partition or at the top's centre.
     - flat timing script, hold at FF in both modes with all four bank
       positions, and the clock table of each instance; not yet run
   * - R9
     - A tenant's base or default changes while an old-epoch lookup holds an
       old pointer, and its chunk miss reads through the new base.
     - moderate
     - Host rule: change base and default only while the tenant is disabled,
       after a TENANT invalidate has reported done, then enable it.
     - ``+test=invalidate``, moving a tenant's base and default by the rule in
       mid-traffic
   * - R10
     - The platform's SRAM models OR a write into the old row and read
       unknown when not enabled, and ``fakeram7_64x28`` has none, so tag walks
       and installs cannot be verified.
     - moderate
     - Own models for each macro type (plain write, unknown until written),
       and a stage that can stall registers its read data.
     - every testbench run on RTL and both netlists with those models; the
       four-state check, which ``make checks`` runs, and so ``make signoff``
   * - S1
     - A tenant is moved to new tables. An old-epoch lookup still queued in a
       bank when the TENANT invalidate reaches the fill engine misses after
       the bank cleared its tags, allocates a fresh merge entry, reads
       through the old base and installs an old-table line that outlives
       done.
     - serious
     - A miss from an old-epoch lookup allocates its entry stale: the data
       answers its waiters and is never installed. The host needs no second
       invalidate.
     - message model (tenant move); ``+test=invalidate`` with lookups queued
       behind a tenant walk
   * - S2
     - All 64 waiter slots are held by line waiters whose entries are
       pointers, and a pointer from a bank hit misses in the chunk stage. It
       finds no slot and blocks the chunk input that the held waiters need,
       so nothing moves.
     - serious
     - A pointer from the top enters the chunk pipeline only with a waiter
       slot reserved for it. Waiters that hold slots replay through their own
       input, which such pointers cannot block.
     - pipeline model (deadlock); ``+test=misses`` with the waiter store full
       of pointer-line waiters while hits return pointers
   * - S3
     - With both resets low the gate was held open, so the host's AXI4-Lite
       clock ran at 941 ps, twice its rate.
     - serious
     - The gate is never held open in ``func``. While both resets are low the
       divider's phase is held and ``csr_clk`` stops. The register port's
       reset lasts 4 ``csr_clk`` edges after ``csr_rst_n`` rises.
     - ``+test=reset_both`` (power-up and both resets together, ``csr_clk``
       period checked); ``+test=reset_csr``
   * - S4
     - Overlapping ``rst_n`` and ``csr_rst_n`` cleared the in-flight ARID mask
       while the memory network still owed data, so a reused ARID took an old
       beat.
     - serious
     - New input ``mem_rst_n``, the memory network's own AXI reset on
       ``clk`` at the south edge, is the only reset of the mask. Overlapping
       block resets leave it intact.
     - ``+test=reset_both`` with both resets together and reads in flight,
       memory network not reset
   * - S5
     - A core reset dropped ``mem_arvalid`` on an AR that had not been
       accepted, against the AXI rule.
     - serious
     - The AR register (valid and payload) is reset only by ``mem_rst_n``,
       held until accepted, its mask bit set, and its data discarded as an
       abandoned read.
     - ``+test=reset_core`` with an AR held by ``mem_arready`` low across the
       reset
   * - S6
     - A chunk miss reaches the merge file in the cycle the same chunk's read
       installs. It allocates a new read, the chunk ends up in two slots, and
       later lookups match two CAM entries.
     - serious
     - When a chunk miss allocates an entry the CAM is checked again, an
       install in that cycle included. On a match the lookup returns to the
       chunk stage.
     - pipeline model (double CAM match); ``+test=misses``
   * - L1
     - Layout of the top, first placement. The functional constraints gave the
       scan ports the 470 ps south budget, and the chain ends of ``u_bank0``
       are 630 um from the east pins, so placement read -410.7 ps.
     - moderate
     - The test controller samples the scan outputs only in shift mode, so the
       scan ports take a 50 ps outside share in func mode and 4 ns in shift.
     - runs 3 and 10; ``signoff run --early``
   * - L2
     - Layout of the top. The tenant-enable select ran from the request pins
       to the bank lane valids in the input cycle, and the enable flops were
       placed in the west column, so the path missed by 87 ps.
     - moderate
     - The request is registered at edge 0, and the enable bit, decoded
       one-hot from the registered tenant, gates the lane valids in the next
       cycle. Latency is unchanged.
     - runs 3 and 10; ``+test=latency``, ``+test=tenants``
   * - L3
     - Layout of the top, first global route. Every horizontal top wire runs
       in the channels, and at the centre of the north channel the buses to
       the west banks meet the top's own result return: 26,118 overflow, and
       repair buffered 16,667 nets against crosstalk.
     - serious
     - Crosstalk buffering off at the top (no limit asks for it), channels of
       44 rows (11.88 um), a soft blockage at the north centre and a 10%
       routing reserve: no overflow, no routing violation.
     - runs 9 and 10
   * - L4
     - Sign-off of the top. The constant AXI4 read attributes came from
       ``chunk_fill``, whose timing view has no arc to a constant pin, so the
       top's ``mem_arburst``, ``mem_arcache``, ``mem_arprot`` and
       ``mem_arlen[7:5]`` had no timed driver.
     - minor
     - The top drives these fields from its own ties.
     - top sign-off, check constrained
   * - L5
     - Sign-off of the top. The GDS merge placed the two mirrored banks
       (``u_bank2``, ``u_bank3``, orientation FN) one width west of their
       places, over ``chunk_fill``.
     - serious
     - The merge sets each block instance from its DEF place, orientation and
       LEF size.
     - run 11 sign-off, checks lvs and drc; lvs passed from run 12
   * - L6
     - Sign-off of the top. In ``shift`` the register port's inputs are
       driven on ``clk`` with a minimum of 0 from the mean arrival, which the
       layout flow, timing ``func`` alone, never saw: hold -16.6 ps at FF.
     - minor
     - A layout-only constraint file gives hold repair that minimum.
     - run 11 sign-off, check slack; passed from run 12
   * - L7
     - Sign-off of the top. Static drop 2.23% against 2%: a block's current
       enters its M6 pins at its centre, 2.08 um from the nearest M7 VDD strap.
     - minor
     - The M7 straps keep pitch and width, laid out so that a VDD strap
       crosses ``chunk_fill``'s centre, and M8 takes the pitch of M7.
     - run 11 sign-off, check ir; run 13 still read 2.13% on VSS, run 14
       passed
   * - L8
     - Sign-off of the top. Hold repair on the global routes' view of the tree
       over-padded ``mem_rst_n``, which then missed setup by 4.8 ps.
     - minor
     - An ECO stage on the routed database takes hold cells out of paths
       under the setup margin where hold keeps its routed margin.
     - run 11 sign-off, check slack; passed from run 12
   * - L9
     - Sign-off of the top. The limits bind each key to the first entry that
       sets it, so ``csr_rst_n`` took the pin reference of the AXI4-Lite
       entry. Sign-off asked for a minimum of 0 at the ``clk`` pin, which
       contradicts the requirements' budget from the mean arrival.
     - minor
     - None in the design. The corrected limits name the mean arrival for
       the ``clk`` and lane ports, and ``csr_rst_n`` is held to [0, 470] ps
       from it.
     - run 14 sign-off, check sdc: open on runs 11 to 14, passed with the
       corrected limits

   * - L10
     - Sign-off of the top, run 14. The router read the worst setup path at
       +20.5 ps and sign-off at +1.8 ps, so repair and the ECO stage judged a
       margin that was not there. The router's own extraction had no coupling
       capacitance and faster clock branches, and the flow read the SDC before
       extraction, so port budgets counted from an estimated tree.
     - moderate
     - The routed stages extract with OpenROAD as sign-off does and read the
       SDC after the SPEF. Flow and sign-off now agree within 3 ps at every
       level.
     - run 15 (record r15), check slack
   * - L11
     - Hand-off of run 14. The partitions' 600 ps budgets were missed by up to
       80 ps in some bank positions (``hit_valid`` of ``u_bank3``), and every
       scan and memory budget in ``shift`` by about 0.6 ns, while the top
       passed because every partition port is registered at its pin.
     - moderate
     - The port groups that need it take the worst position's share with
       margin, up to 720 ps, and 5 ns in ``shift``. The partitions are closed
       to the smaller inside share.
     - run 15, ``make handoff`` budget table in all four positions
   * - L12
     - Sign-off of the top, run 15. 45 pins of the ``scan_en`` tree were over
       the 0.32 ns slew limit in both modes, where the router read none: case
       analysis holds ``scan_en`` in the flow's SDC, and the router then reads
       the tree as if nothing switched on it.
     - moderate
     - The ECO stage judges and repairs slew and load with the case analysis
       on ``scan_en`` lifted.
     - run 16 (record r16), check electrical
   * - L13
     - Hand-off of run 16. ``chunk_fill``'s read-request outputs miss their
       640 ps share by up to 50.9 ps, because the top pads their hold with a
       delay cell between each port buffer and the die pin.
     - minor
     - They needed no padding: without the cell, hold at the die's pin was
       about 41 ps at FF. The routed stage's hold repair keeps slack in hand at
       ends that meet its margin. The ECO stage now takes such cells out of the
       paths from a partition's outputs to the die's pins, and sizes a port
       buffer back from a delay cell, wherever hold keeps the routed margin.
     - run 17 (record r17), ``make handoff`` budget table
   * - L14
     - Hand-off of run 16. The budget table compared outputs with the
       reference register's early arrival for setup and its late arrival for
       hold, the opposite of the partition's own sign-off, so it read every
       output's share 37.7 ps (SS) and 20.3 ps (FF) too loosely. Counted as
       sign-off counts, 42 pins missed, among them fills to the far bank,
       results, chain ends and read requests.
     - moderate
     - The table takes sign-off's reference register and edges, and stops if
       its arrival differs from sign-off's. The port groups that needed it got
       a wider share, where the partition had the inside slack, and the top's
       flow times the die's scan outputs with 200 ps outside so that the chain
       ends stay inside the partitions' shares.
     - run 17 (record r17), ``make handoff`` and ``make handoff-cases``
   * - T1
     - Mutant of ``bank_issue`` (work turn). The specification gave install
       and invalidate work strict priority over lookups, but the design
       alternates work and lookups, and the two lanes, when both wait. No run
       looked at the order.
     - minor
     - The specification states the turns and their bounds. The design stays
       as it is.
     - ``+test=workload`` (all to bank 2, lane shares and result latency
       bounds) and ``+test=registers`` (a tag walk with lookups waiting)
   * - T2
     - Mutant of ``top_tenant_table``. A register access and a fill-engine read
       of the tenant table in one cycle was neither specified nor tested.
     - minor
     - The fill-engine read wins, returns the entry as it was, and the register
       access goes first in the next cycle.
     - ``+test=tenants``, register accesses 0 to 15 cycles after miss bursts,
       answer latency checked
   * - T3
     - Mutants of ``top_register_port`` and ``top_csr_clock``. The bench sent
       AW and W together only, and checked that the port's reset ends, not
       when.
     - minor
     - The interface states the accepted orders and the exact ready edge after
       a register-port reset.
     - every run (holding rule and reset length); ``+test=registers`` (both
       orders, back to back); ``+test=reset_csr``
   * - T4
     - Mutants of ``bank_result`` (victim pointer), ``top_round_robin`` and
       ``bank_engine``. The victim order, the result return's service order
       and an install that falls due during a tag walk were not checked.
     - minor
     - The specification states the victim order, the arbiters' order and
       bounds, and that an install keeps its fill-buffer entry.
     - ``+test=latency`` (no reads after four installs into a full set, a
       100-cycle result bound), ``+test=registers`` (lines installed during a
       tag walk looked up again)

   * - T5
     - Mutant of ``merge_file`` (``joinable``). The specification said that a
       miss may join an entry whose data has returned and is answered from
       it; the design never joins such an entry, and a design that did would
       lose the waiter once the entry's walk is over. No run had a miss
       arrive in that window.
     - moderate
     - The specification states the design's rule: a returned entry is not
       joined, and the miss reads the line or chunk again.
     - ``+test=errors`` (a failed chunk looked up every four cycles from its
       last beats) and ``+test=fills``
   * - T6
     - Mutants of ``chunk_cam`` (recheck) and ``chunk_stage`` (replay). Two
       tenants one bit apart with the same pointers, and a replayed lookup
       meeting a new one on a macro, were not exercised.
     - minor
     - The specification states that the recheck compares the whole tenant
       and pointer key and how the lanes take turns on a macro.
     - ``+test=misses``
   * - T7
     - Mutant of ``fill_read_master``. No ARID was in flight across a core
       reset with idle cycles after it, so a read master that freed an ARID
       on a beat without valid went unseen.
     - minor
     - The specification states that only a taken beat with RLAST frees an
       ARID. The test memory drives random RID, RDATA, RRESP and RLAST while
       RVALID is low in every run.
     - ``+test=reset_core`` (24 held reads abandoned, 8 new misses)
   * - T8
     - Mutant of ``merge_file`` (``walk_request`` in the arbitration of the
       waiter store's port). No run kept the merge stage taking a miss in
       every cycle while a returned line's waiters had to be walked, so a walk
       that lost the port for as long as misses came went unseen.
     - minor
     - The specification bounds the walk's first answer at the ports: within
       20 cycles of the line's beat while a miss arrives in every cycle and no
       other returned read waits ahead of the line in the return queue.
     - ``+test=misses`` (six rounds, the line's data released one cycle later
       in each)
   * - T9
     - Mutant of ``merge_file`` (the reset of ``inv_send``). No run put a
       one-cycle core reset into the cycle in which a command goes out, so a
       command that survived the reset as a stray invalidate went unseen.
     - minor
     - The case offers the command on a ``csr_clk`` edge and moves the reset
       through every cycle of it, then bounds a burst of installs.
     - ``+test=reset_core`` (offsets 0 to 36, a 32-line burst within 300
       cycles)
   * - T10
     - Mutant of ``chunk_cam`` (the CAM check at allocation never hits). With
       the line turn, the line misses that waited at the start of the
       ``misses`` case of sixteen chunks parked the chunk misses, and no run
       brought a chunk miss to the allocation check while its chunk installed.
     - serious
     - The specification requires the check (Merge file and waiters), and the
       pipeline model shows the double CAM match without it.
     - ``+test=misses`` (the sixteen chunks invalidated and met again with
       their lines cached)
   * - P1
     - MEM_ERROR in release 1.2. If the command's start strobe is registered
       on its way to the flag beside the south AXI4 pins and the set is not,
       set and clear meet at the flag in different cycles. An error beat
       taken with the command's acceptance then reads 0 after it. A strobe
       held for a whole csr_clk cycle clears a later beat too.
     - serious
     - The acceptance cycle is the clk cycle in which the register file
       starts the command, and the clear is a pulse of one clk cycle. Set and
       clear are each registered once, so both meet at the flag in the same
       cycle, where the set wins.
     - ``+test=registers`` (one error beat at each edge from A-3 to A+3 of
       the acceptance edge, on both csr_clk phases); gate-level simulation of
       the routed netlist, since sign-off's gatesim runs every bench run on
       the final netlist
   * - P2
     - MEM_ERROR in release 1.2. A core reset alone does not leave the flag
       clear. The read master takes and discards the beats of abandoned
       reads up to RLAST after the reset, and an error beat among them sets
       the flag again.
     - moderate
     - The interface states that such beats set the flag (Route lookup
       engine: interface, section Register map). The top cannot tell them
       apart, and ``chunk_fill`` does not change in a metal-only release.
     - ``+test=reset_core`` (a core reset inside a 32-beat burst of error
       beats, the first read after it and the first abandoned beat taken)
   * - C1
     - Lookups need more chunks than the chunk store holds, and both lanes
       send one in every cycle. Chunk misses take every merge entry that
       frees, so the free count never reaches the line reserve, and a line
       miss waits at the head of its bank's miss queue for as long as the
       traffic lasts. Holding every chunk read back while a line miss waits
       ends that, but deadlocks once chunk waiters hold every waiter slot.
     - serious
     - A bank miss that waits for entries with a waiter slot spare takes the
       line turn once a chunk read has taken an entry since the last bank
       grant. Chunk misses then park instead of allocating until a bank miss
       is granted. Pointers from the top leave a slot spare, so the turn
       keeps one (Route lookup engine: specification, sections Merge file
       and waiters and Deadlock rules).
     - pipeline model (no bank miss passed over by two chunk reads, and
       deadlock); ``+test=chunk_flood``
   * - Q1
     - Power recovery of release 1.3. A new clock gate drops a synchronous
       reset: a register that changes only on a write strobe, gated by that
       strobe, gets no edge in a core reset alone, and keeps a stale value
       (a disabled tenant's enable, or a write response held through a
       register port reset).
     - serious
     - A gated register with a synchronous reset has its domain's reset in
       the gate's enable (specification, section Power). Release 1.3 adds no
       register gate: its new gates clock the SRAM macros, which have no
       reset, by the macro's own read or write enable, and open in shift.
     - ``+test=reset_core``, ``+test=reset_csr`` and ``+test=reset_both``
       (each reset alone, in mid-traffic, and an access in the first cycle
       after) on the release 1.3 RTL at every level (run 23); on the
       partitions' routed netlists through sign-off's gatesim (run 23); the
       top's routed netlist is not yet signed off
   * - Q2
     - Power recovery of release 1.3. Gating a partition's port register
       moves its capture clock ahead of the budget: the gate's clock is
       earlier than the leaf by the depth of the subtree below it, and the
       inside share of the input budget shrinks by that much.
     - serious
     - Port registers of the partitions and the top's boundary registers stay
       ungated, or are gated at their leaf with the gate's earlier clock
       counted in the budget table. Release 1.3 gates none of them.
     - The partition budget table of ``make handoff`` in every bank position
       and the flat timing check of both levels, both met on main's layouts of
       run 24 (record r24)
   * - Q3
     - Area recovery under a fixed outline moves the ratio targets: fewer
       cells lower the utilization below the starting 54% and 52%, and a 5%
       hold-cell share of a smaller cell area asks for a larger cut than
       intended.
     - moderate
     - The outline stays; the starting utilization is that of release 1.2's
       cells, and the recovered area is reported as white space beside it.
       The bank's hold-cell target is an area, at most 5% of release 1.2's
       bank cell area (115.6 um²).
     - The targets check (``hold_cell_area`` against release 1.2's areas,
       utilization of the function's cells and white space beside release
       1.2's cell area) and the README's table (run 23: the bank's target
       missed by 2.6 um²)
   * - Q5
     - A spare flip-flop's nearest leaf net may lie behind a clock gate with
       a low enable rate, so a later metal-only fix that uses it stops
       clocking in all-hit traffic.
     - moderate
     - Every island keeps an ungated leaf net within reach, and a change
       that uses a spare flip-flop joins the nearest ungated leaf
       (Route lookup engine: integration notes, section Spare cells).
     - The hand-off's spare listing names the nearest register clock pin on
       an ungated leaf for every island, with its distance
       (``nearest_ungated_leaf``, ``leaf_distance_um``); the script was run
       on release 1.2's top, and ``make handoff`` on release 1.3 is not yet
       run (record r23)

Recomputed and found sound: starting utilization (bank 54%, ``chunk_fill``
52% at about 0.13 um² a cell), the outline of about 740 × 123 um at 6:1, macro
fit and orientation, pin counts per edge, the SRAM read stage at about 0.8 ns
of 941 ps (estimate), insertion of about 450 to 500 ps, the top's port budgets,
the 1% and 2% IR split and about 70 scan chains. The channels beside
``chunk_fill`` carry up to about 290 wires against about 330 usable tracks,
which the first global route must confirm.

The first synthesis and placement have since replaced three of these
estimates (Route lookup engine: specification, sections Floorplan and Scan).
The die is 715.4 × 125.3 um with 11.88 um channels and there are 88 scan
chains. The channel count was not sound: row L3 gives the overflow that the
first global route of the top found and its fix.
