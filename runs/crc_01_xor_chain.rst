lsc_crc: the CRC loop mapped as a chain
=======================================

The first synthesis of ``lsc_crc`` mapped the RTL's bit-serial CRC loop almost as written. Shared
terms were cascaded into chains, and the slowest path from ``data[504]`` to ``crc[8]`` passed some 150
XOR gates::

   Note: [FLOW-040] 5436 cells, 32 of them registers, area 840.7; the clock of 943 ps is missed by 5523 ps
   6598.2417   arrival at crc[26]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
   -5701.1558   slack (violated)

Synthesis can rebuild hand-written XOR networks that share gates, and long chains, as balanced trees.
Both rebuilds were turned on in the synthesis script for every design. The netlist then holds 2,522
cells, most of them XOR2, XNOR2 and FAx1 cells (the full adder's sum serves as a three-input XOR).

=====================  ============  ==========
figure                 chain         trees
=====================  ============  ==========
cells                  5,436         2,522
cell area (um2)        840.7         389.8
worst slack (ps)       -5,701        +129
=====================  ============  ==========

The slack is the synthesis estimate with ideal clocks. Rebuilding only chains, without the XOR
networks, gave 5,469 cells and the same chain, so it was not kept.
