Route lookup engine: integration notes
======================================

``route_lookup`` is one IPv4 route lookup engine, one per 2 × 400 Gb/s complex
of the DPU. It is a strip in ASAP7, 714.8 × 125.3 um as routed (run 19),
placed between the packet cluster to the north and the memory network to the
south, and it runs at 1.0625 GHz. It holds four hardened ``lookup_bank``
partitions and one ``chunk_fill`` partition in a row, 31 SRAM macros in all,
and routes to M7 with its power grid on M8 and M9. These notes cover what the
chip needs in order to place, clock, reset, power and drive it. The ports and
registers are specified in Route lookup engine: interface, and the design in
Route lookup engine: specification.


Outline and pins
----------------

.. figure:: ../runs/route_lookup_pins.png

   The routed top (run 19) with its partitions and SRAM, and each pin group
   with its pin count, drawn by ``make pin-map`` from the routed DEF.

The partitions stand 12.96 um above the south die edge. ``u_bank2`` and
``u_bank3`` are mirrored (MY), so their pin order along an edge is reversed
against the abstract.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - instance
     - master
     - orientation
     - x (um)
     - width (um)
   * - ``u_bank0``
     - ``lookup_bank``
     - R0
     - 41.42
     - 114.05
   * - ``u_bank1``
     - ``lookup_bank``
     - R0
     - 159.79
     - 114.05
   * - ``u_chunk_fill``
     - ``chunk_fill``
     - R0
     - 278.16
     - 190.24
   * - ``u_bank2``
     - ``lookup_bank``
     - MY
     - 472.75
     - 114.05
   * - ``u_bank3``
     - ``lookup_bank``
     - MY
     - 591.12
     - 114.05

Signal pins sit on M5 on the north and south edges and on M4 on the west and
east edges: 150 north (request and result lanes, centred at x 298 to 405 um),
208 south (``clk``, ``rst_n``, ``mem_rst_n`` and the AXI4 read master, under
``chunk_fill``), 114 west (``csr_clk`` and the register port) and 177 east
(scan). The order of every pin with its layer and coordinate is in the
hand-off (``pins/route_lookup_pins.csv``).


Ports and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 42 18 30

   * - edge
     - ports
     - budget (func)
     - counted from
   * - north
     - two request lanes ``req0_*``, ``req1_*`` (valid/ready, tenant 8,
       address 32, ID 8) and two result lanes ``res0_*``, ``res1_*`` (valid,
       ID 8, hop 14, status 2), centred
     - 380 ps
     - mean ``clk`` arrival at the registers
   * - south
     - ``clk`` at mid-edge, ``rst_n``, ``mem_rst_n``, AXI4 read master
       ``mem_ar*`` (address 40, ID 5) and ``mem_r*`` (data 128)
     - 470 ps
     - mean ``clk`` arrival
   * - west
     - ``csr_clk`` (out), ``csr_rst_n``, AXI4-Lite ``csr_*`` (data 32,
       address 12)
     - 940 ps; ``csr_rst_n`` 470 ps on ``clk``
     - ``csr_clk`` at its pin
   * - east
     - ``scan_en``, ``scan_in[87:0]``, ``scan_out[87:0]``
     - 50 ps; 4 ns in ``shift``
     - mean ``clk`` arrival

Every minimum (hold) budget is 0 ps. The budgets assume a
``BUFx4_ASAP7_75t_R`` driver and a 10 fF load at each port. The scan ports
take only 50 ps outside in ``func`` and leave the rest of the cycle to the
block, because the test controller samples ``scan_out`` only in shift.
The result lanes have no ready: the packet cluster takes every result and never
reuses an ID that is in flight on the same lane. The AXI4 master keeps one read
per ARID, holds an AR stable until it is accepted and takes interleaved read
data. It never writes.


Partition budgets
~~~~~~~~~~~~~~~~~

