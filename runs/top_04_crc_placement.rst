hacksaw_lsc: where the CRC blocks stand
=======================================

Each ``lsc_crc`` is 54.0 x 25.9 um and closes M1 to M5 over its whole area. An SRAM closes only M1 to
M4, so signals cross it on M5 to M7, and east to west on M6. The runs below took the same netlist
(commit of the later 32-entry RTL, 40,126 cells, 165 clock gates) to global routing with the CRC blocks
in different places, and read the router's congestion. Run top-07 used the earlier netlist.

====  ============================================================  ==============  ============
run   CRC blocks                                                    overflow        die > 100%
====  ============================================================  ==============  ============
07    lead and trail over the ordered columns, at the strips        101,696         27.7%
08    lead and trail north and south of the line buffer             93,578          21.2%
09    lead between the two rows of ordered pairs, trail south       23,474          14.0%
11    lead and trail in a west strip of their own, buffer south     24,427          20.4%
      of the line buffer
13    as 11, buffer north of the table pair by the east edge        see below
====  ============================================================  ==============  ============

In run top-07 the router's worst place was the leading strip over ``u_crc_lead``::

   [WARNING GRT-1285] 2449 nets must cross the edge of the area from (33.1, 135.1) to (96.9, 146.3) um,
   but at these settings the router counts 1481 tracks across it, so the route can't finish.

The leading registers write both rows of ordered SRAMs at edge 2, and the block stood between them
and the SRAMs. Moving the blocks beside the line buffer (run top-08) built a wall of SRAMs and blocks
across the core's height at x = 113 um, which 3,186 nets had to cross on 1,910 tracks. Between the
rows (run top-09) the leading registers reached both rows, but wherever a block and an SRAM column
shared an x only M6 ran east to west (2,023 nets on 1,452 tracks at x = 85 um). A west strip of its
own for both blocks (run top-11), as wide as a block, removed that, and the next wall was
``u_crc_buf`` under the line buffer (2,778 nets on 2,511 tracks at x = 158 um). In run top-12 it
stood north of the line buffer at the east edge, with 5.9% of the die over 100%, and only the 145
outbound pins beside it could not get in; run top-13 gives them a 5.4 um lane.

The rule that came out of it: no x of the core may hold both a CRC block and an SRAM column unless
the pair leaves about 60 um of the height open, and every block's data edge faces a band of at least
20 um on the side of its registers.

The placeholder Liberty of ``lsc_crc`` (600 ps of setup on the data pins) stood in until run top-11;
from run top-12 the partition's own views are read, whose data pins take about 210 ps of setup.
