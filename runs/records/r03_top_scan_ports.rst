Run 3: first placement of the top
=================================

Flow of commit 95ca804, partitions of run 1 and 2 as hardened blocks. The top placed at WNS -410.7 ps and
TNS -24,398 ps. Every failing path started or ended at a scan port::

  scan_out[25]  from u_bank0/scan_out[9]  -410.7 ps  22 buffers over about 630 um
  u_bank0/scan_in[10]                      -290 ps

The functional constraints gave the scan ports the south budget of 470 ps, which no path from the west end
of the die to the east pins can meet. The test controller samples scan_out only in shift mode, so the
functional constraints now give the scan ports a 0 ps outside share, and shift mode keeps 4 ns.

With the scan paths taken out, the worst path was ``req1_tenant`` through the tenant-enable select into the
bank lane valids (-86.7 ps). The enable flops had been placed in the west column beside the register file.
The steering was changed in the RTL: the request is registered at edge 0 and the enable bit, decoded one-hot
from the registered tenant, gates the lane valids in the following cycle (commit de6e5d1).
