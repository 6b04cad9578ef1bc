Runs 10 and 11: the top routed
==============================

Run 10 used the flow of commit 53998e3 on the partitions of run 8. Three causes kept the top from routing
in run 9, and each fix was judged at global route, from scratch runs of the same netlist and views (3 to 5
minutes a run before detailed routing).

- Crosstalk buffering. The repair at global route reported ``Found 6503 net(s) into or over blocks that need
  sharper edges`` and ``Inserted 16667 buffers``. No limit asks for it, and it is off at the top alone; in the
  next run the same repair inserted 349 buffers.
- Channels. The north and south channels have 44 rows (11.88 um), inside the 12 um limit.
- The tenant-enable region made the centre worse: the placer keeps every other cell out of a region, so the
  north ports, the result heads and the 623 select gates of the enables stood just west of it, where the
  first routes overflowed by 18,289. The region was replaced by a soft placement blockage of 60 um at the middle
  of the north channel, and the global route keeps a reserve of 10% of each layer.

.. list-table::
   :header-rows: 1

   * - change
     - overflow, first routes / after repair
     - WNS after repair (ps)
   * - run 9 (40 rows, enable region, reserve 25%)
     - 26,118 / 54,399
     - -772
   * - 44 rows, crosstalk buffering off
     - 18,289 / 20,369
     - -98.3
   * - result FIFO rows in a region above each bank
     - 39,770 / stopped
     - -81.7 after the tree
   * - no region
     - 10,464 / 10,942
     - -118.0
   * - soft blockage of 60 um
     - 199 / 357
     - -19.1
   * - soft blockage, reserve 10% (run 10)
     - 0 / 0
     - +5.3

Storing each bank's result FIFO rows above that bank doubled the overflow, because the oldest row of each
lane's FIFO then travels to the head register at the centre and the hit bus still goes there for the head
bypass. Run 10 routed with no violation: +8.8 ps setup and +16.0 ps hold in the flow, +8.4 ps setup (func,
SS) and +16.0 ps hold (func, FF) at sign-off, +0.2 ps hold in shift mode (FF, ``csr_rready`` to
``u_register_port.rvalid_q``). Sign-off's timing and layout groups failed three items: four pins on one
``scan_en`` branch over the slew limit (0.3272 ns against 0.32 ns), the constant AXI4 attribute outputs with
no timed driver, and the func-mode budget of 0 ps on the scan ports.

Run 11 is the same flow on the top netlist of commit 4528556, which drives the constant attributes from the
top's own ties, with the scan ports at a 50 ps outside share. It routed with no violation: +0.7 ps setup and
+14.0 ps hold in the flow, 19,686 cells. The project's checks on it: hold buffers 10.57% of cell area (limit
under 10%), SLVT 0%, channels at most 11.88 um, 16 chains of at most 262 flops, and a clock table with
589.2 ps of insertion at SS (limit 595 ps) and 112.1 ps of skew across both levels at SS (limit 100 ps).
