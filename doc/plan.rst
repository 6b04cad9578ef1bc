Route lookup engine: specification
==================================

The engine answers IPv4 route lookups for one 2 × 400 Gb/s complex of the DPU.
A lookup carries a tenant (8 bits), a destination address (32 bits) and an ID
(8 bits). The tenant and address bits 31:8 select a 16-bit first-level entry.
With its flag clear the entry holds the next hop. With the flag set it holds a
pointer to a 256-entry chunk, and address bits 7:0 select the next hop there.
Both levels live in host memory behind an AXI4 read port, and the engine caches
both. Each of the two request lanes takes one lookup a cycle, and each result
comes back on the lane of its request, tagged with its ID, in any order.

We build it in ASAP7 at 1.0625 GHz (941 ps) and sign off at SS 0.63 V 100 C
with 5% OCV, and at FF for hold. Ports, registers, the table format in host
memory and the result codes are specified in Route lookup engine: interface.
The figures that only a run can give (cell counts, utilization after placement,
slack, insertion, IR drop, throughput) are in the runs record. This document
repeats only those of the first synthesis and placement that fixed a size or
the floorplan.


Levels
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - level
     - module
     - placed
     - contents
   * - top
     - ``route_lookup``
     - once
     - north port registers, lane steering (tenant enables, bank select,
       epoch), result return, tenant table, register port, invalidate
       control, reset distribution, ``csr_clk`` divider, scan wiring
   * - bank partition
     - ``lookup_bank``
     - 4 (``u_bank0`` to ``u_bank3``)
     - first-level cache (4 ways, 256 sets), two lane queues, fill buffer,
       tag walker
   * - chunk-and-fill partition
     - ``chunk_fill``
     - 1 (``u_chunk_fill``)
     - chunk stage (CAM and chunk store), miss-merge file with waiter store,
       fill engine, AXI4 read master

Both partitions are hardened and placed as blocks in the top. Every partition
port is registered inside the partition next to its pin, with nothing between
the pin and the register but hold delay, and every partition output comes
straight from a flop. ``chunk_fill``'s AR valid register also takes
``mem_arready`` and ``mem_rst_n`` straight from their pins, as the AXI
handshake and reset rules require. The top's centre registers drive and
capture across the channel in one cycle. Links between levels carry valid
pulses and credits, one bit a cycle per queue, and never a ready. Valid/ready
is used only on the request lanes, and the AXI ports follow their protocols.

The modes are ``func`` and ``shift``. The sign-off configurations hold one
level each, and their limits are the specification's.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 16 44 22

   * - macro (wrapper)
     - size (um)
     - use
     - count
   * - ``fakeram_256x64`` (``sram_256x64``)
     - 16.72 × 42.0
     - one bank data way: 256 sets of one 64-bit line
     - 4 per bank, 16
   * - ``fakeram_256x128`` (``sram_256x128``)
     - 16.72 × 84.0
     - bank tags: one row per set, four ways of 32 bits
     - 1 per bank, 4
   * - ``fakeram_256x64`` (``sram_256x64``)
     - 16.72 × 42.0
     - chunk store
     - 8 in ``chunk_fill``
   * - ``fakeram7_64x28`` (``sram_64x56`` holds two)
     - 14.63 × 6.0
     - waiter store, 64 waiters of 56 bits
     - 2 in ``chunk_fill``
   * - ``fakeram7_256x32`` (``sram_256x32``)
     - 8.36 × 42.0
     - tenant table (base, default next hop)
     - 1 in the top

That is 31 macros. All are single-port, without a write mask, with every pin on
the left edge on M4. They have a typical Liberty view only (0.7 V, 25 C,
218 ps clock to output, 50 ps setup and hold), which sign-off derates by 10%.
Every SRAM timing figure in this document is therefore an estimate. We take
240 ps clock to output and 55 ps setup and hold at every corner.

A read captures address and enable at edge n, and the data is valid from about
240 ps after edge n (estimate) until edge n+1 only. A stage that can stall
registers it. A write replaces the whole row. The platform's simulation models
OR a write into the old row, and ``fakeram7_64x28`` has none, so the testbench
uses models of our own for all four types: a write replaces the row, read data
is unknown unless the previous cycle was a read without a write, and a row is
unknown until written.

Each macro input needs 55 ps of hold at every corner (estimate), so the logic
facing a macro's pin edge keeps room for hold buffers on its inputs.


Lookup flow
-----------

Steering
~~~~~~~~

The top checks the tenant's enable bit as the request leaves the north input
register. The 256 enable bits are flops in the steering, cleared by the core
reset and written through the register port. A lookup of a disabled tenant
never reaches a bank. It is answered with status DISABLED (hop 0) through the
top's own disabled-result FIFO of its lane, so cached lines of a disabled
tenant are never returned.

An enabled lookup goes to bank ``b = addr[11:10] ^ tenant[1:0]`` with the
current epoch bit. The lane payload (ID, tenant, address, epoch) is one bus per
lane from the north input register to all four banks, and only the valid is
steered.

Banks
~~~~~

