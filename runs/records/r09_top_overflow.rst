Run 9: the top stops at global route
====================================

Flow of commit 2368a99, partitions of run 8 as hardened blocks.

After placement the worst path ran from the tenant enables, placed in the west column, to
``u_bank3/lane0_valid`` (-107.7 ps after the tree). Useful skew and earlier clocks on the enables' gates did
not help. A 60 um region for ``u_tenant_enables`` at the centre of the north channel brought WNS after the tree
to +8.9 ps and hold to +10.1 ps. The tree delays each partition clock pin until the pin arrival plus the
partition's port-register mean meets the top register mean, which holds them within 8 ps of their targets.

Global route then read 26,118 overflow before repair (M2, M4 and M6, north channel, x 200 to 400 um, up to
164% of capacity) and 54,399 after. Repair on the detoured routes doubled the cells (16,112 to 30,706) and
read -772.3 ps. Detailed routing was not started. Without the region, 40-row channels gave 5,407 overflow and
44-row channels (11.88 um) gave 457 before repair but 15,559 after.

Cause: above the partitions the top has only M7, which runs vertically, so every horizontal wire of the top
runs in the channels, and at the centre of the north channel the buses to the west banks meet the top's own
result-return storage. This is a floorplan matter, not a flow setting, and it is open.
