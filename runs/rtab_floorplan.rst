Route-table macro arrangement (R-01, R-02)
==========================================

The plan placed the four ``fakeram_256x128`` macros in one R0 row. All their pins are on the left
edge, so in one row bank 0's logic lay on the side away from its pins, and the project's floorplan
check failed on the pin orientation (R-01).

The macros now stand on the bottom edge as two facing pairs (MY, R0, MY, R0), and each pair shares a
channel of rows between its pins. The channel width follows from the cell area: 703.6 um2 of cells at
54% need 1,303 um2 of rows, which gives two channels of 8.32 um under a 12-row band. On a clean
checkout of commit d8439d0 (R-02) the partition of 4,541 cells placed legally with WNS +110.5 ps and
TNS 0 at SS, and global placement ended at 57.3% utilization. An earlier global route of the same
arrangement had no overflow and WNS -14 ps after global-route parasitics, before any repair.

The change from the plan's single row has not had a review of its own.
