Run 4: placement regions for the steering (rejected)
====================================================

A region held ``u_north_port*`` and ``u_tenant_enables`` at the centre of the north channel. It first had no
effect, because the scan swap recreated every flop outside its group, which was fixed in the scan script.
With the fix the enables sat at the centre, but WNS went from -86.7 to -367 ps: ``req_ready`` now reached
``u_invalidate_control.in_flight`` and the result return moved into the south channel. A second region over
the whole north channel failed legalization (DPL-0036), because 8.6 um of rows cannot hold 3,900 cells at a
density of 0.72. The regions were taken out, and the RTL change of run 3 took their place.
