lsc_crc: outline for east-west wires
====================================

The first outline was 67.0 x 16.2 um (52 rows of 1,200 sites, 51% utilization), with the 512 data
pins along the north edge. Placement met timing, but global routing could not close::

   M2               26213         24504           93.48%             8 /  0 / 5766
   M4               28140         26661           94.74%             7 /  0 / 5461
   [WARNING GRT-9012] 63% of the die asks for more than detailed routing can fill, up to 156% near (33.1, 12.5) um.

Only the horizontal layers were full (M3 at 55% and M5 at 31%). Each CRC bit depends on about half of
the 512 inputs, so every output cone spans the whole width of the partition, and its wires run east to
west. The horizontal demand grows with the number of cones and shrinks with the height, while the
vertical demand of the pins shrinks with the width. A taller and narrower outline of about the same
area therefore moves demand from M2 and M4 to M3 and M5.

Two outlines were tried at global placement and global route. 46.4 x 24.3 um left no room for the 512
pins on one layer (PPL-0093). 51.8 x 21.6 um routed with free tracks on every crowded edge. The
outline was then set to 51.8 x 23.8 um (88 rows of 960 sites) for some margin, with a die of
54.0 x 25.9 um.

=====================  ===============  ===============
figure                 67.0 x 16.2 um   54.0 x 25.9 um
=====================  ===============  ===============
utilization            51%              36%
M2 / M4 usage          93% / 95%        47% / 54%
tightest area          156%             113%
die above 100%         63%              14%
wire length (um)       54,145           42,348
WNS after route (ps)   not routed       +54
=====================  ===============  ===============

A netlist built from the placed pins (a floorplan DEF read by synthesis) gave the same congestion, so
the outline was the fix. The partition's area is set by its wires, not its cells.
