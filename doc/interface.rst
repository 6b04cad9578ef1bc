Route lookup engine: interface
==============================

The engine takes lookups on two request lanes at the north edge and returns a
result for each on the matching result lane. It reads its tables from host
memory through an AXI4 read master at the south edge, and the host configures
it through an AXI4-Lite register port at the west edge. Scan ports are on the
east edge. Everything is synchronous to ``clk``, and the register port runs on
``csr_clk``, which the engine divides from ``clk`` and forwards to the host.

Edges are rising edges of ``clk`` unless a rule names ``csr_clk``. A signal
high or low at edge n is its value sampled at n, which was set at the edge
before. An edge at which a reset input is first low is written R, and the
first edge at which it is high again is written H.


Top ports
---------

Budgets are the specification's outside shares in ``func`` and count from the
mean arrival of ``clk`` at the registers, except for AXI4-Lite, which counts
from ``csr_clk`` at its pin. Every input may change from 0 ps on (minimum 0),
and every port has a budget of 4 ns in ``shift``. The scan ports have an
outside share of 0 ps in ``func``, because the test controller samples
``scan_out`` only in ``shift``. Drivers are taken as ``BUFx4_ASAP7_75t_R`` and
loads as 10 fF.

Request and result lanes (north, ``clk``, 380 ps):

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``req0_valid``
     - in
     - 1
     - lane 0 offers a lookup
   * - ``req0_ready``
     - out
     - 1
     - lane 0 takes the lookup at an edge where both are high
   * - ``req0_tenant``
     - in
     - 8
     - tenant
   * - ``req0_addr``
     - in
     - 32
     - IPv4 destination address
   * - ``req0_id``
     - in
     - 8
     - ID, returned with the result
   * - ``req1_valid``
     - in
     - 1
     - lane 1 offers a lookup
   * - ``req1_ready``
     - out
     - 1
     - lane 1 takes the lookup at an edge where both are high
   * - ``req1_tenant``
     - in
     - 8
     - tenant
   * - ``req1_addr``
     - in
     - 32
     - IPv4 destination address
   * - ``req1_id``
     - in
     - 8
     - ID, returned with the result
   * - ``res0_valid``
     - out
     - 1
     - a result of a lane-0 lookup, for this cycle only (no ready)
   * - ``res0_id``
     - out
     - 8
     - ID of the lookup
   * - ``res0_hop``
     - out
     - 14
     - next hop, 0 unless the status is HOP
   * - ``res0_status``
     - out
     - 2
     - result status
   * - ``res1_valid``
     - out
     - 1
     - a result of a lane-1 lookup, for this cycle only (no ready)
   * - ``res1_id``
     - out
     - 8
     - ID of the lookup
   * - ``res1_hop``
     - out
     - 14
     - next hop, 0 unless the status is HOP
   * - ``res1_status``
     - out
     - 2
     - result status

Clock, resets and memory port (south, ``clk``, 470 ps):

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 941 ps (10 ns in ``shift``), at mid-edge
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous, active low
   * - ``mem_rst_n``
     - in
     - 1
     - the memory network's AXI reset, synchronous to ``clk``, active low
   * - ``mem_arvalid``
     - out
     - 1
     - read address valid
   * - ``mem_arready``
     - in
     - 1
     - read address taken
   * - ``mem_araddr``
     - out
     - 40
     - byte address
   * - ``mem_arid``
     - out
     - 5
     - merge entry number, 0 to 31
   * - ``mem_arlen``
     - out
     - 8
     - 0 for a line, 31 for a chunk
   * - ``mem_arsize``
     - out
     - 3
     - 3 (8 bytes) for a line, 4 (16 bytes) for a chunk
   * - ``mem_arburst``
     - out
     - 2
     - 1 (INCR)
   * - ``mem_arcache``
     - out
     - 4
     - 4'b0011
   * - ``mem_arprot``
     - out
     - 3
     - 3'b000
   * - ``mem_rvalid``
     - in
     - 1
     - read data valid
   * - ``mem_rready``
     - out
     - 1
     - read data taken
   * - ``mem_rdata``
     - in
     - 128
     - read data
   * - ``mem_rid``
     - in
     - 5
     - ID of the beat
   * - ``mem_rresp``
     - in
     - 2
     - response of the beat; anything but OKAY is a memory error
   * - ``mem_rlast``
     - in
     - 1
     - last beat of its read

