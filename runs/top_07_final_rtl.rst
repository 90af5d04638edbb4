hacksaw_lsc: the layout on the frozen RTL
==========================================

Runs top-01 to top-21 read a netlist that synthesis had written at 06:39 from the RTL of that hour, before
the snoop table's timing and timeout fixes, the readout CRC of same-cycle pairs and the timer rule for
credit return flits went in. The layout was therefore made again from the RTL as it now stands, with the
flow's make targets from synthesis on (``make top-grt`` in a clean build, four threads).

SRAM clocks behind clock gates
------------------------------

The gate-level BIST run on the routed top of run top-19 (``make checks-bist-final``) read unknown fail
bits from 17 macros::

   bist: ERROR macro 15 reads fail bit x
   ...
   checks-bist final: FAIL (exit 1, BENCH FAIL 17 errors)

Tracing each SRAM's clock pin back showed that 15 of them hung below a leaf buffer behind an ``ICGx2``
of the readout and FIFO registers. The clock hook picked the nearest leaf by distance. Those gates close
whenever their registers hold, and all of them are closed in BIST mode. The hook now takes only leaf
buffers that the ``clk`` port reaches through buffers and inverters (commit 6da66c3). In the next run it
found 189 such leaves and hung all 22 SRAMs on them.

Readout CRC of same-cycle pairs
-------------------------------

With the frozen RTL, global routing failed in the corner of ``u_crc_buf`` by the east edge::

   [WARNING GRT-1285] 1858 nets must cross the edge of the area from (201.8, 104.3) to (261.7, 146.3) um,
   but at these settings the router counts 1216 tracks across it, so the route can't finish.
   Macros there: u_crc_buf.
   [ERROR GRT-0116] Global routing finished with congestion.

The new traffic came from the mux in front of ``u_crc_buf`` that gives same-cycle pairs their readout
CRC: both the line read register and the bypass register ``B3`` (1,024 flops) now fed the block's 512
data pins on its north edge. Turning the block to face south and raising it by 8.64 um still failed.
Without the mux the same scripts routed globally with 92 short gcell edges and -5.4 ps of setup, and
detailed routing closed with no violation, so the mux was taken out of the RTL (commit ea117e1) and the
check is listed as a miss.

==========================================  ====================  =====================  ====================
figure at global route                      mux, 8 threads        mux, u_crc_buf south   no mux
==========================================  ====================  =====================  ====================
overflow, last iteration                    GRT-0116              GRT-0116               none
share of the die over 100%                  16.4%                 not reached            5.7%
setup WNS (ps)                              not reached           not reached            -5.4
hold WNS (ps)                               not reached           not reached            +4.4
==========================================  ====================  =====================  ====================

The first column also ran with eight threads, against the flow's four, which moves global placement;
the flow's results are only repeatable at its own thread count.

Mirrored blocks in the GDS
--------------------------

The layout picture of the new GDS showed ``u_crc_trail`` empty. The DEF reader had placed every block in
FN or FS at its DEF location without the offset of its mirrored outline, so ``u_crc_trail`` and the ten
SRAMs in FN stood one height or width beside their places. The GDS merge now shifts each turned or
mirrored block by its size (commit 7b62f29), and all 25 blocks of the top sit where the DEF puts them.