Each partition is signed off alone with an outside share of every boundary
path left to the top and a minimum of −20 ps, both counted from the
partition's own mean clock arrival, with 25 ps of setup and 10 ps of hold
uncertainty. The share is 600 ps in ``func``, raised for the port groups that
the top needs it for in some bank position: the banks' ``hit_valid`` 760 ps,
their other ``hit_*`` outputs and their ``scan_out`` 720 ps, their lane valids
and ``scan_in`` 680 ps and their ``miss_*`` outputs 640 ps, and
``chunk_fill``'s ``fill_*`` outputs 700 ps, read requests and ``scan_out``
680 ps, result outputs 660 ps and tenant inputs 640 ps. In ``shift`` it is
5 ns (Route lookup engine: specification, section Partition budgets).

``make handoff`` checks these budgets against the routed top in every
position of the partition. For each pin it takes the top's data arrival (an
input) or required time (an output) relative to the instance's clock, and
compares it with what the partition's own sign-off allows or promises there:
it counts from the register that sign-off names as the reference, with that
register's late arrival for setup and its early arrival for hold, and stops
if its arrival differs from sign-off's. Setup is read at SS and hold at FF,
with sign-off's parasitics.

The partition alone gives its ``clk`` port the ``BUFx4_ASAP7_75t_R`` that
drives its clock pin in the top as driving cell, with the transition at that
cell's input between 7 and 13 ps at SS and between 3.5 and 6.5 ps at FF. The
timer adds to such a port only the cell's delay beyond its delay with no
load, so the partition's times count from the cell's input plus that no-load
delay. The table counts the instance's clock in the top from the same point:
the arrival at the pin buffer's input plus the buffer's no-load delay at the
transition found there (27 to 31 ps at SS, 14 to 16 ps at FF). The
partitions' reference registers then read 0.8 to 2.1 ps later in the top
than alone, and every pin buffer's input edge lies within those bounds (flat
timing, run 19). On run 19:

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 12 12 12 12 12

   * - partition, mode
     - check
     - worst (ps)
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
     - ``u_chunk_fill``
   * - ``lookup_bank``, ``func``
     - setup
     - +13.0
     - +13.0
     - +93.1
     - +38.2
     - +17.5
     -
   * - ``lookup_bank``, ``func``
     - hold
     - +3.4
     - +28.0
     - +18.9
     - +3.4
     - +31.0
     -
   * - ``chunk_fill``, ``func``
     - setup
     - +29.9
     -
     -
     -
     -
     - +29.9
   * - ``chunk_fill``, ``func``
     - hold
     - +22.6
     -
     -
     -
     -
     - +22.6
   * - ``lookup_bank``, ``shift``
     - setup
     - +431.3
     - +431.3
     - +456.1
     - +677.9
     - +843.7
     -
   * - ``chunk_fill``, ``shift``
     - setup
     - +490.6
     -
     -
     -
     -
     - +490.6

Every budget holds in every position, in ``shift`` with the hold figures of
``func``. The 12 constant AXI4 attribute outputs of ``chunk_fill`` and every
``scan_en`` pin carry no timed path. The tightest pin is the hold of the
bank output ``hit_value[2]`` at ``u_bank2``, with 3.4 ps; flat timing of both
levels covers the whole paths (hold +12.1 ps at FF).


Clocks
------

``clk`` enters at the middle of the south edge and has a period of 941 ps
(10 ns in ``shift``). The block owns its tree from that pin. The chip's tree
must deliver ``clk`` to the pin. From there the latest arrival at any register
of either level is 572.5 ps at SS and 347.5 ps at FF, against a limit of
595 ps, and the skew across both levels is 127.6 ps at SS and 88.4 ps at FF,
against 100 ps, so it is missed at SS (clock table, run 26). The latest sink
is in ``chunk_fill`` (572.5 ps at SS) and the earliest are the banks' gated
SRAMs (444.9 ps at SS); the top's own registers reach 562.5 ps at SS. Each partition's clock pin is
reached at the top's mean register arrival less the partition's own mean
latency (``chunk_fill`` 15 ps later on purpose, for its early SRAMs):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - instance
     - pin at SS (ps)
     - target at SS
     - pin at FF (ps)
     - target at FF
   * - ``u_bank0`` to ``u_bank3``
     - 301.1 to 306.9
     - 308.0
     - 182.5 to 193.2
     - 192.8
   * - ``u_chunk_fill``
     - 316.1
     - 292.6
     - 181.1
     - 184.6

