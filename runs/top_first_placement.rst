First placement of the tile top (T-01)
======================================

The top was placed on 2026-12-21 with the partitions as macros from their placed abstracts (LEF, and
SS Liberty written in a session of its own). The outline is a rectilinear L of 274.05 x 312.66 um with
a 93.26 x 177.66 um notch. OpenROAD's floorplan, tap insertion, power grid and both placers took the
L, but the pin placer crashed on it, so every tile pin is placed by the floorplan script.

The top's 3,061 cells placed legally with WNS +160.7 ps and TNS 0 at SS, counting the partitions'
view arcs. Global routing did not converge: after 25 minutes it was still removing overflow at
iteration 32 of 50 and was stopped. The likely causes are the 5.4 um channels and the abstracts,
which block M1 to M6 over every partition, but this was not analysed. Top routing belongs to the
next phase.