Register port (west, ``csr_clk``, 940 ps against the ``csr_clk`` pin, except
``csr_rst_n``):

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``csr_clk``
     - out
     - 1
     - forwarded ``csr_clk``: 1882 ps, rising on every other rising edge of
       ``clk`` and high for one high phase of it (25% duty); equal to
       ``clk`` in ``shift``
   * - ``csr_rst_n``
     - in
     - 1
     - register port reset, synchronous, active low, timed on ``clk``
       (470 ps)
   * - ``csr_awvalid``
     - in
     - 1
     - write address valid
   * - ``csr_awready``
     - out
     - 1
     - write address taken
   * - ``csr_awaddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``csr_awprot``
     - in
     - 3
     - ignored
   * - ``csr_wvalid``
     - in
     - 1
     - write data valid
   * - ``csr_wready``
     - out
     - 1
     - write data taken
   * - ``csr_wdata``
     - in
     - 32
     - write data
   * - ``csr_wstrb``
     - in
     - 4
     - ignored, every write is a full word
   * - ``csr_bvalid``
     - out
     - 1
     - write response valid
   * - ``csr_bready``
     - in
     - 1
     - write response taken
   * - ``csr_bresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - ``csr_arvalid``
     - in
     - 1
     - read address valid
   * - ``csr_arready``
     - out
     - 1
     - read address taken
   * - ``csr_araddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``csr_arprot``
     - in
     - 3
     - ignored
   * - ``csr_rvalid``
     - out
     - 1
     - read data valid
   * - ``csr_rready``
     - in
     - 1
     - read data taken
   * - ``csr_rdata``
     - out
     - 32
     - read data, 0 with SLVERR
   * - ``csr_rresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)

Scan (east, ``clk``, 4 ns in ``shift``, 0 ps in ``func``):

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``scan_en``
     - in
     - 1
     - high selects ``shift`` and opens every clock gate, held low in
       ``func``
   * - ``scan_in``
     - in
     - 88
     - chain inputs, mapped to levels as in Route lookup engine:
       specification, section Scan
   * - ``scan_out``
     - out
     - 88
     - chain outputs, same map; each chain inverts at every flop


Result status
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - code
     - name
     - meaning
   * - 0
     - HOP
     - ``hop`` is the next hop
   * - 1
     - DISABLED
     - the tenant was disabled when the lookup was accepted
   * - 2
     - MEMORY
     - a read that the lookup needed had an RRESP other than OKAY on some beat
   * - 3
     - TABLE
     - the entry used failed its parity, or a chunk entry had its flag set

``hop`` is 0 unless the status is HOP. Every accepted lookup gets exactly one
result, on the lane it came from, with its ID, except lookups lost to a core
reset.


Tables in host memory
---------------------