Each partition clock pin is driven by a ``BUFx4_ASAP7_75t_R`` at the pin, fed
by a delay buffer that drives nothing else, so that the transition at its
input stays within the bounds that the partition's constraints assume.

``csr_clk`` is divided from ``clk`` inside the block and leaves on the west
edge for the host side of AXI4-Lite. Its period is 1882 ps, it rises on every
other rising edge of ``clk``, and it is high for one high phase of ``clk``, a
duty cycle of 25%. It leaves the pin about 457 ps after ``clk`` at SS and
280 ps at FF (the top's timing view of run 19, at the smallest load and input slew), and
its registers inside are reached at most 506.4 ps after ``clk`` at SS (run 19). The host logic must
use only its rising edge. The AXI4-Lite budgets count from this pin. In
``shift`` it equals ``clk``. It stops low while ``rst_n`` and ``csr_rst_n`` are
both low, and it keeps running through a reset of either alone. The top's
Liberty view models the pin as a delay from ``clk`` only, so the chip's
constraints must declare it a generated clock (edges 1, 2 and 5 of ``clk``),
as the block's own SDC does.

Nothing in the block is asynchronous, and it needs no clock but ``clk``.


Resets and power-up
-------------------

All three resets are synchronous to ``clk``, active low, and driven by the
chip's reset controller on ``clk``.

- ``rst_n`` resets the core, ``csr_rst_n`` the register port, and
  ``mem_rst_n`` only the read master's in-flight mask, its AR register and its
  read data register.
- ``mem_rst_n`` is the memory network's own AXI reset. Assert it together with
  the memory network's reset, and only while ``rst_n`` is low.
- Hold ``rst_n`` and ``csr_rst_n`` low for at least 4 cycles.

At power-up we assert ``rst_n``, ``csr_rst_n`` and ``mem_rst_n`` together with
the memory network's reset, while ``clk`` runs, and release them. ``mem_rst_n``
may be released first, and ``rst_n`` and ``csr_rst_n`` in either order or
together. From the eighth ``clk`` edge of the reset every control output is
known and low.

After ``rst_n`` rises each bank clears its tags, which takes about 264 cycles.
``req*_ready`` stays low until then, and STATUS.READY reads 1 afterwards. The
host then writes each tenant's table entry, enables the tenants and may send
lookups. A core reset clears the enables, so the host enables the tenants
again after every core reset. The tenant table keeps its contents.

A core reset alone loses every lookup in flight. Results sampled at R and R+1,
where R is the first edge that samples ``rst_n`` low, are valid. The register
port keeps running, with its readies low while the core is in reset. A reset
of the register port alone leaves lookups and a running invalidate
undisturbed.


Power
-----

The block's supply pins are its M9 straps, 41 for ``VDD`` and 41 for ``VSS``,
1.6 um wide and running north to south over the whole die, ``VDD`` at a pitch
of 17.28 um and ``VSS`` between them. The chip's bumps or its own M9 and
higher layers must join every strap. Below them the block has M8 straps at a
pitch of 8.64 um, M7 straps at 8.64 um and the partitions' M6 straps. The
static drop limit of 3% a rail is split into 2% for the top and 1% inside
each partition, and sign-off read 1.51% (``VSS``) and 0.75% (``VDD``) at the
top with one source point on each strap, and at most 0.74% inside a partition
(run 19). The coordinates of every
supply pin are in ``pins/route_lookup_supply.csv``.


Host update rules
-----------------

The engine caches both table levels, and its invalidates keep every lookup on
one version of the tables only while the host follows these procedures. The
rules are given in Route lookup engine: specification, section Host update
rules.

To change an entry, write it in memory, wait until the write is complete, then
invalidate it: LINE for a first-level entry (INV_ARG holds address bits 31:10),
CHUNK for a chunk entry (INV_ARG holds the pointer), or a wider scope.

To publish a new chunk:

1. Write the chunk in memory.
2. Invalidate it (CHUNK) and wait for INV_DONE.
3. Write the first-level entry that points to it.
4. Invalidate that line (LINE) and wait for INV_DONE.

An old chunk is freed only after the invalidate that removed its last pointer
has reported done.

To move a tenant to a new base or give it a new default next hop:

1. Clear its bit in TENANT_ENABLE.
2. Invalidate the tenant (TENANT) and wait for INV_DONE.
3. Write its TENANT_TABLE entry.
4. Set its enable bit again.

One command runs at a time, and the host waits for INV_DONE after every command
of these procedures. A command written while INV_BUSY is set, or before
STATUS.READY, is answered SLVERR and ignored. A core reset while the write of
INV_CMD waits for its response answers it OKAY or SLVERR by the edge at which
it was accepted (interface, section Reset behaviour). Lookups accepted after
the write response of a command see the tables as they were in memory when the
command was written.


Scan
----

The block has 88 chains of at most 300 flops, each brought to its own port on
the east edge, and ``scan_en``. Bits 15:0 are the top's own chains, bits 63:16
the banks' (12 each, ``u_bank0`` first), and bits 87:64 those of
``chunk_fill``. ``scan_en`` high selects shift, opens every clock gate and
makes ``csr_clk`` equal ``clk``. Shift runs at 100 MHz on ``clk``, with 4 ns
budgets on every port. Each chain inverts at every flop, because ASAP7's scan
flop has only an inverted output. No chain crosses clocks.


SRAMs
-----

The 31 macros are ASAP7's fakeram: four ways and one tag macro in each bank,
eight ways and two waiter macros in ``chunk_fill``, and the tenant table at
the top. They have a typical Liberty view only, which every level's
constraints derate by 10% early and late at every corner, so that every figure
through an SRAM is an estimate. They have no GDS and stay empty cells in the
merged GDS. The simulation models are ``tb/models/*.v``.


Hand-off
--------

``make handoff`` writes every view into ``build/handoff`` from the routed
databases and sign-off's outputs, and never runs a layout stage. Each text
file names on its first line the script that wrote it, and the list of files
with their sizes is ``runs/handoff_listing.txt``. ``make handoff-cases`` runs
each script on a bad input and passes only if each stops with its own message.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - folder
     - contents
   * - ``gds``
     - the top with both partitions merged, and each partition
   * - ``lef``
     - the abstract of each level, pins and blockages as routed
   * - ``lib``
     - Liberty of each level at SS, TT and FF, each corner written in a
       session of its own with routed parasitics
   * - ``verilog``
     - the netlist of each level, the top with each partition as one
       instance, and the same with supply pins (``*_power.v``)
   * - ``spef``
     - sign-off's extraction of each level at each corner, copied only when
       its report names the routed DEF that is in the build
   * - ``sdc``
     - sign-off's constraints of each level, mode and corner, written with
       the mean clock arrival resolved to a reference pin
   * - ``budgets``
     - each partition pin's budget and the top's slack against it in every
       position, and a summary
   * - ``pins``
     - the pins of each edge in order, with layer and coordinate, and the
       supply pins
   * - ``clock``
     - the clock table of each instance at SS and FF, with its targets
   * - ``spares``
     - every spare cell of each level: island, instance, cell, place,
       orientation, and the pins that a change would connect

The partitions' Liberty views were written from constraints without driving
cells, so their arcs start at the clock pin as the top's tree drives it.


Spare cells
-----------

Every level holds islands of spare cells for a change in the metal and via
layers alone (specification, section Spare cells). Each island is a mix of
``NAND2xp5``, ``NOR2xp33``, ``INVx1``, ``BUFx2``, ``AO21x1``, ``OA21x2`` and
``XOR2xp5`` (RVT) with two ``SDFHx1`` flip-flops and the ``TIELOx1`` cells
that hold its inputs low; every output is open. Instances are named
``spare_<island>_<cell>_<n>`` and the tie cells ``spare_<island>_tie<n>``, so
that a script finds them by name, and ``build/handoff/spares`` lists each one
with its place. They are fixed in the DEF.

A change that uses them:

- takes a spare cell's input off its tie net and onto the new signal, and
  connects the output to the new load; an input that the change leaves unused
  stays on the tie net;
- uses a spare flip-flop through its inverting output ``QN``, with ``SE`` and
  ``SI`` left on the tie net (the flip-flop is then outside every scan chain,
  which the change must state), and joins its ``CLK`` to the ungated leaf net
  that ``build/handoff/spares`` names for its island (columns
  ``nearest_ungated_leaf``, ``leaf_clock`` and ``leaf_distance_um``: the
  register clock pin on a leaf that no clock gate drives, nearest to the
  island's centre), where the added pin load is a few fF on a net that drives
  tens of pins. A leaf behind a clock gate stops in every cycle that the
  gate's enable is low, which in all-hit traffic is most of them, so a spare
  flip-flop never joins one;
- routes only the changed nets, with the level's layer rules, and leaves every
  cell and every other wire where it is;
- is proved like any netlist: the routed netlist against the changed RTL.

Spare cells draw leakage only, and no timing path reaches them: the flip-flops
take no clock until a change gives them one.


STATUS.MEM_ERROR
----------------

STATUS bit 3, MEM_ERROR (interface, section Register map), tells firmware
that host memory answered a read with SLVERR or DECERR. An accepted INV_CMD
and a core reset clear it, and a register port reset leaves it. Release 1.2
added it in the top's metal and via layers alone, on release 1.1's layout,
from 30 spare cells, with its three flip-flops outside the scan chains.

From release 1.3 it is built from RTL like the rest of the top: the three
registers are scan flip-flops on the top's chains, placed with their logic,
and no spare cell is in use. Release 1.2's GDS, netlists and views build
from its own commit (README, section Status).


Open items
----------

The current release is 1.2.1 (commit ``4860032``), whose layouts are release
1.2's: every level gives SIGNOFF PASS in release mode with the lock in place
(run 21), and the project's own checks, the partition budget table, the
hand-off's bad cases and the models pass at the same commit. The SHA-256 of
every level's routed database, DEF and GDS are in the runs folder's release
hash lists (release 1.1's and release 1.2's).

Release 1.3 is in progress on main and not yet for integration. Main is
signed off at every level (run 26), with these open:

- Power over the workload's window is 19.30 mW a bank, 26.89 mW for
  ``chunk_fill`` and 112.47 mW for the whole engine (28.45, 54.43 and 179.18
  in release 1.2). The partitions' SRAM clocks pass clock gates at the
  macros' pins.
- The skew of ``clk`` over both levels is 127.6 ps at SS, over the limit of
  100 ps, and the hold cells of the bank and the top are over release 1.3's
  targets, so ``make checks`` ends with status 2. Every partition pin met its
  budget in every bank position on run 24's layouts; the table has not been
  made on run 26's, whose ``chunk_fill`` and top were laid out again.
- STATUS.MEM_ERROR's three flip-flops are scan flip-flops from release 1.3,
  and no spare cell is in use.

In release 1.2.1:

- The latest clock sink is the tenant table's SRAM, 562.3 ps at SS: the
  clock-net repair after the tree split the long wire to its clock buffer
  with a small buffer. Insertion and skew meet their limits (run 20).
- The three flip-flops of STATUS.MEM_ERROR are in no scan chain, so a scan
  test does not cover the change's faults (0.13% of the top's).
- The partitions' reference registers read up to 2.1 ps later in the top
  than alone, since the top's side has the short wire from the pin buffer to
  the pin and the transition actually found there.
- The top's Liberty view leaves out the register port's multicycle path, so
  it is slightly tighter than sign-off on those five outputs.
- Every figure through an SRAM rests on a typical-only view and is an
  estimate.
