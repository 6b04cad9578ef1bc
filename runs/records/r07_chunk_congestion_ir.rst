Run 7: chunk_fill to GDS
========================

Flow of commit 2368a99 (working tree before it).

Global route kept one or two gcell edges a track over the 25% reserve where the fill engine, merge file and
CAM meet (x 100 to 120 um, y 30 to 60 um), always with free tracks beside them. More congestion rounds,
routability-driven placement and a site of padding did not move it. The reserve is 0.10 on chunk_fill, and
detailed routing closes the pocket with no violation.

The first sign-off failed ``ir``: 1.0013% on VDD at ``u_store.u_sram.u_macro_low``, because the waiter SRAM's
whole current ran down one M5 strap and one via. A macro grid now gives the two 64x28 macros M5 straps of their
own at 1.44 um, and the drop fell to 0.74%.

The second sign-off failed hold by -4.9 ps at FF in both modes, ``scan_in[1]`` to ``u_miss2.in_data[29]/SI``,
two of 14,605 endpoints, which the router had read at +3.8 ps. The route stage now extracts after detailed
routing and repairs hold where it is under 10 ps, then routes the new cells incrementally (862 buffers on
chunk_fill, 482 on lookup_bank, no violation after).