Each tenant has a region of host memory at base ``B = {base[13:0], 26'b0}``,
where ``base`` is the tenant's table entry (address bits 39:26). A region is
aligned to 64 MiB and holds the first level (32 MiB) and then the chunks
(8 MiB).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - byte address
   * - first-level entry of ``addr[31:8]``
     - ``B + 2*addr[31:8]``
   * - first-level line of ``addr[31:10]`` (4 entries)
     - ``B + 8*addr[31:10]``
   * - chunk of pointer p
     - ``B + 32 MiB + 512*p``
   * - chunk entry e (``addr[7:0]``)
     - ``B + 32 MiB + 512*p + 2*e``

Every entry is 16 bits, little endian.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 15
     - flag
     - first level: 1 means the value is a pointer; chunk: 1 means a table
       error
   * - 14:1
     - value
     - next hop or pointer
   * - 0
     - parity
     - even parity: the XOR of all 16 bits is 0

An entry whose parity fails gives status TABLE. An entry of all zeros (flag 0,
value 0, good parity) means no route and is replaced by the tenant's default
hop, with its parity recomputed, before it is cached or answered. A pointer
entry is never replaced.

A line read has ``araddr = B + {addr[31:10], 3'b000}``, ``arlen`` 0 and
``arsize`` 3. The line arrives on ``rdata[63:0]`` when ``araddr[3]`` is 0 and
on ``rdata[127:64]`` when it is 1, and entry ``k = addr[9:8]`` is bits
``[16k+15:16k]`` of it. A chunk read has ``araddr = B + 32 MiB + 512*p``,
``arlen`` 31 and ``arsize`` 4, so it never crosses a 4 KiB boundary. Beat j
holds entries ``8j`` to ``8j+7``, and entry e is bits
``[16*e[2:0]+15:16*e[2:0]]`` of beat ``e[7:3]``.


Register map
------------

Registers are 32-bit words, selected by address bits 11:2. Reserved bits read
as 0 and are ignored on write. A write takes effect before its response is
sent. A write answered SLVERR, or whose response a reset drops, may or may not
have taken effect, and the host writes it again. Reset values are those after
a core reset, and a reset of the register port alone changes no register.

.. list-table::
   :header-rows: 1
   :widths: 13 17 7 12 11 40

   * - offset
     - register
     - access
     - field
     - reset
     - meaning
   * - 0x000
     - STATUS
     - RO
     - 0 READY
     - 0
     - every bank has ended its reset walk
   * -
     -
     -
     - 1 INV_BUSY
     - 0
     - a command is running, from its write until it reports done
   * -
     -
     -
     - 2 INV_DONE
     - 0
     - the last command has reported done; cleared by the next accepted
       command
   * -
     -
     -
     - 3 MEM_ERROR
     - 0
     - the read master has taken a beat whose ``mem_rresp`` is not OKAY
       since the last accepted command or core reset (from release 1.2)
   * - 0x004
     - INV_ARG
     - RW
     - 21:0 ARG
     - 0
     - line address bits 31:10 (LINE) or the pointer in 13:0 (CHUNK); bits
       21:14 are ignored
   * - 0x008
     - INV_CMD
     - WO
     - 1:0 SCOPE
     - none
     - 0 LINE, 1 CHUNK, 2 TENANT, 3 ALL
   * -
     -
     -
     - 15:8 TENANT
     - none
     - tenant of a LINE, CHUNK or TENANT command, ignored by ALL
   * - 0x040 + 4k, k = 0 to 7
     - TENANT_ENABLEk
     - RW
     - 31:0
     - 0
     - bit i enables tenant ``32k + i``
   * - 0x400 + 4t, t = 0 to 255
     - TENANT_TABLE[t]
     - RW
     - 13:0 DEFAULT
     - not reset
     - default next hop of tenant t
   * -
     -
     -
     - 29:16 BASE
     - not reset
     - region base of tenant t, address bits 39:26

Writing INV_CMD starts a command, which takes INV_ARG as it stands at that
write. Its OKAY response is sent only after both lanes have closed for it, so
every lookup accepted after the response is new-epoch. A core reset while the
response waits answers the write OKAY or SLVERR by the edge at which it was
accepted (section Reset behaviour). The write is answered SLVERR and
ignored while INV_BUSY is set or READY is clear. A read of INV_CMD returns 0
with OKAY. A write to STATUS, and any access to an offset not in the table, is
answered SLVERR and has no effect, and such a read returns 0. A STATUS read
shows the flags as they stood at one ``clk`` edge between its AR handshake and
its response. After an OKAY response to INV_CMD, STATUS shows INV_BUSY or
INV_DONE set until the next command.

MEM_ERROR tells firmware that host memory answered a read with an error
(SLVERR or DECERR). Only the lookups that needed that read show it otherwise,
as status MEMORY.

- It is set at every ``clk`` edge at which the read master takes a beat
  (``mem_rvalid`` and ``mem_rready`` high) whose ``mem_rresp`` is not OKAY,
  whichever read the beat belongs to.
- It is cleared by the acceptance of an INV_CMD write, as INV_DONE is. The
  acceptance cycle is the ``clk`` cycle in which the register file starts the
  command; INV_BUSY is set at the edge that ends it, written A here. An
  INV_CMD write whose AW and W handshakes are both complete at a ``csr_clk``
  edge K, while no other access is in progress and no response waits, is
  accepted in the cycle that ends at A = K + 3 (``clk`` edges). A write that
  is refused (SLVERR while INV_BUSY is set or READY is clear) clears
  nothing.
- Set wins: the set by a beat taken at A and the clear by the acceptance
  meet at the flag in the same cycle. A beat taken at A - 1 or earlier is
  cleared by the command; a beat taken at A or later leaves the flag set.
- The set and the clear are each registered once on their way to the flag,
  so the flag changes one edge after the beat or the acceptance edge (B + 1
  for a beat taken at B, A + 1 for the clear). A STATUS read whose response
  the register file forms after that edge shows the change.
- A core reset clears it (at R + 3), and beats taken from R + 2 to H + 1 do
  not set it. The read master keeps taking and discarding the beats of reads
  that the reset abandoned, up to RLAST (section Reset behaviour), and such a
  beat with an error taken at H + 2 or later sets the flag again, since
  nothing tells those beats apart from the others. A STATUS read in the
  first cycles after a core reset therefore shows 0 only if no such beat has
  come back with an error.
- A reset of the register port alone leaves it unchanged.

TENANT_TABLE lives in the tenant macro, which shares one access a cycle between
the register port and the fill engine's tenant reads. Its contents are unknown
after power-up until written.


Transfer rules
--------------

Request and result lanes
~~~~~~~~~~~~~~~~~~~~~~~~

- A lane takes a lookup at each edge where ``req_valid`` and ``req_ready`` are
  both high, at most one a cycle. ``req_valid`` may be raised and dropped
  freely, and the payload counts only at the handshake.
- ``req_ready`` can fall without a handshake (credits, an invalidate, a reset).
- ``res_valid`` is high for one cycle for each result, and the packet cluster
  always takes it.
- The cluster never reuses an ID that is in flight on the same lane. Results
  may come back in any order.

AXI4 read master
~~~~~~~~~~~~~~~~

- At most one read is outstanding per ARID, and at most 32 in all. An ARID is
  reused only after the RLAST beat of its previous read has been taken.
- ``mem_arvalid`` and the AR payload stay unchanged from the edge at which
  ``mem_arvalid`` rises until ``mem_arready`` is taken, through a core reset
  too.
- Read data of different ARIDs may interleave. The beats of one read come in
  order and the last carries RLAST.
- The master issues at most one AR every two cycles, because the AR register
  is loaded from ``mem_arready`` through one multiplexer and is never
  reloaded at the edge that takes the previous AR.
- ``mem_rready`` may be low in any cycle, and the memory network holds the beat
  then. It falls when the return queue has no room for the beats that may
  already be on their way. Every beat of every read issued is taken in the
  end, those of abandoned reads included.
- ``mem_arvalid`` is low from the first edge after ``mem_rst_n`` is sampled low
  until at least the first edge after it is sampled high again.
- The master never writes.

AXI4-Lite register port
~~~~~~~~~~~~~~~~~~~~~~~

- AW and W may arrive in either order, any number of edges apart, and B
  follows both. Responses are OKAY or SLVERR, never DECERR.
- The port holds one write address, one write data word and one read address.
  ``csr_awready`` is low from the edge after an AW handshake until the edge at
  which that write's ``csr_bvalid`` rises, and ``csr_wready`` likewise after a
  W handshake. ``csr_arready`` is low from the edge after an AR handshake until
  the edge at which that read's ``csr_rvalid`` rises. A host may offer the next
  address or data word at once, and it is taken when the ready rises again.
- Writes are answered in the order they are accepted, and so are reads.
- With the port otherwise idle and the core out of reset, a TENANT_TABLE write
  is answered (``csr_bvalid`` high) at the fourth ``csr_clk`` edge after the
  later of its AW and W handshakes, and a TENANT_TABLE read (``csr_rvalid``
  high) at the fourth or fifth edge after its AR handshake. This holds while
  the fill engine reads the tenant table, because a register access waits at
  most one cycle for the table's SRAM.
- A read accepted after the response of a write to the same register returns
  the written value. A read and a write of one register that are in flight
  together may be served in either order.
- ``csr_awready``, ``csr_wready`` and ``csr_arready`` are low while either
  reset is active.
- These three readies and ``csr_bvalid`` and ``csr_rvalid`` are gated by the
  port's reset state, a ``clk`` register that changes only at a ``clk`` edge
  where ``csr_clk`` rises, or while ``csr_clk`` is stopped. Its paths to the
  five outputs have two ``clk`` periods, the one multicycle path of the
  constraints, and a formal proof backs it (Route lookup engine:
  specification, section Resets).

Links between levels
~~~~~~~~~~~~~~~~~~~~

Partitions exchange single-cycle valid pulses and single-bit credit pulses,
one per freed queue entry and at most one a cycle per queue. Which counters
start full and which start at zero, and the depth of every queue, are given in
Route lookup engine: specification, section Queue depths.


Reset behaviour
---------------

Core reset (``rst_n``), with R and H counted on ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ports
     - behaviour
   * - ``req*_ready``
     - may be high at R and R+1, and a handshake at either is discarded; low
       from R+2 until every bank has walked its tags and granted credits,
       about 264 cycles after H and no later than H+300
   * - ``res*_valid``
     - results sampled at R and R+1 are correct results of lookups accepted
       before R; low from R+2 until new lookups complete; every other lookup
       accepted before R+2 is lost without a result
   * - ``mem_arvalid``, AR payload
     - unchanged: an AR pending at R stays valid until taken, and its data is
       discarded
   * - ``mem_rready``
     - low from R+5 at the latest until the core has left reset; afterwards
       the beats of abandoned reads are taken and discarded up to RLAST
   * - ``csr_awready``, ``csr_wready``, ``csr_arready``
     - a handshake can still happen at ``csr_clk`` edges up to R+3; low at
       every ``csr_clk`` edge from R+4 until the core has left reset, and
       high again (if nothing else holds them) no later than H+8
   * - ``csr_bvalid``, ``csr_rvalid``
     - keep working; an access in progress at R, or taken up to R+3, is
       answered OKAY or SLVERR, and a read answered SLVERR returns 0; an
       INV_CMD write in progress at R is answered SLVERR if it was accepted
       at R or not yet, and OKAY if it was accepted at A ≤ R−1 (A as in
       section Register map), in which case its command is lost with the
       reset as any running command is
   * - ``csr_clk``
     - keeps dividing
   * - registers
     - STATUS, INV_ARG and TENANT_ENABLEk return to their reset values, and a
       running command is lost; every bank tag and CAM entry is cleared, so no
       line or chunk stays cached; TENANT_TABLE keeps its contents; MEM_ERROR
       is 0 from R+3, and an error beat of an abandoned read taken at H+2 or
       later sets it again (section Register map)

Register port reset (``csr_rst_n``), with C the first edge at which it is low:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ports
     - behaviour
   * - ``csr_awready``, ``csr_wready``, ``csr_arready``
     - a handshake at a ``csr_clk`` edge up to C+2 is discarded without a
       response; low at every ``csr_clk`` edge from C+3 on; once ``csr_rst_n``
       is sampled high again at a ``clk`` edge H, low at the first five
       ``csr_clk`` edges after H and high at the sixth (if the core is out of
       reset)
   * - ``csr_bvalid``, ``csr_rvalid``
     - low at every ``csr_clk`` edge from C+3; a response owed at C is
       dropped; an INV_CMD write whose response is dropped may or may not have
       started its command, and STATUS cannot tell, since INV_DONE may be left
       from the command before, so the host writes the command again once
       INV_BUSY is clear
   * - ``csr_clk``
     - keeps dividing
   * - every other port
     - unaffected: lookups go on, and a running command completes and sets
       INV_DONE
   * - registers
     - unchanged, MEM_ERROR included

Both ``rst_n`` and ``csr_rst_n`` low together: ``csr_clk`` stops low within
2 cycles of both being sampled low and restarts within 2 cycles of either
being sampled high. ``csr_awready``, ``csr_wready`` and ``csr_arready`` are low
from C+3, or from R+4 if that is earlier, and ``csr_bvalid`` and ``csr_rvalid``
from C+3, as for each reset alone, although the register port's flops see no
clock edge then. The readies then rise at the sixth ``csr_clk`` edge after
``csr_rst_n`` is sampled high, as above. Every other port behaves as for each
reset alone.

``mem_rst_n`` is asserted only while ``rst_n`` is low. It clears the in-flight
mask, the AR output register and the read data register, and no other reset
touches them. Reads that were outstanding are then forgotten, since the memory
network was reset too.

After power-up with all three resets low, every control output (``req*_ready``,
``res*_valid``, ``mem_arvalid``, ``mem_rready``, the AXI4-Lite readies and
valids, ``csr_clk``) is known and low from the eighth ``clk`` edge on. Each of
``rst_n`` and ``csr_rst_n`` is held low for at least 4 cycles.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - both lanes send lookups to one bank in one cycle
     - both are taken; the bank serves its lanes one a cycle in turn, the lane
       that did not issue last first, and each lookup gets its own result, in
       either order
   * - two lookups of the same tenant and address
     - each gets its own result with its own ID; the results are equal unless
       a command lies between their acceptance
   * - a lookup and the fill or install of its line
     - a lookup issued after the line has entered the bank's fill buffer hits;
       one issued earlier, or in the cycle the line reaches the buffer, does
       not see it and misses, and then joins the line's read or reads the line
       again; the duplicate install is dropped; the result is correct in every
       case
   * - a lookup's credits at its outcome
     - the bank holds a result credit and a miss credit from issue; the one
       its outcome does not use returns one edge after the outcome (a hit
       returns its miss credit, a miss its result credit)
   * - fills during an invalidate's tag work
     - they wait in the fill buffer, which serves hits on them, and are
       installed when the work ends
   * - two misses on one line or one chunk
     - the later joins the earlier's read while that read is live, not stale
       and its data has not returned; after that a line miss reads the line
       again, and a chunk miss hits the installed chunk (or reads it again if
       the read failed or was stale); while INV_BUSY is low there is at most
       one outstanding read per ``{tenant, line}`` and per
       ``{tenant, pointer}``, abandoned reads after a core reset aside
   * - a new-epoch miss and a stale read of the same line or chunk
     - the miss issues its own read, and the two may be outstanding together
   * - an old-epoch miss and a stale read of the same line or chunk
     - the miss may join it, or a read of its key that is not stale, which
       it prefers when both are live; if it joins neither it issues its own
       stale read; every outcome is correct
   * - a chunk miss in the cycle the same chunk's read completes
     - the lookup returns to the chunk stage and hits; no second read is
       issued, and the chunk holds one slot
   * - both lanes need one chunk macro in one cycle
     - one waits a cycle
   * - a lookup and an invalidate
     - a lookup accepted before the INV_CMD write handshake may return the
       old or the new table; one accepted after the write response sees the
       tables as they were in memory at the write, or later; one accepted in
       between may do either; no lookup mixes two versions
   * - a line fill and an invalidate of that line
     - a fill queued before the command is installed and then cleared; one not
       yet queued is dropped; after done, no in-scope copy from before the
       command remains in any bank or in the CAM
   * - an invalidate and the install of an in-scope line
     - the fill-buffer entry is dropped and the write suppressed
   * - a LINE invalidate and the other banks
     - a bank has no bank number, being one partition placed four times, so
       every bank applies the command as a read-modify-write of its set
       ``addr[19:12] ^ tenant``; it may also drop the lines of the other three
       banks that share the line's address bits 31:12 and tenant, which are
       read again on their next miss
   * - a register access and a fill-engine read of the tenant table in one
       cycle
     - the read goes first and returns the entry as it was before a write; the
       register access goes next, ahead of any other queued read, and a read
       queued behind a write returns the written entry
   * - a TENANT_TABLE write while the tenant is enabled
     - against the host rules; results of that tenant are not specified until
       a TENANT command written after it has reported done
   * - a command while one is busy, or before READY
     - SLVERR, and the command is ignored; the running command is unchanged
   * - an INV_ARG write while a command is busy
     - OKAY; the running command keeps the argument it took, and the new
       value serves the next command
   * - a TENANT_ENABLE write and a request of that tenant in one cycle
     - a lookup accepted before the W handshake of the write sees the old
       enable, one accepted after its response sees the new one, and one in
       between either; a lookup accepted while enabled completes normally even
       if the tenant is disabled later
   * - a handshake on the core reset edge
     - a request handshake at R or R+1 is discarded, with every lookup in
       flight
   * - a register port handshake on the register port's reset edge
     - discarded without a response (edges up to C+2)
   * - a core reset while reads are outstanding
     - the reads are abandoned; their beats are taken and discarded, and their
       ARIDs are reused only after their RLAST; a pending AR stays until taken
   * - a core reset during a command
     - the command is lost; INV_BUSY and INV_DONE read 0
   * - an error beat and the acceptance of an INV_CMD write in one cycle
     - set wins: MEM_ERROR reads 1 after the command; a beat one cycle before
       the acceptance is cleared by it, and one a cycle after sets the flag
       again
   * - a core reset during a burst of error beats
     - MEM_ERROR is cleared, and the beats of the abandoned burst that the
       read master takes from H+2 on set it again
   * - a register port reset during a command
     - the command completes and sets INV_DONE


Partition ports
---------------

Every partition port is registered at its pin. Budgets are 600 ps maximum and
−20 ps minimum, counted from the partition's mean ``clk`` arrival, for inputs
and outputs alike, at every bank position. Valids and credits are single-cycle
pulses.

``lookup_bank``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - north
     - clock (middle of the edge) and reset from the top's reset register
   * - ``lane0_valid``, ``lane1_valid``
     - in
     - 1
     - north
     - a lookup for this bank on lane 0 or 1
   * - ``laneL_id``
     - in
     - 8
     - north
     - ID
   * - ``laneL_tenant``
     - in
     - 8
     - north
     - tenant
   * - ``laneL_addr``
     - in
     - 32
     - north
     - address
   * - ``laneL_epoch``
     - in
     - 1
     - north
     - epoch at acceptance
   * - ``laneL_result_credit``
     - in
     - 1
     - north
     - the top freed one entry of this bank's lane-L result FIFO
   * - ``hit_valid``
     - out
     - 1
     - north
     - a result or a pointer
   * - ``hit_lane``
     - out
     - 1
     - north
     - lane of the lookup
   * - ``hit_id``
     - out
     - 8
     - north
     - ID
   * - ``hit_pointer``
     - out
     - 1
     - north
     - 1: ``hit_value`` is a pointer for the chunk stage
   * - ``hit_status``
     - out
     - 2
     - north
     - HOP or TABLE for a result, not used with a pointer
   * - ``hit_value``
     - out
     - 14
     - north
     - next hop (0 unless HOP) or pointer
   * - ``hit_tenant``
     - out
     - 8
     - north
     - tenant, used with a pointer
   * - ``hit_addr_low``
     - out
     - 8
     - north
     - address bits 7:0, used with a pointer
   * - ``hit_epoch``
     - out
     - 1
     - north
     - epoch of the lookup
   * - ``hit_lane_credit``
     - out
     - 2
     - north
     - one lane-queue entry freed, a bit per lane
   * - ``hit_inv_ack``
     - out
     - 1
     - north
     - an invalidate has been applied
   * - ``miss_valid``
     - out
     - 1
     - south
     - a lookup that missed
   * - ``miss_lane``, ``miss_id``, ``miss_tenant``, ``miss_addr``,
       ``miss_epoch``
     - out
     - 1, 8, 8, 32, 1
     - south
     - the full request
   * - ``miss_fill_credit``
     - out
     - 1
     - south
     - one fill-buffer entry freed
   * - ``fill_valid``
     - in
     - 1
     - south
     - a line for this bank
   * - ``fill_inv``
     - in
     - 1
     - south
     - an invalidate, sent to every bank
   * - ``fill_scope``
     - in
     - 2
     - south
     - scope of the invalidate
   * - ``fill_tenant``
     - in
     - 8
     - south
     - tenant of the line or invalidate
   * - ``fill_line``
     - in
     - 22
     - south
     - line address (bits 31:10) of the line or of a LINE invalidate
   * - ``fill_data``
     - in
     - 64
     - south
     - the line, default hops already in place
   * - ``fill_miss_credit``
     - in
     - 1
     - south
     - ``chunk_fill`` took one entry of this bank's miss queue
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 12, 12
     - south
     - scan, at the west end of the edge

``chunk_fill``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - north
     - clock and core reset
   * - ``mem_rst_n``
     - in
     - 1
     - south
     - the memory network's reset from the die's pin, not registered in the
       top; registered once here and also taken straight into the AR valid
       register, as ``mem_arready`` is; the only reset of the in-flight mask,
       the AR register and the read data register
   * - ``chunkL_valid``
     - in
     - 1
     - north
     - a pointer for lane L
   * - ``chunkL_id``, ``chunkL_tenant``
     - in
     - 8, 8
     - north
     - ID and tenant
   * - ``chunkL_pointer``
     - in
     - 14
     - north
     - chunk pointer
   * - ``chunkL_addr_low``
     - in
     - 8
     - north
     - address bits 7:0
   * - ``chunkL_epoch``
     - in
     - 1
     - north
     - epoch of the lookup
   * - ``chunkL_credit``
     - out
     - 1
     - north
     - one lane-L input entry freed
   * - ``resultL_valid``
     - out
     - 1
     - north
     - a result for lane L
   * - ``resultL_id``, ``resultL_hop``, ``resultL_status``,
       ``resultL_epoch``
     - out
     - 8, 14, 2, 1
     - north
     - ID, next hop (0 unless HOP), status, epoch
   * - ``resultL_credit``
     - in
     - 1
     - north
     - the top freed one entry of the ``chunk_fill`` FIFO of lane L
   * - ``missB_valid``, B = 0 to 3
     - in
     - 1
     - south
     - a miss from bank B (``miss0_`` and ``miss1_`` at the west end,
       ``miss2_`` and ``miss3_`` at the east end)
   * - ``missB_lane``, ``missB_id``, ``missB_tenant``, ``missB_addr``,
       ``missB_epoch``
     - in
     - 1, 8, 8, 32, 1
     - south
     - the full request
   * - ``missB_fill_credit``
     - in
     - 1
     - south
     - bank B freed one fill-buffer entry
   * - ``fill_valid``
     - out
     - 4
     - south
     - a line for bank n on bit n
   * - ``fill_inv``, ``fill_scope``, ``fill_tenant``, ``fill_line``,
       ``fill_data``
     - out
     - 1, 2, 8, 22, 64
     - south
     - the fill bus, one queue in order, shared by all banks
   * - ``fill_miss_credit``
     - out
     - 4
     - south
     - one miss-queue entry of bank n taken, on bit n
   * - ``tenant_valid``, ``tenant_index``
     - out
     - 1, 8
     - south
     - a tenant table read, at most ``TENANT_READS`` outstanding; a read's
       slot is freed when its AR register loads
   * - ``tenant_rsp_valid``, ``tenant_rsp_base``, ``tenant_rsp_default``
     - in
     - 1, 14, 14
     - south
     - the answer, in request order, some cycles later
   * - ``inv_valid``, ``inv_scope``, ``inv_tenant``, ``inv_arg``
     - in
     - 1, 2, 8, 22
     - north
     - a command: line address bits 31:10 (LINE) or pointer in 13:0 (CHUNK)
   * - ``inv_ack``
     - out
     - 1
     - north
     - stale marks set, CAM cleared, invalidate queued on the fill bus
   * - ``inv_stale_busy``
     - out
     - 1
     - north
     - a level, high while any stale merge entry is live
   * - ``mem_*``
     - as at the top
     -
     - south
     - the AXI4 read master, above the die's pins
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 24, 24
     - north
     - scan
