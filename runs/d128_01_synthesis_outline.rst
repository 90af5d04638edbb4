hacksaw_lsc_128: first synthesis and outline
============================================

The derivative's source is ``rtl/`` with the release 1.2 patch and ``SNOOP_ENTRIES`` set to 128
(``make d128-src``). Run d128-synth-1 synthesized it with the sign-off synthesis script and settings of
the released top (``make d128-synth``, eight threads, 8 s). Its figures set the outline by the
released rule in the specification's section Outline: 1.8:1 with the long edges north and south,
and 50% utilization of the cells after scan and the macros.

Synthesis
---------

From ``build/d128/logs/0_synth.log`` and the released top's synthesis in make-signoff-8:

=====================================  ===================  ===================
figure                                 released top         derivative
=====================================  ===================  ===================
cells at the top (SRAMs, blocks in)    38,752               47,546
registers                              15,855               18,745
area with the SRAMs (um2)              12,300.1             14,306.8
worst slack by the layout estimate     -12 ps (1.2%)        -34 ps (3.6%)
=====================================  ===================  ===================

The synthesis estimate's worst path runs from ``u_snoop.u_admit.c_state[2]`` through a 134-load
inverter to the payload macro's write data, a fan-out that layout buffers. ``lsc_crc`` keeps its
signed-off netlist and views (2,522 cells each, three instances).

Outline
-------

The floorplan stage reports the areas before and after the scan swap (run d128-place-1,
``build/d128/logs/1_floorplan.log``)::

  floorplan: before scan: 47521 cells 8253 um2, macros 10379 um2, core 43234 um2, utilization 43.1%
  scan: swapped 18743 flops
  floorplan: after scan: 47521 cells 9619 um2, macros 10379 um2, core 43234 um2, utilization 46.3%

(Those lines came from a first guess of the core, 279 x 155 um.) The macros are 22
``fakeregfile_128x64`` (6,180 um2) and three ``lsc_crc`` (4,199 um2). At 50% the core is
2 x (9,619 + 10,379) = 39,996 um2, so 268.33 x 149.04 um at 1.8:1: 4,969 sites of 0.054 um by 552
rows of 0.27 um, 39,991 um2. The die adds 1.08 um a side for the pins, 270.486 x 151.2 um or
40,897 um2, under the specification's ceiling of 46,300 um2.

The plan's wording takes the cells before scan; that rule gives a core of 37,264 um2, the size of the
released top's. The released outline was sized on the cells after scan, as the specification says, and
the derivative follows it.

Scan
----

The floorplan swaps 18,743 flops; the two reset synchronizer flops stay unscanned. Placement stitches
18,615 flops on ``clk`` (the CRC blocks' 96 among them) into 39 chains of 477 and 478 flops, and 224
on ``hclk`` into the fortieth, against the limit of 500. No scan port and no entry's flop count had to
change.
