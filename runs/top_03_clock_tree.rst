hacksaw_lsc: setup and hold after the clock tree
================================================

These runs took the 32-entry RTL (259.5 x 144.2 um core, 50.1% after scan) from placement through the
clock tree and its setup and hold repair at the slow and fast corners. lsc_crc stood in by its routed
abstract and a placeholder Liberty.

Scan enable into the hclk chain
-------------------------------

In run top-04 every one of the 226 setup misses after the tree came from ``scan_en``::

     -61.0    32  scan_en -> u_ahb_regs.ahb_hrdata
     -57.7    12  scan_en -> u_ahb_regs.reg_skew_limit

The flow frees ``scan_en`` so that the shift paths get hold repair. It is timed on clk, and reaching the
hclk chain's enables it fell under the 943 ps bound of the clk-to-hclk crossings, after 377 ps of port
budget and the enable's buffer tree. Hold repair then gave its buffers back, because setup repair could
not win the slack back (RSZ-9487), and left 2,898 endpoints failing hold. Sign-off holds ``scan_en``
constant in every mode, so the SDC now declares it no path to hclk when the flow frees it (run top-05).
The same run lowered the placement density from 0.62 to 0.58 and deepened the fill-bus fences from 8 to
12 rows, after hold repair had found no room by the port registers (RSZ-9913).

Hold at the scan inputs
-----------------------

Run top-05 met setup (+14.5 ps) but stopped hold repair at its buffer limit::

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 12483 buffers

The worst hold ends before repair were scan inputs, such as ``u_snoop.u_readout.line_out[136]/SI`` at
-93 ps. The chains ran along each band by location alone, so they stepped between the free clock tree
and the branches of the 37 clock gates, which the tree builder balances coarsely (a gate is reached up to
192 ps before the last register). Clocking the SRAMs two levels above their nearest leaf (run top-06),
so that they keep their own 50 ps of input hold, changed little (4,774 ends failing before repair against
4,840). Run top-07 took each band once for each clock branch, in the order in which the branches first
appear along the loop, with a lockup latch at every change of branch (about 345 in all).

=============================  ==========  ==========  ==========  ==========
figure after the tree          top-04      top-05      top-06      top-07
=============================  ==========  ==========  ==========  ==========
setup WNS (ps)                 -61.0       +14.5       +8.0        +0.1
setup TNS (ps)                 -10,358     0           0           0
hold WNS (ps)                  -48.2       -37.6       -40.2       +5.9
ends failing hold before fix   5,470       4,840       4,774       2,352
hold buffers                   5,933       12,483      12,774      7,697
cell area, no macros (um2)     10,413      10,894      10,950      10,579
=============================  ==========  ==========  ==========  ==========

The clock tree of run top-07 has 278 to 316 ps of latency on clk (skew 37.8 ps) and 162 to 165 ps on
hclk. These are the flow's own figures on estimated wires; the port skew and clock slew rules of
sign-off were not run on this layout, and lsc_crc's paths rest on a placeholder Liberty.
