hacksaw_lsc: where the CRC blocks stand
=======================================

Each ``lsc_crc`` is 54.0 x 25.9 um and closes M1 to M5 over its whole area. An SRAM closes only M1 to
M4, so signals cross it on M5 to M7, and east to west on M6. The runs below took the top to global
routing with the CRC blocks in different places. Run top-07 used the earlier 32-entry netlist; the
others the later one (40,126 cells, 165 clock gates).

====  =============================================================  =========  ============  ==========
run   CRC blocks                                                     routed     die > 100%    WNS (ps)
====  =============================================================  =========  ============  ==========
07    lead and trail over the ordered columns, at the strips         no         27.7%
08    lead and trail north and south of the line buffer              no         21.2%
09    lead between the two rows of ordered pairs, trail south        no         14.0%
10    as 09, both at the west end of the rows                        yes        6.4%          -106.8
11    as 10, buffer north of the line buffer                         no         11.0%
12    lead and trail at the core's west edge, first column 10 um     no         14.1%
      further east, buffer south of the line buffer
13    lead and trail in a west strip of their own, buffer south of   no         20.4%
      the line buffer
14    as 13, buffer north of the line buffer by the east edge        no         5.9%
15    as 14, with a 5.4 um lane for the outbound pins                yes        5.2%          -122.6
====  =============================================================  =========  ============  ==========

WNS is the flow's figure after repair on global-route parasitics; the runs that did not route have
none. In run top-07 the router's worst place was the leading strip over ``u_crc_lead``::

   [WARNING GRT-1285] 2449 nets must cross the edge of the area from (33.1, 135.1) to (96.9, 146.3) um,
   but at these settings the router counts 1481 tracks across it, so the route can't finish.

The leading registers write both rows of ordered SRAMs at edge 2, and the block stood between them
and the SRAMs. Beside the line buffer (top-08) the blocks and SRAMs made a wall across the core's
height at x = 113 um, which 3,186 nets had to cross on 1,910 tracks. Between the rows (top-09) the
leading registers reached both rows, but wherever a block and an SRAM column shared an x only M6 ran
east to west: 2,023 nets on 1,452 tracks at x = 85 um. At the west end of the rows (top-10) the
route closed, but it failed again in top-11 and top-12, where 1,811 and 1,936 nets crossed the same
kind of wall at x = 55 um and x = 33 um. A west strip of its own for both blocks (top-13), as wide
as a block, removed that, and the next wall was ``u_crc_buf`` under the line buffer (2,778 nets on
2,511 tracks at x = 158 um). North of the line buffer at the east edge (top-14) only the 145 outbound
pins beside it could not get in, and with a lane for them (top-15) the route closed.

The rule that came out of it: no x of the core may hold both a CRC block and an SRAM column unless
the pair leaves about 60 um of the height open, and each block's data edge faces a band of at least
20 um on the side of its registers.

Until run top-13 a placeholder Liberty of ``lsc_crc`` (600 ps of setup on the data pins) stood in;
from run top-14 the partition's own views are read, whose data pins take about 210 ps of setup. No
sign-off check was run on these layouts.