The bank reads set ``s = addr[19:12] ^ tenant`` in the tag macro and all four
data ways at once and compares the tag ``{tenant, addr[31:20]}`` (20 bits) in
each way. Way ``w`` of the tag row holds ``{11'b0, tag[19:0], valid}`` in bits
``[32w+31:32w]``. Data way ``w`` holds the line, and entry ``k = addr[9:8]``
sits in bits ``[16k+15:16k]``. The fill buffer is compared in parallel and
serves hits on lines that are not yet in the macros. When both the buffer and
a way hit, the buffer's line is used. A line written into the buffer in the
cycle a lookup of it is issued is not seen by that lookup, which misses.

- A next hop returns to the top as a result with status HOP.
- An entry whose parity fails returns status TABLE (hop 0).
- A pointer returns to the top with the tenant, ``addr[7:0]``, ID, lane and
  epoch, and the top sends it on to the chunk stage.
- A miss in tags and fill buffer goes to ``chunk_fill`` as a full request.

Each bank has a queue of ``BANK_QUEUE_DEPTH`` (6) entries per lane. An empty
queue is bypassed, so an uncontended lookup reads the macros at the edge after
it arrives. A lookup is issued only while the bank holds a result credit for its
lane and a miss credit, so nothing after the macro read ever stalls. The credit
that its outcome does not use comes back inside the bank one edge after the
outcome is loaded into the output register: a hit returns its miss credit and a
miss its result credit.

One access a cycle goes to the macros. The write slot of a read-modify-write
always has the cycle after its read. Otherwise table work (the reset walk,
installs and invalidate tag walks) and the lane heads take turns:

- When work and a lookup both wait, work goes first unless the last grant of
  the two went to work. Work goes first on the first such cycle after reset.
  A tag walk therefore holds off a waiting lookup for at most one work access
  (with its write slot, if it has one), and lookups hold off work for at most
  one cycle.
- When both lane heads wait, the lane that did not issue last goes first, and
  lane 0 goes first after reset. A lane head therefore waits for at most one
  issue of the other lane.

Chunk stage
~~~~~~~~~~~

Pointers from the top enter ``chunk_fill`` through one input queue per lane
(``CHUNK_QUEUE_DEPTH``, 6). A 32-entry CAM on ``{valid, tenant, pointer}``
gives the chunk slot. Slot ``c`` and entry ``e = addr[7:0]`` lie in macro
``e[4:2]``, row ``{c[4:0], e[7:5]}``, bits ``[16*e[1:0]+15:16*e[1:0]]``. When
both lanes need the same macro in one cycle, one of them waits a cycle. A replay
wins the macro. Otherwise the lanes take turns by cycle, so a pointer from the
top waits at most one cycle for a pointer of the other lane. A chunk
entry with its flag set or a failed parity returns status TABLE. A CAM miss
goes to the miss-merge file.

The CAM compare sees the CAM as it stood after the last clock edge, so a CAM
entry set valid in a cycle serves lookups from the next cycle on. Within a
cycle the chunk store is read before it is written, so a lookup that reads a
slot in the cycle a beat is written into it sees the slot as it was before
the write.

Result return
~~~~~~~~~~~~~

Each lane has one FIFO per source: one per bank, one for ``chunk_fill`` and the
disabled-result FIFO. The bank and ``chunk_fill`` FIFOs hold
``RESULT_FIFO_DEPTH`` (8) entries and the disabled-result FIFO 4. A bank FIFO
holds results and pointers in arrival order. A result at its head goes to the
north arbiter of its lane, and a pointer at its head goes to the pointer
arbiter of its lane, which sends one pointer a cycle to ``chunk_fill`` while it
holds a chunk credit for that lane. The north arbiter of each lane takes one
result a cycle from its six FIFOs. A result for one lane never waits behind a
result for the other.

Both arbiters of a lane serve in round robin. The north arbiter orders its
sources bank 0 to 3, ``chunk_fill``, disabled results, and the pointer arbiter
orders banks 0 to 3. After a grant, the next grant goes to the first waiting
source after the one just served in that order, wrapping around, and after
reset the order starts at source 0. A head that waits is therefore served
within five grants to other sources at the north arbiter, and within three
grants at the pointer arbiter.

The top counts lookups in flight for each epoch. A count rises when a request
is accepted and falls when its result leaves on ``res0`` or ``res1``. Results
carry their epoch inside the engine but not on the north port.


Pipeline and latency
--------------------

Edges are counted after the accepting edge (edge 0, where ``req_valid`` and
``req_ready`` are both high). A result has latency n when the north output
register that drives ``res_valid`` is loaded at edge n, so the packet cluster
samples it at edge n+1.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - first-level hit
     - chunk hit
   * - 0
     - north input register
     - same
   * - 1
     - bank lane input register (steering in the cycle before)
     - same
   * - 2
     - tag and data macros read, fill buffer compared
     - same
   * - 3
     - bank output register (``hit_``)
     - same
   * - 4
     - top FIFO of bank and lane
     - same
   * - 5
     - north output register (latency 5)
     - ``chunk_fill`` chunk input register
   * - 6
     -
     - CAM match register
   * - 7
     -
     - chunk macro read
   * - 8
     -
     - chunk output register (``result0_``, ``result1_``)
   * - 9
     -
     - top FIFO of ``chunk_fill`` and lane
   * - 10
     -
     - north output register (latency 10)

The bounds are 7 for a first-level hit and 12 for a chunk hit (figures
``first_level_latency`` and ``chunk_latency``), which leaves two edges of each
for pipeline splits that timing may call for. They hold for uncontended
lookups: one lookup in flight, a warm cache, and no install, invalidate or
reset walk under way. Under load no bound is given beyond the arbiters' grant
rules (sections Banks and Result return). A disabled lookup goes from the north
input register to the disabled-result FIFO at edge 1 and to the north output
register at edge 2.


Queue depths
------------

Every queue between levels is credited, and only invalidates and their
acknowledgements, one command at a time, go without credits. The sender keeps a
counter per queue and sends only while it is above zero. A counter whose sender is the top and whose
receiver is a partition (lanes to banks, pointers to ``chunk_fill``) starts at
zero after reset, and the partition grants its full depth, one credit a cycle,
once its own reset work has ended (for a bank, after its tag walk). Every other
counter starts full at the sender's reset, equal to the receiver's depth in
``route_pkg``.

The depth of each queue follows from its credit loop: the cycles from the edge
at which a credit is spent to the first edge at which the same credit can be
spent again. A queue as deep as its loop lets the sender send every cycle. We
count each crossing of the channel as one cycle, because a credit pulse is
registered at the receiving pin before any logic uses it, and ``req_ready`` is
a register.

Bank lane queue, 6 entries per lane (credits on ``hit_lane_credit``):

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - t0
     - steering loads the bank lane input register, spending the credit
   * - t1
     - the lookup leaves the queue (queue bypassed, macros read), and
       ``hit_lane_credit`` is loaded
   * - t2
     - the top's credit counter counts it
   * - t3
     - ``req_ready`` rises on it
   * - t4
     - a request is accepted into the north input register
   * - t5
     - it is loaded into the bank lane input register, spending the credit
       again

The loop is 5 cycles. The sixth entry covers the cycle a lookup loses to the
other lane or to an install slot, so one such conflict does not stop the lane.

Result FIFOs, 8 entries per source and lane (credits on ``laneL_result_credit``
to a bank, ``resultL_credit`` to ``chunk_fill``):

- Bank loop, 5 cycles. The bank spends the credit when it issues (t0, edge 2),
  its output register is loaded (t1), the FIFO is written (t2), the entry
  leaves and the credit pulse is loaded (t3), the bank's pin register takes it
  (t4), and the bank can issue on it (t5).
- ``chunk_fill`` loop, 6 cycles. The credit is spent when a pointer enters the
  CAM stage (t0, edge 6), then the macro read (t1), output register (t2), FIFO
  write (t3), entry leaves and credit pulse (t4), pin register (t5), and the
  next pointer can enter on it (t6).

The depth of 8 covers the longer loop with two cycles to spare and the bank
loop with three. The spare entries let a source keep sending while the north
arbiter serves the lane's other FIFOs first. The disabled-result FIFO is not
credited. The top counts its free entries when it raises ``req_ready``, and its
loop (accept, write, leave, ``req_ready`` again) is three cycles, so 4 entries
let a lane of disabled lookups run at one a cycle with one entry to spare.

Chunk input queue, 6 entries per lane (credits on ``chunkL_credit``). The
pointer arbiter spends the credit as it loads the chunk input register (t0,
edge 5), the pointer enters the CAM stage and the credit pulse is loaded (t1),
the top's counter counts it (t2), and the arbiter sends the next pointer on it
(t3). The loop is 3 cycles. The other 3 entries keep the lane's pointers moving
while the chunk stage gives its input to replays, waits for a free waiter slot
or runs short of result credits. A longer pause holds pointers in the bank
FIFOs, which is safe.

Miss queue, 4 entries per bank (credits on ``fill_miss_credit``). A bank spends
a miss credit at every issue, because any lookup may miss.

- A hit is issued (t0), loaded into the output register (t1), and its miss
  credit is back in the counter and can be spent (t2), so hits need only 2
  credits to issue every cycle.
- A miss is issued (t0, edge 2), loaded into ``miss_`` (t1), taken into the
  ``chunk_fill`` pin register (t2), taken by the merge stage with the credit
  pulse loaded (t3), registered at the bank pin (t4), and can be spent again
  (t5). The loop is 5 cycles.

Four credits leave two for hits at full rate and two for misses waiting in
``chunk_fill``. The merge stage takes one miss a cycle from all sources, so a
bank that misses on every lookup gains nothing from more entries.

Fill buffer, 24 entries per bank, accepted range 8 to 24 (credits on
``miss_fill_credit``). ``chunk_fill`` spends the credit as it loads
``fill_valid`` (t0). The bank registers the fill (t1), writes the fill-buffer
entry (t2), reads the tag row in an install slot (t3), registers the tag row
and chooses the way (t4), writes tag row and data way, frees the entry and
loads the credit pulse (t5). ``chunk_fill`` registers the pulse (t6) and can
send on it (t7). The loop is 7 cycles (6 if the write follows the tag read
directly), so 8 entries keep one line a cycle flowing into one bank, which is
the bottom of the accepted range. An install takes two macro slots, so a bank
installs at most one line every two cycles, and a burst of lines returning for
one bank fills its buffer at twice the rate it drains. With 24 entries a
24-line burst is taken without holding the fill bus, and the lookups that
arrive meanwhile hit in the buffer. Fills that arrive while the bank works
through an invalidate's tags wait in the buffer, serving hits, and are
installed when the work ends. During a TENANT or ALL walk the buffer can fill
up, and the fill credits then hold the fill bus.

Each entry (tenant, line address, 64-bit line, valid, and a 30-bit comparator)
is the largest part of the bank that the count moves, so the count is the
bank's size setting. The first synthesis gives about 250 cells and 97 flops
an entry:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``FILL_BUFFER_ENTRIES``
     - bank cells
     - cells per added entry
   * - 8
     - 4,923
     -
   * - 16
     - 7,048
     - 266
   * - 24
     - 8,953
     - 238

Even at 24 entries the bank has under half of the 20,000 cells of the
estimate, so we set the count to 24, the value of the accepted range nearest
the estimate. No logic is added only to reach a size.

Tenant reads, 4 outstanding (``TENANT_READS``). ``chunk_fill`` loads
``tenant_valid`` (t0), the top registers it (t1), reads the tenant macro (t2),
registers the entry (t3) and answers on ``tenant_rsp_`` (t4). The read's slot
is freed only when the answered read loads the AR register, a cycle or two
later, so the loop is about 6 to 7 cycles. Four reads in it allow about 0.6
memory reads a cycle, still more than the one AR every two cycles that the
read master can issue. Extra pipeline stages on the way to the west column
lengthen this loop, and the answer order stays the request order.


Throughput
----------

Both lanes at one lookup a cycle offer 2.0 lookups a cycle. The sustained
all-hit random run must reach 1.8 (figure ``lookups_per_cycle``, a goal in the
specification's limits). All-hit traffic may hold first-level and chunk hits,
and the figure holds for both.

- Each bank serves one lookup a cycle. With random addresses each bank gets
  half a lookup a cycle, so the banks run at 50% and do not set the limit.
- The lanes meet in one bank in a quarter of the cycles. The loser waits one
  cycle in its lane queue, which the sixth queue entry covers.
- A lane stops only when some bank has no lane credit for it. With 6 credits
  and a 5-cycle loop, that takes 6 of the lane's lookups to one bank within
  about 5 cycles, against 1.25 on average, so it is rare.
- On the result side each north lane carries one result a cycle, exactly the
  rate at which the lane accepts. Bank conflicts only shift results by a cycle
  or two, and the 8-entry FIFOs hold them while the round-robin arbiter
  catches up. One FIFO per source and lane keeps one lane's backlog from
  blocking the other.

The rate a lane can sustain is therefore set by the short stalls of the
every-bank credit rule and of the result arbiters. They cost a few percent, and
1.8 leaves 10% for them. The workload run measures the figure, and the measured
value is in the runs record.


Miss path
---------

Merge file and waiters
~~~~~~~~~~~~~~~~~~~~~~

The miss-merge file has ``MERGE_ENTRIES`` (32) entries, and the entry number is
the ARID. An entry's key is a line ``{tenant, addr[31:10]}`` or a chunk
``{tenant, pointer}``. The merge stage takes one miss a cycle, from the four
bank miss queues, the chunk misses and the parked waiters.

- A new-epoch miss whose key matches a live entry that is not stale joins it,
  and no read is issued. It never joins a stale entry.
- An old-epoch miss (section Epochs and the stale rule) may join a live entry
  of its key, stale or not. When a stale and a non-stale entry both match, it
  joins the non-stale one.
- A miss never joins an entry whose data has returned, because the walk of that
  entry may already have read its last waiter. A line miss then reads the line
  again. A chunk miss replays if its chunk is installed or installing, and
  otherwise reads it again (a chunk that failed or went stale).
- An old-epoch miss that joins no entry allocates its entry stale, whatever the
  scope of the command. Its data answers its waiters but is never installed.
- A line read takes an entry only while more than ``MERGE_CHUNK_RESERVE`` (4)
  entries are free and a waiter slot is spare. A chunk read takes any free
  entry, except while a bank miss has the line turn.
- A bank miss takes the line turn when it waits for entries with a waiter
  slot spare and a chunk read has taken an entry since the last bank miss was
  granted. While a bank miss has the turn, a chunk miss that joins no entry
  and finds no installed chunk parks, even with entries free. The entries
  that free then gather until a bank miss is granted, which ends the turn.
  When line and chunk reads both wait for entries, they therefore take turns,
  and a waiting line miss is granted once the reads in flight have freed
  enough entries.
- When a chunk miss allocates an entry, the CAM is checked again. Unlike the
  compare of the chunk stage, this check also sees an install made in the same
  cycle. On a match the lookup goes back to the chunk stage instead of
  reading, so one chunk never holds two slots. The check compares the whole
  key, so tenants that use the same pointers never share a slot.

The waiter store holds ``WAITERS`` (64) waiters in two ``fakeram7_64x28``
macros. A waiter's payload is ``{lane, id, tenant, addr[31:0], epoch}``. The
list pointers, heads and tails are flops. A waiter keeps its slot until its
result leaves ``chunk_fill``.

Reads
~~~~~

Each new entry reads the tenant's base and default hop from the top's tenant
table, then issues its AR. The table's SRAM takes one access a cycle. Tenant
reads queue in order (``TENANT_READS``, 4) and the register port's accesses
come one at a time. When both want the SRAM in one cycle, the tenant read goes
first and the register access waits. The register access then goes first in
the next cycle, whatever reads are queued, so it waits at most one cycle and a
tenant read at most one cycle behind it. A tenant read that wins returns the
entry as it was before the register write, and one queued behind the write
returns the written entry. The addresses, burst fields and data placement are
given in Route lookup engine: interface, section Tables in host memory. The
read master keeps one bit per ARID in its in-flight mask, so at most one read
per ARID is outstanding. Read data of different ARIDs may interleave.

Only a beat taken with RVALID and RREADY both high counts. In other cycles the
memory network may drive anything on RID, RDATA, RRESP and RLAST, and the read
master ignores them. An ARID leaves the in-flight mask at the taken beat that
carries RLAST.

Before a line goes on the fill bus, is answered or a chunk is written, each
entry with flag 0, value 0 and good parity is replaced by the tenant's default
hop, with its parity recomputed. An RRESP other than OKAY on any beat makes the
read a memory error. Every waiter of that read gets status MEMORY (hop 0),
nothing is installed, and the next lookup of that line or chunk misses and
reads again.

Answers
~~~~~~~

Line waiters are answered from the returned line, entry ``addr[9:8]``. A next
hop or a table error becomes a result. A pointer sends the waiter on to the
chunk stage through the replay input, still holding its slot.

The waiter walk and the merge stage share the waiter store's port, and a miss
at the merge stage has it first. When the walk loses the port, the merge stage
takes no miss in the next cycle, so the walk never waits more than two cycles
for the port, even while misses arrive every cycle.
A walk starts only when its read reaches the head of the return queue, so
the reads ahead of it add the time they spend at the head, and a line at the
head that waits for a fill credit (during a tag walk, for example) holds every
read behind it. At the ports, when a returned line's waiter is the first of its
walk and no other returned read waits ahead of the line in the return queue,
its north output register is loaded within 20 edges after the edge that takes
its beat, while the merge stage takes a miss in every cycle.

A chunk slot is allocated when the chunk read is issued: first an invalid slot,
else round robin, among slots that no live entry owns. The slot's CAM entry is
cleared then. The beats are written into the slot as they arrive, and the CAM
entry is set valid at install unless the entry is stale. The waiters then
replay with the slot forced, so a stale chunk still answers them. The slot
stays owned until the merge entry frees, which happens once the waiter walk
has sent the entry's last waiter on, before that waiter has read the store.
Because there are as many slots as merge entries, a chunk read that has an
entry always finds a slot.

Reuse of a freed slot is therefore safe only by latency. A slot freed with its
merge entry can be written no sooner than 4 edges after a new read chooses it,
and a replay reads the store at most 2 edges after it leaves the walk. Both
bounds must hold through every change to the pipeline, and a change that
brings them closer needs the slot to stay owned until the last replay has
read it.

A waiter that needs a chunk read and finds no free entry is parked in the store
and retries when an entry frees.

Fill bus and installs
~~~~~~~~~~~~~~~~~~~~~

The fill bus is one queue in order, shared by all banks: line fills
(``fill_valid[b]`` with tenant, line address and data) and invalidates
(``fill_inv`` to every bank). A line goes on it only with a fill credit for its
bank. The stale test is made as the line enters the queue, and a stale line is
dropped there. The merge entry of a line frees once its waiters are answered
and its line has entered the queue or been dropped. Dropping a stale line
needs no fill credit.

A bank writes each fill into a fill-buffer entry, which serves lookups from
then on. The install reads the set's tag row, then writes the tag row and the
data way. A line already present in a way is a duplicate and is dropped without
a write. The victim is the first invalid way. When every way is valid it is
the way under the bank's victim pointer, one pointer for all sets of the bank.
The pointer starts at way 0 after reset and steps to the next way (0, 1, 2, 3,
0) after each install into a full set, so four installs into full sets of one
bank replace four different ways. The fill-buffer entry frees when the write is
done or dropped, and lookups issued between the two slots still hit in the
buffer.

An install takes the lowest valid fill-buffer entry when it starts and keeps
that entry, its key and its data until the write slot. A line that arrives
meanwhile in a lower entry, which happens when installs drain a buffer filled
during a tag walk and fills go on, waits for the next install.

Deadlock rules
~~~~~~~~~~~~~~

- A waiter that needs a chunk read and finds no free entry parks in the store
  and keeps its slot, and a chunk read needs nothing but a tenant read and
  memory to complete. Parking is what prevents deadlock: the pipeline model
  finds none with a reserve of 0. Line reads leave ``MERGE_CHUNK_RESERVE`` entries
  to chunk reads so that chunk reads keep moving under load, and the line turn
  keeps line reads moving.
- The line turn holds chunk reads back only for a bank miss that has a waiter
  slot spare. A bank miss without one takes no turn, because only completing
  waiters free a slot, and they may need chunk reads. Pointers from the top
  always leave a slot spare (below), so a bank miss keeps its slot through the
  turn, and the entries it needs free as the reads in flight complete.
- A pointer from the top enters the chunk pipeline only after a waiter slot is
  reserved for it (it may miss) and a result credit is held. It is admitted
  only while another slot stays spare, for a bank miss. Waiters that
  already hold slots (line waiters whose entry is a pointer, and chunk waiters
  after their install) enter through the replay input, which has priority and
  which pointers from the top can never block. When all 64 slots are held,
  pointers from the top wait in their queues and in the bank FIFOs, and the
  waiters that hold slots still complete and free them.
- Nothing after a bank's macro read waits. The bank holds a result credit and a
  miss credit at issue.
- The ``chunk_fill`` result FIFOs drain at the north port, which has no ready,
  so results always leave ``chunk_fill``.


Invalidates
-----------

The host writes a command to ``INV_CMD`` with a scope: one line, one chunk, one
tenant, or all. A command goes through these steps.

1. The top holds ``req_ready`` low on both lanes. This is the invalidate point.
   Lookups accepted before it belong to the old epoch, and the epoch bit flips.
   The OKAY response of ``INV_CMD`` is sent only after both lanes have closed,
   so every lookup accepted after the response is new-epoch. A core reset
   while the response waits answers it OKAY or SLVERR by the edge at which it
   was accepted (Route lookup engine: interface, section Reset behaviour).
2. The top sends the command to ``chunk_fill`` (``inv_valid``). It marks every
   in-scope merge entry stale, whether its data is still outstanding or has
   returned and waits for the fill bus. It clears the in-scope CAM entries
   (TENANT by tenant, CHUNK by tenant and pointer, ALL every entry, LINE
   none), puts the invalidate on the fill bus behind every fill already queued
   and pulses ``inv_ack``.
3. Each bank takes the invalidate in bus order, after every earlier fill. It
   drops the in-scope fill-buffer entries at once, an entry that is being
   installed included (its write is suppressed). It then clears the in-scope
   tags: LINE is one read-modify-write of set ``addr[19:12] ^ tenant``,
   TENANT is a walk of all 256 sets that clears the ways of that tenant, ALL
   is 256 writes of zero, and CHUNK clears nothing. Lookups may interleave
   with the walk. Then it pulses ``hit_inv_ack``.

   A bank has no bank number, because it is one partition placed four times,
   so every bank applies a LINE command to its set. The tag it compares
   (tenant and address bits 31:20) also matches the lines of the other three
   banks that share the line's address bits 31:12 and tenant, so a LINE
   command may drop up to three neighbouring lines, which are read again on
   their next miss.
4. When ``inv_ack`` and all four ``hit_inv_ack`` have arrived, the lanes open.
5. The command reports done (``INV_BUSY`` falls, ``INV_DONE`` rises) when the
   old-epoch count is zero and ``inv_stale_busy`` is low. The top samples
   ``inv_stale_busy`` no earlier than 2 cycles after ``inv_ack``.

A command written while one is busy, or before ``STATUS.READY`` is set after a
core reset, gets SLVERR and is ignored.

Epochs and the stale rule
~~~~~~~~~~~~~~~~~~~~~~~~~

The stale test is made at install: when a line enters the fill bus queue and
when a chunk's CAM entry is set valid. It is not made when data returns.
Stale data is still given to the waiters already attached to it, which are all
old-epoch lookups. A line
already in the fill bus queue at step 2 reaches its bank before the
invalidate, so the bank clears it.

``chunk_fill`` keeps its own epoch bit, which flips at each ``inv_valid``. A
miss is old-epoch when its epoch bit differs from that bit. Lanes are closed
from the invalidate point until the acks, so no new-epoch lookup reaches
``chunk_fill`` before its epoch has flipped.

An old-epoch lookup can still miss after its bank has cleared its tags, for
example while it waits in a lane queue behind a tenant walk. It can also hit
an old line that holds a pointer and then miss in the cleared CAM after the
lanes have reopened. Its miss allocates a stale entry, so the line or chunk it
reads answers it but is never installed. No second invalidate is needed. The
rule holds whatever the command's scope, and a stale read of a line or chunk
outside the scope costs only a later miss.

Every lookup therefore uses one version of the tables. A lookup accepted after
the write response of a command sees the tables as they were in memory when the
command was written, or later.

Host update rules
~~~~~~~~~~~~~~~~~

The engine is coherent only while the host keeps these rules.

- Every change to a table entry in memory is complete before the command that
  covers it is written: LINE for a first-level entry, CHUNK for a chunk entry,
  or a wider scope.
- New chunk: write it in memory, invalidate it (CHUNK), then publish the
  pointer by writing the first-level entry, and invalidate that line (LINE).
- The host waits for done after every command of these rules, the CHUNK
  invalidate before publishing included.
- An old chunk is freed or reused only after the invalidate that unpublished
  it has reported done.
- Tenant base or default change: disable the tenant, issue a TENANT
  invalidate, wait for done, write the tenant table entry, then enable the
  tenant. The table entry is never written while the tenant is enabled.
- A tenant is enabled only after its table entry has been written, because the
  tenant macro is not reset.


Model checking
--------------

The invalidate protocol and the miss pipeline are model-checked in Murphi
(``make model``), outside CI. Each fix that a model checks has a switch, and
``make model-fixes-off`` builds the model once with each fix off and requires
the counterexample that the fix removes.

- The message model covers the invalidate protocol from the host to every
  cached copy: the two host procedures above (publishing a chunk, moving a
  tenant), epochs, stale marks, the fill bus order, the bank's fill buffer and
  tags, and the CAM. It runs with table versions up to 3 and the scopes LINE,
  CHUNK and TENANT. Its invariants are that no bank tag, fill-buffer entry or
  CAM entry is older than the last done, that a flushed tenant has nothing
  cached, and that no lookup mixes table versions or returns one older than
  the last done. Its liveness property is that every lookup can be answered
  and every command can complete. Switch ``FIX_OLD_EPOCH_STALE``.
- The pipeline model steps ``chunk_fill`` cycle by cycle with its tables: merge
  file, waiter slots and lists, CAM and chunk slots, the replay input and the
  CAM check at allocation. It runs with 4 lookups and an invalidate of scope
  ALL. Its invariants are no double CAM match, no lookup lost or held twice,
  no waiter slot leaked or owned twice, no waiter in the store without a slot,
  no chunk slot owned by two entries, no merge entry without a waiter, no
  new-epoch waiter on a stale entry, no chunk read that returns another
  chunk, and no bank miss that waits for entries passed over by two chunk
  reads. Its liveness property is that every lookup can still be answered,
  which is how it checks for deadlock. Beyond that invariant it does not check
  starvation. Switches ``FIX_TOP_SLOT_RESERVE``, ``FIX_CHUNK_RECHECK``,
  ``FIX_LINE_TURN`` and ``FIX_LANE_SPARE_SLOT``.

Results with every fix on:

.. list-table::
   :header-rows: 1
   :widths: 22 18 24 36

   * - model
     - states
     - checking time
     - result
   * - message model
     - 430,083
     - 14 s
     - no error, every cover reached
   * - pipeline model
     - 1,678,212
     - 165 s on 2 threads
     - no error, every cover reached

The covers are a stale read returned, a line fill queued ahead of an
invalidate and an old-epoch lookup after the lanes reopen (message model),
and a parked chunk miss, a chunk miss parked with an entry free, every waiter
slot held, a stale chunk returned, a returned entry with more than one waiter
and a chunk miss sent back by the recheck (pipeline model).

Counterexamples with one fix off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Old-epoch stale off (message model). A lookup accepted before a tenant is
  disabled hits an old line that holds a pointer. It misses in the cleared CAM
  after the lanes reopen, allocates a fresh chunk read and installs the chunk,
  and done is reported with the old table's chunk valid in the CAM. A second
  trace does the same with a line.
- Top slot reserve off (pipeline model). Bank misses A and B on one line take
  2 of the 3 waiter slots. A top pointer T enters the shared chunk input
  without a slot. The line returns, T misses and A is replayed into the input,
  and bank miss C takes the last slot. T waits for a slot, and A, B and C can
  never move. The deadlock takes 7 cycles.
- Chunk recheck off (pipeline model). Pointer A misses chunk c and allocates
  slot 0, and pointer B misses chunk c in cycle 6. A's read completes in cycle
  7 (slot valid, entry freed). B reaches the merge file in cycle 8 and starts
  a second read into slot 1, so both slots hold chunk c.
- Line turn off (pipeline model). Bank miss A allocates a line read, and bank
  miss B of another line waits for both entries. Pointer T's chunk read takes
  the other entry. A's line returns and frees its entry, A's waiter misses in
  the chunk stage, and its chunk read takes that entry, so B is passed over
  twice in 8 cycles.
- Lane spare slot off (pipeline model). Bank miss B waits for entries with one
  waiter slot spare and takes the line turn. A pointer from the top then takes
  that slot, and the three waiters that hold slots miss their chunks and park
  under the turn. B never gets a slot and the parked waiters never allocate.

Rules and findings
~~~~~~~~~~~~~~~~~~

The models fixed these rules, which are stated in their sections above:

- ``chunk_fill``'s own epoch bit and the stale allocation of every old-epoch
  miss, whatever the scope (Epochs and the stale rule).
- Which entries a miss may join by its epoch and their stale marks, and the
  CAM recheck that also sees a same-cycle install (Merge file and waiters).
- A fill-buffer hit wins over the tags (Banks), the CAM compare sees the CAM
  of the last clock edge, and the chunk store is read before it is written
  within a cycle (Chunk stage).
- Dropping a stale line needs no fill credit (Fill bus and installs).
- The host waits for done after every command (Host update rules).

They also gave two findings. Chunk slot reuse is safe only by latency, and
the bounds that make it safe are a rule of section Answers. The merge reserve
is not what prevents deadlock, because parked waiters do, and it keeps chunk
reads moving under load (Deadlock rules).

Limits of the models
~~~~~~~~~~~~~~~~~~~~

- The message model has one tenant, one bank, one line, two chunk pointers,
  two lookups, two merge entries and one fill-buffer entry. It has no ALL
  scope, no SLVERR, no disabled tenants, no next-hop entries, no memory
  errors and no default hop, no waiter slots and no credits but fill credits,
  and no reset or cycle timing.
- The pipeline model has one chunk lane, one bank, queues of depth 1, 2 merge
  entries with a reserve of 1, 3 waiter slots, 2 chunk slots, 2 lines and 2
  chunks. It has no fill bus or fill credits, no tenant reads, result credits
  or top FIFOs, and no waiter-store port conflicts. Its invalidates are of
  scope ALL only and never fall in a cycle with a new lookup. Every line entry
  is a pointer, there are no memory errors, and chunk data returns as one
  event. A miss may join an entry whose data has returned, which the design
  never allows (Merge file and waiters).
- The pipeline model's merge stage takes the chunk miss first, then a parked
  waiter, then the bank miss, and takes the bank miss as soon as it has the
  entries. The design grants the four banks and two lanes round robin, and
  its turn is set and read through registers. A bank miss that waits for
  entries there may be passed over by up to two chunk reads before the turn
  holds them back, and by the other sources' grants of one round robin once
  it has its entries. Parked waiters retry in the
  model only outside the turn, and in the design at every freed entry or
  completed read, parking again under the turn.

Together they cover rows R1, R3, S1, S2, S6 and C1 of Design review of the
architecture plan. Their runs, with the counterexamples and the testbench
cases made from them, are in the runs record.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 22 28

   * - clock
     - source
     - period
     - use
   * - ``clk``
     - input pin, south mid-edge
     - 941 ps (func), 10 ns (shift)
     - everything but the register port
   * - ``csr_clk``
     - clock gate on ``clk`` in the west column, enabled by the toggle flop
       ``csr_phase``
     - 1882 ps (func), 10 ns (shift)
     - register port (AXI4-Lite)
   * - ``csr_clk_out``
     - ``csr_clk`` forwarded through a buffer to output pin ``csr_clk``, west
       edge
     - 1882 ps
     - host side of AXI4-Lite

Nothing is asynchronous. ``csr_clk`` rises on every other rising edge of
``clk`` and is high for one high phase of ``clk`` (470.5 ps), so its duty cycle
is 25%. AXI4-Lite ports are timed against the forwarded clock at its pin. In
``shift`` the gate's test enable (``scan_en``) is high and ``csr_clk`` equals
``clk``. In ``func`` the gate is never held open.


Resets
------

All resets are synchronous, active low and timed on ``clk`` by the chip's reset
controller. Only control state is reset. Data registers and macro contents are
not.

``rst_n`` (south, beside ``clk``) resets the core. It is registered near the
pin (``rst_pin_q``). The north port registers, the two result valid registers
among them, sample ``rst_pin_q`` directly, and the top's own logic is reset by
one more register stage (``rst_top_q``), which the result valid registers
take as well. The top drives each partition's ``rst_n`` from a further
register, and each partition registers it once more before use, so the
partitions enter and leave reset two cycles after the top's own logic, all at
the same edges.

- A handshake at the edge where ``rst_n`` is first sampled low, or the one
  after, is discarded with every lookup in flight.
- After release, each bank writes zero to its 256 tag rows and then grants its
  lane credits, one a cycle. ``req_ready`` stays low until every bank has
  granted at least one credit for that lane, about 264 cycles after release.
  ``STATUS.READY`` is set when every bank has ended its walk.
- Tenant enables, ``INV_ARG``, the epoch, the in-flight counts and the
  invalidate state are cleared. The tenant table is not.
- Misses waiting in the bank miss queues, the merge inputs and the chunk miss
  queues are dropped with their lookups, and every merge entry, waiter list
  and CAM entry is cleared, so no line or chunk stays cached across the reset.
  A command in progress is dropped as well, and ``chunk_fill`` sends no
  invalidate for it on the fill bus after the reset.
- During a core reset ``mem_rready`` is low. Afterwards the read master accepts
  and discards the beats of each abandoned read up to its RLAST before it
  reuses that ARID, so old data never lands in a new read. A beat taken at the
  pins while ``mem_rready`` is still high in the reset (up to R+4) reaches the
  in-flight mask too, because the read data register is cleared by
  ``mem_rst_n`` alone.
- An AR that is pending at a core reset stays valid, with its payload, until
  accepted. Its mask bit is set and its data is discarded as an abandoned read.

``csr_rst_n`` (west) resets only the register port. ``mem_rst_n`` (south) is
the memory network's own AXI reset, synchronous to ``clk``. It alone resets the
read master's in-flight mask, its AR output register (valid and payload) and
its read data register. The top passes it to ``chunk_fill``'s pin without a
register. There it is registered once for the mask, the payload and the read
data register, and the AR valid register also takes it straight from the pin,
so that it clears at the first edge that samples the reset low. The read
master takes no AR load while the registered copy is low, so a new read goes
out only after the mask has been cleared. A load at the first edge that
samples the reset is dropped, and only a fill engine whose own core reset
follows within four edges can make one.

Reset of each domain
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - behaviour
   * - ``rst_n`` alone
     - The core and every partition reset as above. ``csr_clk`` keeps
       dividing, and the register port keeps running with its readies low. An
       access in progress when the reset arrives may be answered SLVERR. The
       in-flight mask and a pending AR survive.
   * - ``csr_rst_n`` alone
     - The register port resets and drops any response it owed. ``csr_clk``
       keeps dividing. The core runs on, lookups included, and a command in
       progress completes and sets ``INV_DONE``.
   * - both low together
     - While both are low the divider's phase is held, so ``csr_clk`` stops
       low. This is the power-up case.
   * - ``mem_rst_n``
     - Asserted only while ``rst_n`` is low, with the memory network's reset,
       for any number of cycles. It clears the in-flight mask, the AR
       register and the read data register. ``mem_arvalid`` is low from the
       edge after the first that samples it low until at least the edge after
       the first that samples it high.
       Overlapping ``rst_n`` and ``csr_rst_n`` pulses leave the mask alone.

The register port's own reset is generated in the ``clk`` domain. A counter,
cleared while ``csr_rst_pin_q`` is low, counts the ``csr_clk`` rising edges
after the first ``clk`` edge that samples ``csr_rst_n`` high. The port reset
ends at the fourth of these edges and the port's flops leave reset at the
fifth, so the readies are low at the first five and high at the sixth if the
core is out of reset. The port's flops therefore see reset edges even when
``csr_clk`` was stopped by a reset of both domains. Its readies are low while
either reset is active. While ``csr_clk`` is
stopped its flops see no edge at all, so the three readies and ``csr_bvalid``
and ``csr_rvalid`` are gated at the pins by the port's reset state, which is a
``clk`` register. The host then sees them low, as AXI requires during reset.

That register changes only at a ``clk`` edge where ``csr_clk`` rises, or while
``csr_clk`` is stopped. Its paths to the five gated outputs therefore have two
``clk`` periods, which is the one multicycle path of the constraints. A formal
proof (``make proofs``) shows that the register never changes one ``clk``
cycle before a ``csr_clk`` edge, and the same proof run on a broken copy of
the RTL must fail.


Modes
-----

``scan_en`` high selects ``shift``. It opens every clock gate through its test
enable, and every flop shifts on ``clk`` at 100 MHz. In ``func`` ``scan_en`` is
held low.


Floorplan
---------

Size
~~~~

We took about 0.13 um² a cell until synthesis gave real areas. The cell
estimates of the requirements are 20,000 for a bank, 20,000 for ``chunk_fill``
and 12,000 for the top's own logic, 112,000 placed cells in all.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - level
     - cells (um², estimate)
     - macros (um²)
     - starting utilization
   * - bank
     - 2,600
     - 4,213
     - 54%
   * - ``chunk_fill``
     - 2,600
     - 5,793
     - 52%
   * - top
     - 1,560
     - 351
     - 8.5% of its own area

Starting utilization is cell and macro area at the floorplan over core area.
The bank's macros are four ways (702 um² each) and the tag macro (1,404 um²).
``chunk_fill`` has eight ways and two waiter macros (88 um² each). The
floorplan scripts size each core from the synthesized netlist at these
utilizations.

The first synthesis gives these sizes, which set the fill buffer (section
Queue depths) and the scan chains (section Scan):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - cells
     - flops
   * - bank, 24 fill-buffer entries
     - 8,953
     - about 3,500
   * - ``chunk_fill``
     - 22,864
     - 6,898
   * - top's own logic
     - 9,106
     - 4,178

The first placed run (runs record) sized the levels as follows, and the
outline below gives its figures. That run was made with 16 fill-buffer
entries, so a bank with 24 comes out a few um wider, and the die four times
that.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - level
     - core (um)
     - outline (um)
     - starting utilization
   * - bank
     - 112.0 × 97.2
     - 114.2 × 99.4
     - 54.0%
   * - ``chunk_fill``
     - 188.1 × 97.2
     - 190.2 × 99.4
     - 52.0%
   * - top
     -
     - 715.4 × 125.3
     -

Outline
~~~~~~~

Every partition is 99.36 um tall (368 rows of 0.27 um): a core of 360 rows
(97.2 um) and a margin of 1.08 um on each side. The core holds the macro
columns (85 um: two ways of 42 um and a 1 um gap) with about 6 um above and
below them for the port registers. A partition's width follows from its area
at the starting utilization, snapped to the 0.054 um site.

The top is one row of partitions between a north and a south channel of
11.88 um each (44 rows) inside a margin of 1.08 um, so the die is
99.36 + 23.76 + 2.16 = 125.28 um tall. The first placed run had 40-row
channels, which overflowed at global route (see Channels and tracks). From
west to east, as in the routed top (run 17):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - region
     - x from (um)
     - x to (um)
     - width (um)
   * - west column (register port, tenant table, ``csr_clk`` gate), with the
       die margin
     - 0.0
     - 37.1
     - 37.1
   * - gap
     - 37.1
     - 41.4
     - 4.3
   * - ``u_bank0`` (R0)
     - 41.4
     - 155.5
     - 114.0
   * - gap
     - 155.5
     - 159.8
     - 4.3
   * - ``u_bank1`` (R0)
     - 159.8
     - 273.8
     - 114.0
   * - gap
     - 273.8
     - 278.2
     - 4.3
   * - ``u_chunk_fill`` (R0)
     - 278.2
     - 468.4
     - 190.2
   * - gap
     - 468.4
     - 472.8
     - 4.4
   * - ``u_bank2`` (MY)
     - 472.8
     - 586.8
     - 114.0
   * - gap
     - 586.8
     - 591.1
     - 4.3
   * - ``u_bank3`` (MY)
     - 591.1
     - 705.2
     - 114.0
   * - east strip (scan fan-out)
     - 705.2
     - 714.8
     - 9.6

The die is 714.8 × 125.3 um (89,550 um², against the specification's goal of at most
90,000 um²), a 5.7:1 strip. A bank is 114.0 × 99.4 um (11,332 um², goal 11,400) and
``chunk_fill`` 190.2 × 99.4 um (18,902 um², goal 19,000). The partitions sit 12.96 um above
the south die edge. The gaps between partitions carry no signals, because the
top's buses run in the two channels and its vertical wires cross the
partitions on M7. A gap is 4.32 um, taken up by the halos of its two
neighbours and left without rows, against the 12 um that the specification
allows. Placement puts each partition's pins on the tracks, so a gap can come
out a few nanometres wider. The west column is 36 um wide for the tenant
macro (8.36 um) with its halo, the register port and the enable flops. The
east strip has no rows and gives the scan pins room to turn into the channels.

Inside the partitions
~~~~~~~~~~~~~~~~~~~~~

As placed for ``u_bank0`` and ``u_bank1``, a bank has three macro columns on its
west side: data ways 0 and 1, data ways 2 and 3, then the tag macro next to
the hit logic. All are MY, so the pins on their left edge face east, toward the
logic. The columns stand 4 um apart without rows. The lane queues, fill buffer,
arbiter and port registers fill the east part, with the lane and result pins
on the north edge and the miss and fill pins on the south edge, both clustered
at the east end, which faces ``chunk_fill``. ``u_bank2`` and ``u_bank3`` are
mirrored (MY), so their clusters face west toward it.

``chunk_fill`` holds its eight ways as four stacks of two: two stacks on the
west side in MY and two on the east side in R0, 4 um apart within each side, so
every pin edge faces the logic in the middle. The chunk stage (input queues,
CAM, read select) lies toward the north edge, and the miss-merge file, fill
engine and read master toward the south. The two waiter macros stand side by
side (R0) beside the merge file.

Macros stay R0 or MY. Partitions route to M6 and the top to M7. The top's grid
adds M8 and M9. M7 runs vertically, so the top's horizontal buses stay in the
channels.

Pins
~~~~

Partition pins are on M5 on north and south edges at a pitch of 0.192 um or
more. Die pins are on M5 on the north and south edges and on M4 on the west and
east edges.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - edge
     - pins
     - place
   * - north
     - 150: ``req0_*``, ``req1_*``, ``res0_*``, ``res1_*``
     - centred on the die (x about 341, over ``chunk_fill``), above the
       steering and result return
   * - south
     - 208: ``clk``, ``rst_n``, ``mem_rst_n``, ``mem_ar*``, ``mem_r*``
     - ``clk`` at mid-edge (x about 341) with ``rst_n`` and ``mem_rst_n``
       beside it, the AXI pins under ``chunk_fill``'s ``mem_`` pins
   * - west
     - 114: ``csr_clk``, ``csr_rst_n``, ``csr_*``
     - beside the register port
   * - east
     - 177: ``scan_en``, ``scan_in[87:0]``, ``scan_out[87:0]``
     - bank chains (``scan_in[63:16]``, ``scan_out[63:16]``) in the south
       channel's span of the edge, the rest in the north channel's span

A bank has 327 pins: 149 on its north edge (``lane0_``, ``lane1_``, ``hit_``),
``clk`` and ``rst_n`` at the middle of the north edge, 151 on its south edge
(``miss_``, ``fill_``) and its scan pins at the west end of the south edge.
``chunk_fill`` has 779 pins. On its north edge lie ``chunk0_``, ``chunk1_``,
``result0_``, ``result1_``, ``inv_``, ``clk``, ``rst_n`` and its scan pins. On
its south edge lie ``miss0_`` and ``miss1_`` at the west end, ``tenant_`` and
``fill_`` west of the middle, the ``mem_`` pins in the middle and ``miss2_``
and ``miss3_`` at the east end.

Channels and tracks
~~~~~~~~~~~~~~~~~~~

A 10.8 um channel has 225 M4 tracks (48 nm pitch) and 168 M6 tracks (64 nm),
393 in all. The rails' via stacks, the top's straps and detours take about a
quarter, which leaves about 295 usable horizontal tracks in each channel. We
count the wires that cross each gap between partitions. The lane payload and
the fill bus are one bus each, shared by all banks. The register port reaches
the core registers at the centre through a bus of about 70 wires (write select
and data, read data and response). Bank scan wires run in the south channel,
and the chains of ``chunk_fill`` and of the top in the north channel.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - gap
     - north channel
     - south channel
   * - bank0 to bank1 (x 150)
     - 228: bank0 lanes and results 149, register bus 70, top chains 4,
       clock, resets and ``scan_en`` 5
     - 213: bank0 misses and fills 151, tenant reads 38, bank0 chains 24
   * - bank1 to ``chunk_fill`` (x 260)
     - 280: lane payloads 98, valids and credits 8, results 94, register
       bus 70, top chains 4, clock, resets and ``scan_en`` 6
     - 291: misses 104, fill bus 101, tenant reads 38, bank chains 48
   * - ``chunk_fill`` to bank2 (x 454)
     - 286: lanes and results 200, ``chunk_fill`` and top chains 80, clock,
       resets and ``scan_en`` 6
     - 253: misses and fill bus 205, bank0 and bank1 chains 48
   * - bank2 to bank3 (x 565)
     - 234: bank3 lanes and results 149, chains 80, clock, reset and
       ``scan_en`` 5
     - 223: bank3 misses and fills 151, chains of bank0 to bank2 72

With the 10.8 um channels of the first placed run and 88 chains, the gaps
beside ``chunk_fill`` were the tightest on paper: 95% (north) and 99% (south)
of the usable tracks between bank1 and ``chunk_fill``. The first global route
of the top (run 9) overflowed in the north channel between x 200 and 400 um,
at up to 1.6 times the horizontal capacity of M2, M4 and M6. The count above
leaves out the top's own wiring there: the north ports, the enable select and
the result return sit at the centre of the north channel, and their local nets
compete with the buses. Repair on the detoured routes then buffered 16,667 nets
against crosstalk, which no limit asks for, and doubled the top's cells.

The routed top (run 10) differs in four points: the router's crosstalk
buffering is off at the top, the channels have 44 rows (11.88 um, inside the
12 um limit, 247 M4 and 185 M6 tracks), a soft placement blockage of 60 um at
the middle of the north channel spreads the north ports and the enable select
to both sides of it, and the global route keeps a reserve of 10% of each layer.
Global route then ends with no overflow before and after repair, and detailed
routing with no violation. The enable flops sit in the west column beside the
register port, and the enable select gates stand at the centre.

Clock distribution
------------------

The root buffer sits at the ``clk`` pin in the south channel. A trunk rises on
M7 over ``chunk_fill`` to the middle of the north channel, and a balanced spine
with double width and spacing runs east and west to each partition's clock pin
(middle of its north edge) and to the top's register groups. SRAM clock pins
join the register tree of their level, never a separate macro tree, and the
top's spine and the partitions' trees use the same buffer cells and layers, so
that their delays scale alike between corners.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - value
   * - insertion, pin to any register, both levels
     - at most 595 ps (714 ps on ``csr_clk``)
   * - skew across both levels
     - at most 100 ps
   * - port registers on the two sides of a boundary
     - within ±20 ps of each other, at every corner
   * - clock slew at register pins (typical)
     - the specification's limit

The top balances each partition's pin arrival against that partition's own
latency from its clock pin to its port registers, as the partition's clock
table gives it at each corner: the top delivers the clock to partition p at
``T − L(p)``, where T is the arrival at the top's centre port registers and
``L(p)`` the partition's mean internal latency. The end banks, about 300 um
from the trunk, set T. Nearer partitions get the same delay through added
buffers. We estimate about 450 ps of insertion to the end banks. The clock
table of each instance (port insertion, latest internal arrival) is a hand-off
view, and its figures are in the runs record.

``csr_clk`` branches from the west end of the spine to its gate in the west
column, which drives the register port's flops and the ``csr_clk`` pin buffer.

As built, the tree under ``clk`` comes from the router's tree builder, bounded to
30 ps of skew and with non-default rules on its upper levels, rather than from
a trunk and spine placed by hand; the scripts then hang the SRAMs on the
register tree and set each partition's pin arrival as above. The clock table
in the runs record gives the insertion and skew that result.

Added buffers come in steps of 20 ps or more, so the delay buffer next to
each partition's clock pin buffer is then sized to bring the pin nearest its
target. An SRAM whose nearest leaf reaches it more than 10 ps ahead of the
registers' mean gets a delay buffer at its pin: the tenant table's SRAM, near
the root, came 40 ps early and set the skew across both levels.

Each partition's clock pin is driven by a ``BUFx4_ASAP7_75t_R`` placed at the
pin, and that buffer by a delay buffer of its own beside it, which drives
nothing else. Both are placed before the tree is built, so that the tree
builder balances the partition with their delays and the partition's
insertion behind them. The partition is signed off alone with the pin
buffer's cell as the driving cell of its ``clk`` port and the transition at
that cell's input bounded (section Partition budgets); the cell is also the
specification's driving cell for every port. The delay buffer gives the pin
buffer an edge that does not depend on the tree net that feeds it: in run 18
the pin buffers hung on tree nets directly, or had their inputs moved up the
tree onto long nets, and saw 13.1 to 48.3 ps at SS against bounds of 7 to
13 ps. Once the tree stands, the delay buffer next to the pin buffer takes
the trim cell that brings the pin nearest its target among those that keep
the transition at the pin buffer's input, rising and falling, inside the
bounds at SS and at FF, with 0.5 and 0.3 ps to spare. Two delay buffers of
its own gave a cleaner edge still, but every partition branch was then later
and the builder delayed the whole tree to match (latest register 547.9
against 513.4 ps at SS after the tree, in the trials of run 19).

The tree builder keeps back 35 to 55 ps of its skew bound for what cells,
legalisation and routing may add. Under the 30 ps bound of the earlier
releases that reserve took the whole bound, so every register was balanced
to the latest branch, a clock-gated FIFO row of the result return; in run 17
the builder also switched to its mode for deep trees (15 levels, 656
buffers, against 13 levels and 616 buffers in run 16), and the top's
registers came 32 to 43 ps later than in run 16. The top's tree is now bound
to 50 ps. The builder then balances to the body of the registers, not to
the latest gated row: the partitions' pin targets at SS came 45.6 ps earlier
for the banks (320.1 to 274.5 ps) and 34.9 ps earlier for ``chunk_fill``
(294.0 to 259.1 ps), and the insertion to the latest register of either
level fell from 586.8 to 518.0 ps (runs 17 and 18, clock table). In run 19
the delay buffer of its own at each partition pin buffer made every
partition branch about 20 ps later, and the builder balanced the rest of the
tree to it; insertion rose to 562.4 ps at SS and skew to 89.4 ps, both
within their limits. The latest sink is then the tenant table's SRAM: the
clock-net repair that follows the SRAM step split the long wire to its clock
buffer with a small buffer, about 69 ps after the SRAM step had placed it
(record r19). Choosing the SRAM's leaf within the repair's wire length, or
repairing the clock nets before the SRAM step, is left for a later layout.

Scan chains are stitched by location before the tree. Once the tree and setup
repair stand, the top orders each chain by its clock leaves, the leaves in
the order of a walk of the tree from its root, so that a hop between flops
that the tree clocks from distant branches is rare: the hold of a shift path
is derated over the part of the two clock paths that is not shared. The
chains are traced past the buffers, inverters and delay cells that repair
put on them. Before run 18 the trace followed buffers alone and stopped at the
first inverter pair, so that 15 of the top's 16 chains kept the placement's
order and hold repair padded some 2,600 shift paths; with all 16 ordered, the
top's hold cells fell from 7.47% to 2.51% of its cell area (runs 17 and 18).
From release 1.3 the partitions order all their chains the same way (section
Scan).

In release 1.3 each SRAM's clock gate stands at the macro's clock pin, with a
clock buffer after it to drive the wire into the pin, and the gate is hung on
the register tree like the SRAM buffer before it. The clock nets are repaired
before the SRAMs are hung on the tree, so that the tenant table's SRAM, the
latest sink of release 1.2 (545.8 ps at SS after the tree, 562.3 ps after
routing), now stands at the registers' mean (465 to 468 ps after the tree).
Two rules were added at the top. A clock gate with 16 registers or more whose
registers' mean arrival lies more than 10 ps after the registers' mean has its
clock input moved up the tree while that brings them nearer, since the tree
builder hangs a gate on a leaf and builds the gate's own subtree below it. A
partition pin's buffer moves up the tree only onto a net whose driver stands
within 60 um, since a bank's pin moved onto a net driven from 145 um away saw
13.8 to 16.0 ps at its buffer's input against bounds of 7 to 13 ps. The tree
took 11, 14 or 15 levels as the placement moved (the builder's reserve takes
the whole 50 ps bound in every run). The path that binds at the top runs from
the north port's payload-gated registers to the far bank's lane valid, and it
meets setup by 9.9 ps on the signed-off layout of run 24.


Timing budgets
--------------

Setup uncertainty is 25 ps and hold uncertainty 10 ps in both modes. Budgets
count from the mean clock arrival at the registers, except AXI4-Lite, which
counts from the forwarded clock at its pin.

The scan ports take an outside share of 50 ps in ``func``. The test controller
samples ``scan_out`` only in ``shift``, and the path from the far banks' chain
ends crosses the die, so it keeps the rest of the cycle. The register port's reset
state has two ``clk`` periods to its gated outputs (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - max (outside share)
     - min
     - reference
   * - north: ``req*``, ``res*``
     - 380 ps
     - 0
     - mean ``clk`` arrival
   * - south: ``mem_*``, ``rst_n``, ``mem_rst_n``, and ``csr_rst_n`` (west
       edge)
     - 470 ps
     - 0
     - mean ``clk`` arrival
   * - west: AXI4-Lite ``csr_*``
     - 940 ps
     - 0
     - ``csr_clk`` at its pin
   * - east: ``scan_*`` in ``func``
     - 50 ps
     - 0
     - mean ``clk`` arrival
   * - every port in ``shift``
     - 4 ns
     - 0
     - mean ``clk`` arrival
   * - partition ports in ``func``, every bank position
     - 600 ps, up to 760 ps for some groups (section Partition budgets)
     - −20 ps
     - the partition's mean ``clk`` arrival
   * - partition ports in ``shift``
     - 5 ns
     - −20 ps
     - the partition's mean ``clk`` arrival

``csr_rst_n`` comes from the reset controller on ``clk``, as ``rst_n`` does,
so its budget of [0, 470] ps counts from the mean ``clk`` arrival. The limits
bind each key to the first entry that sets it. While the ``clk`` ports' entry
did not name its reference, ``csr_rst_n`` took the pin reference of the
AXI4-Lite entry. The limits now name the mean arrival for the ``clk`` ports and
for the lane ports, and sign-off reads ``csr_rst_n`` as this section gives it
(run 14, check sdc).

In ``shift`` every input, the AXI4-Lite ones too, is driven on ``clk`` with a
minimum of 0 from the mean arrival. The layout flow times ``func`` alone, where
the AXI4-Lite inputs count from the forwarded clock, so a layout-only
constraint file gives hold repair the ``shift`` minimum on them as well.

Partition budgets
~~~~~~~~~~~~~~~~~

The outside share of 600 ps leaves 941 − 600 − 25 = 316 ps inside, and after
the flop's setup, the port register's offset from the mean and the derate,
about 240 ps from the pin to the first register (or from the last register to
the pin). That is why every partition port is registered at its pin. The
longest outside path runs from the top's north input register through the
steering (enable lookup, bank select, credit check) and about 300 um of
repeated channel wire to an end bank. We estimated 50 ps clock to output,
250 ps of steering and 150 ps of wire, about 450 ps of the 600.

A budget must hold in every position where the partition is placed. The
hand-off's budget table (``make handoff``) measures the top's share at every
partition pin in all four bank positions, on the routed top with sign-off's
parasitics. It counts exactly as the partition's own sign-off does: from the
register that sign-off names as the reference of the port budgets, with that
register's late arrival for both setup checks and its early arrival for both
hold checks. The port groups that took more than 600 ps in the worst
position were given that figure with some margin, where the partition had
the inside slack to give, and the partitions were closed to the smaller
inside share. In ``shift`` the top's own 4 ns at the die's pins comes on top
of the scan and memory wires across the die, so each partition allows 5 ns
outside, of its 10 ns period.

.. list-table::
   :header-rows: 1

   * - partition
     - ports
     - mode
     - outside, max
     - top's share, worst position (run 17, sign-off's parasitics)
   * - both
     - every other port
     - ``func``
     - 600 ps
     - under 600 ps
   * - ``lookup_bank``
     - ``hit_valid`` (out)
     - ``func``
     - 760 ps
     - 687 ps, ``u_bank3``
   * - ``lookup_bank``
     - the other ``hit_*`` (out)
     - ``func``
     - 720 ps
     - 664 ps, ``hit_lane`` at ``u_bank3``
   * - ``lookup_bank``
     - ``lane0_valid``, ``lane1_valid``, ``scan_in``
     - ``func``
     - 680 ps
     - 634 ps, ``lane0_valid`` at ``u_bank3``
   * - ``lookup_bank``
     - ``scan_out``
     - ``func``
     - 720 ps
     - 603 ps, ``scan_out[6]`` at ``u_bank0``
   * - ``lookup_bank``
     - ``miss_*`` (out)
     - ``func``
     - 640 ps
     - 593 ps, ``miss_tenant[3]`` at ``u_bank3``
   * - ``chunk_fill``
     - ``chunk0_tenant``, ``chunk1_tenant``
     - ``func``
     - 640 ps
     - 554 ps
   * - ``chunk_fill``
     - ``fill_*`` (out)
     - ``func``
     - 700 ps
     - 652 ps, ``fill_tenant[7]``
   * - ``chunk_fill``
     - ``result0_*``, ``result1_*`` (out)
     - ``func``
     - 660 ps
     - 483 ps, ``result1_valid``
   * - ``chunk_fill``
     - ``mem_ar*`` and ``mem_rready`` (out)
     - ``func``
     - 680 ps
     - 637 ps, ``mem_araddr[35]``
   * - ``chunk_fill``
     - ``scan_out``
     - ``func``
     - 680 ps
     - 548 ps, ``scan_out[7]``
   * - both
     - every port
     - ``shift``
     - 5,000 ps
     - 4,563 ps, ``scan_in[9]`` at ``u_bank0``

``chunk_fill``'s ``mem_rst_n`` and ``mem_arready`` come from the die's south
pins through the top's buffers alone, so the top's part of each is the die's
outside share of 470 ps and the wire to the partition pin, within the 600 ps
of every other port.

Two things at the top decide whether these hold. First, the routed stage's
hold repair keeps slack in hand at ends that already meet its margin, and it
put a delay cell behind the port buffer of ``chunk_fill``'s read requests,
which had about 40 ps of hold at FF without it and whose share paid for it.
The ECO stage takes such cells out of the paths from a partition's outputs
to the die's pins, and sizes a port buffer back from a delay cell, wherever
hold keeps the routed margin. Second, the partitions' chain ends run across
the die to the scan pins in the east, and in ``func`` only the partitions'
shares bound them, since the die gives them 50 ps outside. The top's flow
times the die's scan outputs with 200 ps outside for that reason.

The minimum stays at −20 ps for every port and mode. Each partition's SDC
drives ``clk`` with ``BUFx4_ASAP7_75t_R``, the cell that the top puts at each
partition clock pin, with the transition at its input held between the
bounds of one line of the SDC (``clk_input_transition_bounds``: 7 to 13 ps
at SS, 3.5 to 6.5 ps at FF). The timer adds to a port with a driving cell
only the cell's delay beyond its delay with no load, so the partition alone
counts its clock from the driving cell's input plus that no-load delay (27
to 31 ps at SS and 14 to 16 ps at FF for this cell at these transitions,
derated as the SDC derates cells). The budget table and flat timing's
clock-edge table count the top's side from the same point: the arrival at
the pin buffer's input plus the buffer's no-load delay at the transition
found there, early at the least transition and late at the largest. Flat
timing also checks that the transition at every pin buffer's input, rising
and falling, lies within the bounds.

In run 18 the top's side counted from the pin buffer's input alone, and the
pin buffers at the outer banks and at ``chunk_fill`` hung on slow tree nets
(up to 48.3 ps at SS), so the reference registers read 30 to 45 ps later in
the top than alone and the table missed 31 pin budgets while flat timing met
every path (record r18). In run 19 each pin buffer has a delay buffer of its
own (section Clock distribution), the transitions lie within the bounds at
all five instances, and the reference registers read 1.4 to 2.1 ps later in
the top than alone at SS and 0.8 to 1.2 ps later at FF (flat timing's
clock-edge table, record r19).

Boundary hold
~~~~~~~~~~~~~

Hold across a boundary is met by clock alignment, not by delay cells in the
channels, where the request, result and fill buses share tracks with their
repeaters. A register-to-register path with no added delay meets hold at FF
only while capture is at most about 20 ps later than launch: 40 ps clock to
output, less 10 ps of hold and 10 ps of uncertainty. Hence the rule that the
port registers on both sides of every boundary lie within ±20 ps at every
corner, and the partition minimum of −20 ps. Every partition input is padded
inside the partition so that data arriving 20 ps before its mean clock still
meets hold. Partition outputs change no earlier than a clock to output after
the mean, so the top's capture side needs padding only on short paths. These
short boundary paths get their delay at the top's centre:

- ``result0_*``, ``result1_*``, ``chunk0_credit``, ``chunk1_credit``,
  ``inv_ack`` and ``inv_stale_busy`` from ``chunk_fill`` into the top's centre,
  which lies right above it.
- ``hit_*`` from ``u_bank1`` and ``u_bank2``, whose clusters face the centre,
  wherever the flat hold run at FF shows that the wire alone does not cover
  the requirement.

Paths between partitions (the ``miss_`` and ``fill_`` links of ``u_bank1`` and
``u_bank2`` to ``chunk_fill``, a few tens of um at most) and from the die's AXI
pins and ``mem_rst_n`` into ``chunk_fill`` are covered by the partitions' own
padding. The budgets must hold for every bank position, and the flat timing
run checks them with all four banks placed. Hold buffers stay under 10% of cell area, and SLVT cells under
25% of cells.

The SRAM read stage is the longest inside a partition: 240 ps to the macro
output, about 12 gate levels of compare and select, wire and setup, about
0.8 ns of 941 (estimate).


Power
-----

Partitions have M1 and M2 rails and M5 and M6 straps, with supply pins on M6.
SRAMs take their supply from M4 bars across the macro, reached from the M5
straps that pass over them. The top adds M7 straps, joined to the partitions'
M6, and M8 and M9 straps fed at bump points on M9.

Sign-off feeds each hardened block's current into its supply pins at the
block's centre, and the top's drop is then set by the run of M6 pin strap from
that point to the nearest M7 strap (0.38 ohm a square on 0.288 um) and by the
run along the M7 strap (0.4 ohm a square on 0.544 um) to M8. The M7 straps keep
their pitch of 8.64 um but are laid out so that a VDD strap crosses the centre
of ``chunk_fill``, which draws most (the banks' centres then lie within 1.4 um
of a VDD strap, and ``chunk_fill``'s VSS strap 1.144 um away), and M8 takes the
pitch of M7, so that no M7 run to M8 exceeds 4.32 um.

The static drop limit of 3% per rail is split between the levels, because
their drops add: 1% inside a partition and 2% at the top. SRAM power is taken
as 3 mW per 256x128, 2 mW per 256x64 and 1 mW for the others.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - SRAM power
     - drop limit
   * - bank (each)
     - 11 mW
     - 1%
   * - ``chunk_fill``
     - 18 mW
     - 1%
   * - top's own
     - 1 mW
     - 2%

The SRAMs add 63 mW. The cell power comes from the activity of the sustained
workload run, and the drop figures are in the runs record.

Power over the workload's window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3, every level's sign-off takes power over the workload's
measured window: from the ``window_start_ns`` figure to the ``window_end_ns``
figure that the workload run prints, in which both lanes are busy and every
lookup hits, at TT. The top's run counts each partition by its Liberty, which
gives none, so the whole engine's figure is the top's own plus four banks and
``chunk_fill``. ``make power-breakdown`` runs sign-off's power check of each
level in a folder of its own and splits the figure by class of cell
(``scripts/power_breakdown.py``).

Release 1.2's layouts measured so are the baseline (run 22):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - level
     - window (mW)
     - whole run, run 20 (mW)
     - largest class
   * - bank (each)
     - 28.45
     - 28.18
     - SRAMs, 15.07 (53%)
   * - ``chunk_fill``
     - 54.43
     - 54.27
     - SRAMs, 29.98 (55%)
   * - top's own
     - 10.95
     - 10.02
     - combinational, 3.48 (32%)
   * - whole engine
     - 179.18
     - 177.01
     - SRAMs: 89.2 dynamic, 63.0 fixed

The breakdown (record r22) shows three things:

- The SRAMs' Liberty views charge 1.345 pJ on each edge of the clock pin,
  whether or not the macro is enabled: 2.86 mW a macro at 1.0625 GHz. The
  31 macros' dynamic power is 89.2 mW, half of the whole figure, nearly all
  of it in their clock pins. No SRAM clock is gated. Over the
  window a bank's five SRAMs are enabled in 38.3% of cycles, ``chunk_fill``'s
  chunk store in 5.6 to 6.0% and its waiter store and the tenant table in none.
  The fixed figures above (63 mW) do not depend on activity.
- The logic is small beside them: clock network, flip-flops, combinational and
  hold cells draw 2.38 mW in a bank, 6.45 mW in ``chunk_fill`` and 6.96 mW in
  the top's own logic. Hold cells draw 0.21, 0.54 and 0.12 mW. Leakage outside
  the SRAMs is at most 0.02 mW at each level.
- The clock gates already stop most registers: of the 309 gates, 285 are
  enabled in under 5% of the window, and they hold 11,063 of the 12,048 sinks
  behind gates. The flip-flops behind no gate are 344 in a bank (202 of them
  port registers), 1,917 in ``chunk_fill`` (455 in the waiter store, 443 in
  the fill engine and 395 in the merge file, nearly all without a change in
  the window) and 281 in the top.

Recovery of release 1.3, in order of estimated gain:

1. **SRAM clock gates.** Each SRAM's clock passes a ``clock_gate`` whose
   enable is the macro's own enable (read or write) and whose test enable is
   ``scan_en``, inside the SRAM wrapper. The clock pins' power then follows
   the enable rates: an estimated 8.9 mW saved in each bank, 27.3 mW in
   ``chunk_fill`` and 2.9 mW in the top, 65.8 mW in all, which brings the
   whole figure to about 113 mW (37% below the baseline). A macro's output
   then holds its last read in a cycle without enable, where the model gives
   unknown data; the design reads a macro only in the cycle after a read
   (section Memories), so no result changes. In shift the gate is open, as
   the clock is now. In the layout the gate stands at the macro's clock pin,
   in the place of the flow's own SRAM clock buffer, fed from one level above
   the nearest ungated leaf, with the same lateness rule (section Clock
   distribution). The saving rests on the views' estimate: whether a real
   macro draws its clock energy in a cycle without enable is not known.
2. **Scan chains of the partitions in the tree's order.** Hold cells are
   little power but much area: the bank's 2,798 hold cells are 9.75% of its
   cell area, 62% of them on shift paths (run 19). The partitions' chains take the order of a walk of the clock
   tree, as the top's do, so that shift paths need few hold cells (target: at
   most 5% of release 1.2's bank cell area).
3. **Registers behind no gate with a low change rate.** ``chunk_fill``'s
   waiter store, fill engine and merge file registers change in under 1% of
   the window's cycles. Their clock pins and their share of the leaves draw an
   estimated 0.6 to 0.9 mW (1.1 to 1.6% of ``chunk_fill``, under 1% of the
   whole). They are gated after items 1 and 2, if the estimate at placement
   holds, with the rules below.
4. **Downsizing after routing.** Combinational cells draw 0.70, 0.90 and
   3.48 mW and the cells' leakage outside the SRAMs is at most 0.02 mW at
   each level, so downsizing
   gains little power; it serves area (utilization, below) and is judged
   after items 1 to 3.

Rules for any new clock gate: a gated register with a synchronous reset has
its domain's reset in the gate's enable, so that a reset of one domain alone
still clears it; registers at a partition's ports and the top's boundary
registers stay ungated, or are gated at their leaf with the gate's earlier
clock counted in the partition budget table; the enable path meets the gate's
setup at SS; every gate opens in shift through its test enable, so no flop
leaves its chain. Every island of spare cells keeps an ungated leaf net within
reach.


Recovery as built in release 1.3 (run 23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Items 1 and 2 are built; items 3 and 4 are not. Power over the same window,
by sign-off's power run of each level (record r23):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - level
     - release 1.2 (mW)
     - release 1.3 (mW)
     - change
   * - bank (each)
     - 28.45
     - 19.30
     - −32.2%
   * - ``chunk_fill``
     - 54.43
     - 26.90
     - −50.6%
   * - top's own
     - 10.95
     - 8.76
     - −20.0%
   * - whole engine
     - 179.18
     - 112.85
     - −37.0%

The SRAMs' dynamic power fell from 14.42 to 5.52 mW in a bank and from 28.69
to 1.36 mW in ``chunk_fill``; the tenant table's is 0, its gate never opening
in the window. The estimate of item 1 (65.8 mW) held: the whole figure fell
by 66.3 mW. On the signed-off layouts of run 24, with the reset mends, the
whole engine takes 112.52 mW (−37.2%) and ``chunk_fill`` 26.92 mW.

The gates move the clock's sinks apart. The banks' gated SRAMs are clocked
135 ps into the bank, ahead of its flops, and the top's gated result FIFO rows
come up to 40 ps after the median of the top's registers, so the skew over both
levels is 133.7 ps at SS against the limit of 100 ps (96.9 ps at FF; clock
table, run 24). It stays open with release 1.3.

Item 2 took the bank's hold cells that feed a scan input directly from 1,736
to 188, but its hold cells as a whole only from 225.6 to 118.2 um², against the target
of 115.6 um²: most of what is left pads its input ports, each about 100 ps at
FF to cover the port registers' insertion. HB delay cells in the bank's hold
repair gave 62.3 to 66.1 um², but each of the two such layouts left one path
that the repair could not close (a ``scan_in`` hold 1.1 ps short at sign-off;
``hit_valid`` 5.1 ps short of setup in the router), so the bank keeps
buffers. ``chunk_fill``'s hold cells fell from 393.2 to 287.5 um² (run 24). The
top's are 207.4 um² (run 24), against release 1.2's 76.5 um².

The outline stays release 1.2's: both partitions keep its core width
(``outline_core_width``), since sized from their cells the clock gates would
have widened each by a site. The function's cells take 4.6% less area in the
bank and 0.6% less in ``chunk_fill``; at ``6_final`` the function's cells and
macros fill 59.03% and 58.95% of the cores (release 1.2: 60.01% and 59.11%),
and the white space is 40.97% and 41.05% of each core, beside the starting
utilization of 54.00% and 52.04%.


Scan
----

Chains hold at most 300 flops and are stitched at each level after the first
global placement, by location. Each level declares its chains as ``scan_in``
and ``scan_out`` buses in its RTL. The top brings every chain of every level to
its own east-edge port, without joining chains across levels.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - level
     - chains
     - top ports
     - flop capacity
   * - top's own
     - 16
     - ``[15:0]``
     - 4,800
   * - ``u_bank0`` to ``u_bank3``
     - 12 each
     - ``[27:16]``, ``[39:28]``, ``[51:40]``, ``[63:52]``
     - 3,600 each
   * - ``u_chunk_fill``
     - 24
     - ``[87:64]``
     - 7,200

That is 88 chains, with 176 scan ports and ``scan_en`` on the east edge. In
``shift`` every flop takes ``clk`` (``csr_clk`` equals ``clk`` then), so no
chain crosses clocks and no lockup latch is needed. ASAP7's scan flop has only
an inverted output, so each chain inverts at every flop.

The chain counts follow from the flop counts of the first synthesis (section
Size). Each level's chains hold its flops with some room, the bank's with the
least, a few percent.

After the clock tree each chain is ordered by clock leaf (section Clock
distribution). From release 1.3 every level, the partitions too, traces its
chains past the buffers, inverters and delay cells that repair put on them
and orders all of them by a walk of the clock tree: the flops of one leaf
are neighbours, and every subtree is walked whole before the next. Under
each node of the tree the subtrees follow each other nearest first, from
where the chain stands, and the subtree nearest to the chain's ``scan_out``
pin is kept for last, so that the chain ends beside its port. Taken by the
buffers' names, the walk made the partitions' scan wires 1.6 to 1.8 times as
long as the leaf order of release 1.2 and left a ``chunk_fill`` chain ending
150 um from its port, 23 ps short of its output budget at global route
(release 1.3's trials). In ``chunk_fill`` a subtree counts as near to the
port as its nearest leaf: by the centre of the whole subtree, a gated subtree
spread over the partition was kept for last, and a chain ended 141 um from
its port, 8 ps short of its output budget, with a leaf 19 um from the port
(run 26's trials). The bank and the top keep the subtrees' centres, because
the nearest leaf moved the bank's chains enough to leave 4 overflows at its
global route. Chains keep their length (at most 300 flops) and ports.


Spare cells
-----------

Every level holds spare cells, so that a later change can be made in the metal
and via layers alone. They are islands of a fixed mix of the kit cells that
the netlists use most, which covers most small changes to control logic:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - cells of an island
     - use
   * - ``NAND2xp5``, ``NOR2xp33``, ``INVx1``, ``BUFx2``
     - any small function, inversion, repeating a wire
   * - ``AO21x1``, ``OA21x2``
     - set/clear terms, enables, multiplexing
   * - ``XOR2xp5``
     - comparison, parity
   * - two ``SDFHx1`` (RVT, the design's own flip-flop)
     - a register, a delayed strobe
   * - ``TIELOx1``, one for every 12 inputs at most
     - holds every input low until a change takes it

All are RVT. The gates are spread evenly over the mix, and an island holds as
many as brings the level's spare cells to about 1.5% of its placed cells (the
count after placement, before the clock tree and hold repair, which add about
a fifth). Every input is on a tie-low cell of the island, and every output is
left open. The spare flip-flops take no clock and are in no scan chain: a
change that uses one joins its ``CLK`` to the nearest leaf net of the tree that
no clock gate drives, which the hand-off's spare listing names for every island
with its distance, and uses ``QN``. A leaf behind a gate stops whenever the
gate's enable is low, which in all-hit traffic is most cycles.

The islands cover the level's standard-cell area: the core's rows less the
macros and partitions with their halos and less the hard placement blockages,
which the flow finds by query. Islands stand on the points that a
farthest-point cover gives for a radius of 38 um, then move towards the
centre of the area that each serves while the cover holds, so that every point
of the standard-cell area has an island within about 40 um. In the top that
area is the west register-port column, the north and south channels and their
ends; the first island stands beside the south AXI4 pins, where logic of the
memory port would go.

The flow inserts them after placement and timing repair and before the clock
tree (``flow/common/spares.tcl``), names them ``spare_<island>_<cell>``,
legalises them around their island's point and fixes them. Repair leaves the
gates and tie cells alone; the flip-flops are left free, since the tree builder
stops on a register it may not touch. The outline and the starting
utilization of the function's cells (54% and 52%) do not change: the spares
go into the white space. The targets check reports them apart (count, area
and the utilization they add) and counts hold cells and SLVT over the
function's cells alone.

No sign-off check needed an entry for them: structure, equivalence with the
synthesised netlist and with the RTL, crossings and LVS pass with the spare
cells in the netlist (run 18).


Metal-only change of release 1.2
--------------------------------

Release 1.2 adds STATUS.MEM_ERROR (Route lookup engine: interface, section
Register map) to release 1.1's layout in metal and via layers alone. The RTL
change is in the register file and the top module. The partitions do not
change, and their GDS is release 1.1's.

The flag is three registers, each written once in the RTL:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - register
     - next value
     - where it stands
   * - ``mem_error_clear``
     - ``inv_start`` or core reset (``rst_top_q`` low)
     - west column, beside the register file (island i01)
   * - ``mem_error_set``
     - an error beat taken with the core out of reset
     - south channel, by the AXI4 pins (island i00)
   * - ``mem_error``
     - ``mem_error_set`` or (``mem_error`` and not ``mem_error_clear``)
     - south channel (island i00)

Both terms reach the flag one cycle late, so they meet there in the same
cycle, and a beat in the acceptance cycle sets the flag although the command
clears it. STATUS reads ``mem_error`` through an AND-OR in front of
``response_data[3]``.

Layout
~~~~~~

The base is release 1.1's layout, rebuilt from committed files. The top is
synthesized from release 1.1's two files, kept unchanged in
``rtl/release_1_1``, and the flow checks every level's database, DEF and GDS
against the hashes recorded for release 1.1 before the change starts. It
stops on any difference.

The change is a stage of the top's flow (``7_eco``, after ``6_final``). It
connects spare cells and nothing else, and a record of every cell's master,
place, orientation and status, taken before and after, stops it on any
difference. The changed nets are routed again with the top's layer rules.

- The set term stands in island i19, next to the input buffers of the read
  channel. The core reset comes from its buffer tree near i00 and joins the
  term last, beside the flop, because that tree reaches the south channel
  late (1,198 ps at ss against a 1,335 ps requirement).
- The inputs reach the set flop from 0 ps outside, and its leaf is about
  50 ps later than the mean that the input budget counts from. The four
  gates of the term and the 60 um wire from i19 give its hold at ff 29 ps.
- The clear and the flag cross the 350 um south channel and the west column
  as register-to-register paths, repeated about every 60 um at every island on
  the way (i20, i10, i21, i05, i15, i07, i16) by their ``BUFx2`` and their
  ``OA21x2`` with A2 left on its tie. One inverter on each turns ``QN``.
- Each spare flop joins the nearest leaf net of the clk tree: clknet_leaf_36
  for the clear (17 um), clknet_leaf_39 for the other two.
- Synthesis merged ``inv_start`` with the invalidate control's idle test, so
  the clear is rebuilt from the two terms that the merged gate combines.
  STATUS's select exists only inverted, and a NOR2 makes it again. Equivalence
  with the resynthesized RTL and with the RTL proves both.

The change uses 30 spare cells (27 gates and three flops) and routes 55 nets
again: 31 new ones, 13 of the base that gain or lose a pin, and 11 tie nets
that spare inputs leave. The gds-layers check lists the layers that
differ between the releases at every level. Only M1 (V1 enclosures), V1 to V6
and M2 to M7 change in the top.

The three flops are not scanned. Their ``SE`` and ``SI`` stay on their tie
cells, so no chain changes. Their cones hold 160 stuck-at faults of 119,862 in
the top's own cells (0.13%), counted on the pins of the cells used. A scan test
with one capture can't detect them, since they are only seen through the
unscanned flops. The testbench covers them in function.

Release 1.3 takes the change in from RTL. The top is synthesized from its
current RTL (``designs/route_lookup.json``) and laid out with it, and every
level ends at ``6_final``: ``rtl/release_1_1``, the base hash check, the
``7_eco`` stage, the change map, the ``[frozen]`` section of the top's
sign-off and the gds-layers check left the build. The three registers are
scan flops on the top's chains, placed with their logic, and the spare
islands are inserted in full again, none of them in use. The description
above is release 1.2's, which builds from its own commit (``4860032``, where
``make signoff`` rebuilds release 1.1's base and the change).


Test plan
---------

One self-checking testbench serves all three levels, with the engine as its
design. Every run checks each result against the reference model, the request
and AXI rules of the ports in reset and in operation, and the register port's
holding rule and reset length (Route lookup engine: interface, section AXI4-Lite
register port). The model also keeps MEM_ERROR from the error beats taken at the
memory pins, the accepted commands and the core resets, and bit 3 of every
STATUS read must match it wherever the flag holds one value from the read's
handshake to its response. A run is chosen with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - run
     - scenario
     - what is checked
   * - ``workload``
     - tenants 5 and 6 with 128 warmed lines each, both lanes at full rate
       for a 20,000-cycle window
     - results; the figure ``lookups_per_cycle``
   * - ``latency``
     - two tenants whose pointers share eight chunks, then 256 single
       lookups of warmed lines; four lines fill a set and the addresses one
       tag bit away are looked up
     - no read for a warmed line or chunk; the figures
       ``first_level_latency`` and ``chunk_latency``; every neighbour misses
   * - ``misses``
     - 48 waiters on one cold line, every waiter slot held, more chunks than
       CAM slots, cold misses with and without backpressure
     - no second read of an address that is being read; no chunk read twice
       while it stays cached
   * - ``errors``
     - parity errors, flagged chunk entries and memory errors on lines and
       chunks, with AR stalls and idle read data
     - each of MEMORY, TABLE and HOP is seen, and every result matches
   * - ``invalidate``, ``invalidate +seed=2``
     - 30 rounds of LINE, TENANT and ALL commands, chunk rewrites and tenant
       moves in traffic, with read data held as the command arrives
     - no lookup returns a stale or mixed table version
   * - ``reset_core``
     - three core resets in traffic, one with an AR held across the reset
     - ports low in reset, ``csr_clk`` keeps dividing, the beats of abandoned
       reads come late and are discarded, the enables are cleared
   * - ``fills``
     - bursts of lines for bank 0 during tag walks, a full fill buffer, and
       commands on a nearly full buffer
     - the lines stay cached after their fills; refused commands answer
       SLVERR
   * - ``reset_csr``
     - three register port resets of 6 to 30 cycles in traffic
     - readies low, the registers keep their values, a command completes
   * - ``reset_both``
     - core and register port resets together, and a memory reset inside a
       core reset
     - ``csr_clk`` stops while both are low, readies low, abandoned reads
   * - ``tenants``
     - lookups with no tenant enabled, then enables written while lines of
       those tenants are cached
     - DISABLED or HOP as the enables allow
   * - ``registers``
     - every register read and written, unmapped offsets, address bits 1:0,
       a command while one is busy, accesses around a core reset, a command
       before READY
     - data and responses, SLVERR where required, INV_BUSY and INV_DONE
   * - ``registers``
     - two writes with AW and W 1 to 3 edges apart, address first and data
       first, the next write's channel offered at once
     - both registers read back; no ready while its channel is held
   * - ``registers``
     - misses of one bank go on through a TENANT tag walk of an idle tenant,
       then every line read is looked up again
     - results from the macros match memory, so an install kept its own
       fill-buffer entry
   * - ``reset_csr``
     - two short register port resets that end on either ``csr_clk`` phase
     - readies low at the first five ``csr_clk`` edges after the release and
       high at the sixth
   * - ``tenants``
     - a TENANT_TABLE write or read 0 to 15 cycles after a burst of eight
       misses, so that it meets the fill engine's tenant reads
     - a write answered at the fourth ``csr_clk`` edge, a read by the fifth,
       and the data read back
   * - ``latency``
     - four lines fill a set and four more follow, in two banks
     - no read when the last four are looked up again
   * - ``latency``
     - lane 0 streams pointers to bank 0 and lane 1 to bank 1, each with a
       pointer to a higher bank every 50 lookups
     - every result within 100 cycles
   * - ``workload``
     - both lanes send every lookup to bank 2 for 1,000 cycles, then a
       TENANT command for an idle tenant walks the tags
     - each lane takes at least 40% of the cycles; every result within 24
       cycles, and within 48 during the walk
   * - every run
     - The memory network drives random RID, RDATA, RRESP and RLAST in every
       cycle where RVALID is low, from the run's seed.
     - The read master ignores them. An ARID stays in flight until its taken
       RLAST beat, so no ARID is reused while its read is outstanding.
   * - ``misses``
     - Tenants 18 and 16 differ only in tenant bit 1 and use the same 32
       pointers. After an ALL command clears the CAM, chunks of tenant 18 fill
       slots 0 to 26 in order. Tenant 16 then looks up the pointers held in
       slots 26, 13 and 0.
     - Each lookup of tenant 16 reads its own chunk and returns its own entry.
       A recheck that took the slot of tenant 18 would replay forever and
       trip the hang watchdog.
   * - ``misses``
     - Lane 0 streams 240 chunk hits on macro 5 while lane 1 sends one chunk
       hit on the same macro every 25 cycles.
     - Every chunk hit of lane 1 returns within 20 cycles, so the lanes take
       turns on the macro. The ``misses`` run measures 11 on lane 1, against
       the chunk latency of 10 from the ``latency`` run.
   * - ``misses``
     - The memory network holds ARREADY low, so the reads of lines A0 to A2
       (banks 0 to 2) stay in the read master while 60 lookups of them join
       their entries. The data of line B (bank 3), read earlier, returns
       during that stream, with no other returned read ahead of it.
     - The waiter of line B is answered within 30 cycles of its beat, so the
       walk still gets the waiter store port. The ``misses`` run measures 9.
   * - ``misses``
     - In six rounds, the memory network holds ARREADY low while both lanes
       send 60 misses each of lines C0 to C2 (banks 0 to 2), the lanes one
       bank apart, so the merge stage takes a miss in every cycle. The data of
       line D (bank 3) is released 16 to 21 cycles into the stream, one cycle
       later in each round. Lines C0 to C2 are not yet read, so no other
       returned read waits ahead of line D in the return queue.
     - The waiter of line D is answered within 20 cycles of its beat in every
       round, so the walk's first read does not wait behind the stream. The
       ``misses`` run measures 9 in every round.
   * - ``misses``
     - After the sixteen chunks of tenant 11 have been met by lookups as their
       reads complete, they are invalidated with CHUNK commands and met again
       for 3,000 cycles by lookups whose lines are cached, so that no line
       miss waits and takes the line turn.
     - No chunk is read twice while it stays cached, and every result
       matches. Chunk misses meet their chunks' installs at the merge file's
       CAM check, which a check that never hits fails with wrong next hops.
   * - ``errors``
     - Every chunk of tenant 15 fails. Held line reads and chunk reads take
       merge entries 0 to 29, so one failed chunk is read under ARID 30. From
       its last beats on, a lookup of that chunk arrives every four cycles.
     - Every lookup is answered MEMORY. Misses after the entry was answered
       read the chunk again (at least two reads) and never join the answered
       entry, whose walk may already be over.
   * - ``reset_core``
     - A core reset abandons 24 line reads whose data the memory network
       holds. Eight new misses follow the reset before the data is released.
     - The new reads use ARIDs outside the abandoned ones, the late beats are
       dropped and every later lookup returns the model's result.
   * - ``reset_core``
     - A TENANT command for an idle tenant meets a one-cycle core reset, 0 to
       36 clk cycles after its write starts, one offset a round. The write is
       offered with address and data together on a csr_clk edge, so each
       offset meets a fixed cycle of the command. At offset 4 the reset
       reaches chunk_fill in the cycle where it takes the command for the
       fill bus. After each reset, 32 cold lines of one tenant are looked up
       in bank 0, more than its fill buffer holds.
     - Every line of the burst returns within 300 cycles. An invalidate of
       the cut-short command that reached the banks during their reset walk
       would hold their installs behind a second walk of every set, and the
       burst would then take more than 490 cycles. The ``reset_core`` run
       measures 196.
   * - ``fills``
     - In each round of the nearly full fill buffer, the line that waits for
       a fill credit is looked up once it has been answered.
     - The lookups read the line again and are answered. None joins the
       answered entry.
   * - ``registers``
     - Every line read of tenant 60 fails. The memory network holds one such
       read and offers its beat for a single edge, with SLVERR and then with
       DECERR. A command is then accepted and an error beat follows while it
       runs, and a second command is refused.
     - STATUS shows MEM_ERROR after either response, clear after the next
       accepted command, and still set after the refused one.
   * - ``registers``
     - With MEM_ERROR set, a register port reset, a core reset, and both
       resets together. A STATUS read is offered as each reset ends, so that
       it is taken in the first cycle the port allows.
     - The first read returns 0xD after the register port reset (the flag
       kept) and 0 after the other two.
   * - ``registers``
     - With MEM_ERROR set, a core reset of one cycle, driven from a rising
       edge so that R and H are known, and one error beat placed at H+1;
       then a second such reset with the beat at H+2. Only so short a reset
       lets a beat be taken there, because mem_rready is low from R+5 until
       the core has left reset.
     - MEM_ERROR reads 0 after the beat at H+1 and 1 after the beat at H+2.
   * - ``registers``
     - A LINE command is written on a csr_clk edge with address and data
       together, and with the data one csr_clk edge later, so that its
       acceptance edge A is known (Route lookup engine: interface, section
       Register map). One error beat is placed at each edge from A-3 to A+3
       (A-1 to A+1 with the data later), which covers both csr_clk phases on
       each side. The bench fails the step if mem_rready was low at that
       edge.
     - After done, MEM_ERROR reads 1 for a beat at A or later and 0 for a
       beat at A-1 or earlier.
   * - ``reset_core``
     - Every chunk of tenant 44 fails on all 32 beats. One chunk read streams
       a beat every edge, offered only where mem_rready is high, into a core
       reset of 8 cycles. The remaining beats are held until the first STATUS
       read after the reset has been answered; then one is placed at the
       first edge where mem_rready is high, and the rest drain.
     - The first read shows 0, although error beats were taken from R+2 to
       H+1 (the run takes three). The first abandoned beat after the reset
       (at H+11 in the run) sets MEM_ERROR again.
   * - ``errors``
     - STATUS reads and LINE commands for an unused tenant, one every 100 to
       400 cycles of the 12,000-cycle traffic window.
     - MEM_ERROR matches the model among the random error beats of the
       traffic.
   * - ``reset_results``
     - Both lanes send hits on 16 warmed lines of one tenant in every cycle
       into eight core resets of 4 to 10 cycles.
     - Results sampled at R and R+1 are checked as any other result, and none
       is sampled from R+2 on until new lookups complete. Both lanes return a
       result at R+1 in at least half of the resets.
   * - ``reset_memory``
     - In each of ten rounds, the memory network holds the address of one
       line read, with five more line misses behind it and the data held, and
       a memory reset of one to eight cycles falls from R to R+6 of a core
       reset. The network takes no address in its reset and forgets its reads
       there. Four new line misses follow before the data is released.
     - The new misses read under ARIDs that no read holds, and every read
       issued finishes within 1,000 cycles. Afterwards, 40 line misses with
       the data held still keep at least 26 line reads outstanding.
   * - ``reset_beats``
     - In each of 40 rounds, the single beat of a held line read is taken at
       R+4 of an eight-cycle core reset, where ``mem_rready`` may still be
       high, and at R to R+3 in four of the rounds.
     - Every taken beat frees its ARID. A new line miss is read within 600
       cycles in every round, and 40 line misses with the data held keep at
       least 26 line reads outstanding after power-up, after 8 such resets
       and after 36, more resets than there are ARIDs.
   * - ``reset_walk``
     - In each of four rounds, a TENANT command for an idle tenant walks the
       tags while 25 line misses of one bank return, one more than its fill
       buffer holds. The last line's waiter is answered and the line waits at
       the head of the return queue for a fill credit. A core reset of eight
       cycles meets it there (INV_BUSY still set once every lookup has been
       answered). Four new lines then each get four lookups at once.
     - Every lookup after the reset returns its own entry, so the first line
       that returns after the reset leaves the return queue only once all its
       waiters have been walked.
   * - ``chunk_flood``
     - Both lanes look up 16 lines of one tenant in every cycle, four in each
       bank, whose 64 entries point to 64 chunks, twice as many as the chunk
       store holds. The memory network returns reads in AR order, 5 to 80
       cycles after the AR, one beat a cycle. After 2,000 cycles a lookup of
       a new line in each bank joins the flood, which goes on for 10,000 more
       cycles.
     - Each new line's lookup is answered while the chunk misses go on, and
       every lookup returns the model's result once the flood stops. At least
       26 reads are outstanding in at least half of the flood's cycles, or
       the run fails as too light.
