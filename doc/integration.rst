Route lookup engine: integration notes
======================================

``route_lookup`` is one IPv4 route lookup engine, one per 2 × 400 Gb/s complex
of the DPU. It is a strip in ASAP7, 715.4 × 125.3 um as routed (run 10),
placed between the packet cluster to the north and the memory network to the
south, and it runs at 1.0625 GHz. It holds four hardened ``lookup_bank``
partitions and one ``chunk_fill`` partition in a row, 31 SRAM macros in all,
and routes to M7 with its power grid on M8 and M9. These notes cover what the
chip needs in order to place, clock, reset and drive it. The ports and
registers are specified in Route lookup engine: interface, and the design in
Route lookup engine: specification.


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
     - 0 ps; 4 ns in ``shift``
     - mean ``clk`` arrival

Every minimum (hold) budget is 0 ps. The budgets assume a
``BUFx4_ASAP7_75t_R`` driver and a 10 fF load at each port. The scan ports
leave the whole ``func`` cycle to the block, because the test controller
samples ``scan_out`` only in shift.
The result lanes have no ready: the packet cluster takes every result and never
reuses an ID that is in flight on the same lane. The AXI4 master keeps one read
per ARID, holds an AR stable until it is accepted and takes interleaved read
data. It never writes.


Clocks
------

``clk`` enters at the middle of the south edge and has a period of 941 ps
(10 ns in ``shift``). The block owns its tree from that pin, with insertion of
at most 595 ps to any register and a skew of at most 100 ps across both levels.

``csr_clk`` is divided from ``clk`` inside the block and leaves on the west
edge for the host side of AXI4-Lite. Its period is 1882 ps, it rises on every
other rising edge of ``clk``, and it is high for one high phase of ``clk``, a
duty cycle of 25%. The host logic must use only its rising edge. The AXI4-Lite
budgets count from this pin. In ``shift`` it equals ``clk``. It stops low
while ``rst_n`` and ``csr_rst_n`` are both low, and it keeps running through a
reset of either alone.

Nothing in the block is asynchronous, and it needs no clock but ``clk``.


Resets and power-up
-------------------

All three resets are synchronous to ``clk``, active low, and driven by the
chip's reset controller on ``clk``.

- ``rst_n`` resets the core, ``csr_rst_n`` the register port, and
  ``mem_rst_n`` only the read master's in-flight mask and its AR register.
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

A core reset alone loses every lookup in flight. Results already presented in
the two cycles after the reset edge are valid. The register port keeps running,
with its readies low while the core is in reset. A reset of the register port
alone leaves lookups and a running invalidate undisturbed.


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
INV_CMD waits for its response also answers it SLVERR. Lookups accepted after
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


Hand-off views
--------------

The Makefile builds every view from a clean checkout with the installed tools.

- GDS of the top with both partitions merged, and GDS of each partition.
- LEF abstracts of the top and of each partition.
- Liberty views of the top and of each partition, at SS and FF, each written in
  a session of its own corner.
- Verilog netlists of both levels: the top with its partitions as blocks, and
  each partition.
- SPEF of each level at each corner.
- SDC for ``func`` and ``shift`` at each level.
- Partition port budgets (600 ps outside share, −20 ps minimum, from the mean
  clock arrival) for every bank position.
- Pin orders of each edge of the top and of each partition.
- The clock table of each instance: insertion at its clock port and latest
  internal arrival, at each corner.


What is not yet signed off
--------------------------

Sign-off figures (slack, insertion and skew, IR drop, cell counts, throughput
and latency) and the list of open items are in the runs record and the
README. Until every level gives SIGNOFF PASS, the views handed over come from
the best routed database, and the README says that the block is not signed
off.

The scan chain counts are set from the first synthesis. The outline above is
that of the routed top, with 24 fill-buffer entries per bank and 11.88 um
channels.
