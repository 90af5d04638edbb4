hacksaw_lsc_128: trial placements
=================================

The derivative keeps the released arrangement (``flow/hacksaw_lsc_128/macros.tcl``): the twelve FIFO
macros in three columns of pairs in the middle, the eight line buffer macros in one row along the
south edge, the payload and CRC pair beside ``u_crc_buf`` in the north-east, ``u_crc_lead`` and
``u_crc_trail`` at the west, the copies' pins on the north and south edges and the outbound pins on
the east edge. All 22 macros are now ``fakeregfile_128x64``, 5.6 um taller than the released line and
table macros. Every run below started from the netlist of run d128-synth-1 and was judged at global
route, at the slow corner, with the flow's estimates; only the placement guidance changed. Runs 1 and 8
went on through detailed routing.

Runs
----

====  ==================================================  =========  =========  =========================  ===========
run   guidance                                             placed     tree       global route overflow      routed
====  ==================================================  =========  =========  =========================  ===========
1     released arrangement only                            -31.4 ps   -1.5 ps    10,725 tracks, 6,978 edges  0 DRC, -23.0 ps
2     ready list fenced in the east band (flops only)      -22.2 ps   +5.9 ps    19,450 tracks, failed       -
3     2, and density caps of 30% and 45% on the west       +15.7 ps   -13.7 ps   18,600 tracks, failed       -
      strip and the CRC bands
4     3 with the west strip at 60%                         +5.4 ps    -78.2 ps   84,640 tracks, failed       -
5     table entries in an inclusive region in the band     -274 ps    -181 ps    113,295 tracks, failed      -
6     entries and ready list fenced in the band, each      -39.5 ps   -61.6 ps   52,977 tracks, failed       -
      with the logic that feeds only its flops
7     entries fenced north of the FIFO columns, ready      -28.7 ps   +1.1 ps    50,558 tracks, failed       -
      list as in 6
8     ready list fenced in the band with its feeding       -16.9 ps   +9.7 ps    7,888 tracks, 6,864 edges   0 DRC, -19.3 ps
      logic, nothing else
====  ==================================================  =========  =========  =========================  ===========

Placed and tree slacks use ideal and propagated clocks; "routed" is the flow's extracted slack after
detailed routing. The released top's global route left 3,539 tracks of overflow on 3,202 edges and
routed clean.

What the runs showed
--------------------

In run 1 the congestion map showed a new hot spot north of ``u_crc_lead``, where the lead port's data
come in to that block. It held 475 flops of the list of ready entries (``u_snoop.u_readout.u_ready``),
which at 128 entries has 128 slots of 9 bits and 128 clock gates and connects only to the admission
stage and the readout in the east band. The routed layout met the flow's final repair with the lead
data paths into ``u_crc_lead`` at -82.3 ps (``u_lead_port.dat_data[207]``): the repair's buffers on a
detour of 85 ps through that corner.

Moving the ready list's flops alone (run 2) let the table entries take the corner and the strip
between the two west CRC blocks, and global routing could not leave the strip (1,860 nets against
1,859 tracks). Density caps (runs 3 and 4), regions for the entries (runs 5 to 7) and fences that
hold only the flops all pushed the admission stage or the readout into the west, and overflowed
worse. The placer keeps a fence's combinational logic out of it, so the fences now take the logic
that feeds only the fenced flops (a cone walk of four levels).

Run 8 fences only the ready list, with its feeding logic (1,535 cells, 399 um2, a 28.2 um square at
50% in the middle of the band) and leaves the rest to the placer. Its overflow is below run 1's, and
it routed with no DRC fault. It is the floorplan that the flow keeps.

Select and long paths
---------------------

``make d128-select STAGE=...`` (``flow/hacksaw_lsc_128/select_paths.tcl``) reports the worst path of
each group at the slow corner: placement estimates at 3_place, with ideal clocks, and the flow's
extraction at 8_final, with the tree. Run 9 is run 8 with the repair margins of
``runs/d128_03_signoff.rst`` (20 ps after the tree and at global route, 25 ps at the routed stage);
its placement is run 8's.

===================================================  ===========  =============  =============
group                                                placed       final, run 8   final, run 9
===================================================  ===========  =============  =============
pairing decision to the table and line macros        +88.9 ps     +67.6 ps       +95.5 ps
ready pick (from the ready list's head)              +4.4 ps      +26.4 ps       +53.3 ps
timeout scan                                         -6.4 ps      +60.8 ps       +55.6 ps
admission decision and collision compare             -7.4 ps      +0.1 ps        +19.9 ps
table entry update                                   +38.1 ps     +21.4 ps       +37.1 ps
line buffer read register to ``u_crc_buf``           +73.5 ps     +68.8 ps       +45.4 ps
lead port registers to ``u_crc_lead``                +67.6 ps     +7.3 ps        +23.9 ps
trail port registers to ``u_crc_trail``              +133.1 ps    +82.9 ps       +74.7 ps
worst of all                                         -16.9 ps     -5.9 ps        +15.2 ps
===================================================  ===========  =============  =============

The 128-way selects need no change of the edge table and no further RTL change: the admission
decision, which holds the collision compare, is the tightest of them, and the worst paths of the
placed and routed layouts start at input ports of the lead copy. The placed miss of 16.9 ps is 1.8%
of the period. The entry index is not decoded into the port register, and ``u_crc_buf`` and the line
buffer row stay where the released arrangement puts them, as none of these paths misses.

``runs/d128_02_congestion.png`` is the congestion map of the kept floorplan's global route
(``scripts/congestion_map.py`` on run 9's report: congested gcells in orange to red, macros and
blocks in blue). It lies along the west edges of the first FIFO column and of the line buffer row, as
on the released top, with a smaller patch left north of ``u_crc_lead``.
