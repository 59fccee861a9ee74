Top, first placement
====================

The top at commit 51c5a79 was placed on the planned 394.092 x 382.05 um die
(``make top-place``), with the four slices as hardened blocks from the slice
placement above (abstract LEF and slow-corner timing view) and the spine flat.
The top came to 25,753 cells at synthesis (7,143 registers, about 3,930 um2
of cells). Rows exist only in the 60 um spine and the edge strips, and
``check_floorplan.py`` found every spine cell there, the host, scan and clock
pins on the north edge over the spine, and the memory pins in their halves of
the south edge.

Placed WNS was +61.5 ps with no failing endpoint, on spine paths and on paths
into and out of the slices as their view states them. The picture showed the
ingress, egress and management logic under the north pins and the two memory
ports above the south pins. Nothing of the H-tree exists yet, so the clock is
ideal, and the slices' view comes from an ideal-clock placement of their own.

Not run: clock tree, hold, routing, IR drop on the bump-fed grid, flat timing.
