hacksaw_lsc_128 with the second functional ECO
==============================================

Release 1.4 mends three faults of the released function (``runs/top_15_port_faults_eco.rst``). The
released block takes the mends as an ECO on its routed layout. The derivative takes them by a new
run of its own flow. Its source now applies ``eco/port_faults.patch`` after
``eco/snoop_access.patch`` (``flow/hacksaw_lsc_128/setup.mk``), and the flow lays it out again from
synthesis. ``rtl/``, ``eco/``, the released flow scripts and release 1.3's pins and outline are
unchanged.

Source and bench
----------------

Synthesis of the patched source: 47,675 cells at the top (release 1.3: 47,546), 18,747 registers
(18,745), area 14,317.9 um2 with the SRAMs. The bench at 128 entries with the patched testbench
(``signoff run signoff/hacksaw_lsc_128.toml --only lock,design,bench``, run d128-bench1) passed
16 of 16 items. The runs faults and credits, the one-credit cases of snoop_cases and resets and
the latency offsets of -1 and -2 are among them. Every rate and latency figure equals release
1.3's: 1,000 per 1,000 cycles on every channel, also at 120 cycles of skew, ordered latency 6,
snoop latency 7, BIST 1,288 cycles.

Layout runs
-----------

Each run started from the same netlist and ran the flow to global route at least. Runs d128-new-1
and d128-new-2 of the previous record used earlier drafts of the patch, and their builds are gone.

===========  ==============================================  ==========  ===============================  ===============
run          change against the floorplan of release 1.3     placed      global route overflow            outcome
===========  ==============================================  ==========  ===============================  ===============
d128-new-3   none                                            -18.8 ps    14,451 tracks; up to 133% near   failed global
                                                                         (58.1, 103.7) um; 16,711 after   route
                                                                         the stage's repair
d128-new-4   the stage's placement asked for                 -18.8 ps    as d128-new-3                    failed global
             ``-routability_driven`` in full                                                               route
d128-new-5   placement density 0.54 in place of 0.58         -9.1 ps     13,007 tracks; up to 139% near   failed global
                                                                         (54.7, 128.8) um                 route
d128-new-6   FIFO columns 3.24 um further east               -15.0 ps    8,567 tracks                     routed, 0 DRC;
                                                                                                          pins moved
d128-new-7   ``u_crc_lead`` and ``u_crc_trail`` at the       -6.4 ps     4,943 tracks; up to 133% near    routed, 0 DRC;
             core's west edge                                            (59.3, 84.4) um                  kept
===========  ==============================================  ==========  ===============================  ===============

Placed slack is the flow's, with ideal clocks, at the slow corner. Release 1.3's global route left
7,953 tracks of overflow and routed clean.

What the runs showed
~~~~~~~~~~~~~~~~~~~~

``runs/d128_05_congestion_failed.png`` is run d128-new-3's congestion map after the stage's repair
(``scripts/congestion_map.py``; congested gcells in orange to red, macros and blocks in blue). Most
of the overflow lay north of ``u_crc_lead`` and of the first two FIFO columns, where the lead port's
data come in to that block, and along the west edge of the first column, worst at its north-west
corner. The router's summary named the area west of x = 78.7 um: 3,139 nets had to cross its edge
over 3,209 tracks. That corner is where ``u_crc_lead``'s south-east corner meets the FIFO columns.
The block stood 2.16 um from the core's edge and 2.16 um from the first column. It closes M1 to
M5, and the SRAMs close M1 to M4. The nets between the north band and the strip between the two
west blocks had one 2.16 um channel there.

A routability-driven placement (d128-new-4) changed no cell's place. A lower density (d128-new-5)
spread the cells further into the north-west and overflowed there. Moving the FIFO columns east
(d128-new-6) widened the channel and routed, but the copies' REQ and DAT pins follow the columns,
so every one of them moved 3.26 um. Run d128-new-7 widens the same channel by moving the two west
blocks to the core's edge instead. The columns and every pin stay where release 1.3 put them, and
only ``u_crc_lead`` and ``u_crc_trail`` move, 2.16 um west. ``runs/d128_05_congestion.png`` is its
map after the stage's repair: the north hot spot is gone, and what remains lies along the first
column's west edge and the line buffer row's, as on release 1.3.

Routed repair
~~~~~~~~~~~~~

In d128-new-6 the routed stage's repair turned +4.9 ps into -16.8 ps. Its ``repair_design`` put a
buffer on a lead data net into ``u_crc_lead`` (``u_lead_port.dat_data[352]``), and routed round the
SRAMs that net came out at 40.6 fF. Its 303 ps edge at the block pin gave the block a setup time of
580 ps. The stage (``flow/hacksaw_lsc_128/eco.tcl``) now ends with up to two rounds of setup repair
on the extracted wires of the nets that did not change, to the same 25 ps margin. On d128-new-6 they
gave -0.2 ps and then +19.2 ps.

Run d128-new-7, the flow's own figures at the slow and fast corners:

=====================  ===========  ==========  ==========  =========================================
stage                  setup        hold        cells       note
=====================  ===========  ==========  ==========  =========================================
3_place                -6.4 ps      -10.0 ps    55,449      ideal clocks
5_cts                  +5.7 ps      +5.1 ps     72,188
6_grt                  -14.4 ps     +3.6 ps     76,562      4,943 tracks of overflow before repair
7_route                +7.8 ps      +5.1 ps     76,562      0 violations
8_final, repaired      +16.3 ps     +9.2 ps                 routed again with 0 violations
8_final, round 1       +19.8 ps     +9.3 ps
8_final, round 2       +19.7 ps     +9.3 ps     79,020      0 violations
=====================  ===========  ==========  ==========  =========================================

The repository's scripts rebuilt d128-new-7 in the development build after the comments of the
changed files were final: synthesis and the floorplan stage ran again, their results were byte for
byte the same, and the later stages' keys matched. Final DEF sha256 b96d70a926e87f87dc7f...

Sign-off
--------

Run hacksaw_lsc_128-7: ``signoff run signoff/hacksaw_lsc_128.toml --record -j 12`` at commit
5362092 on d128-new-7's layout, in the development build after ``lsc_crc``'s run of release 1.4
(hacksaw_lsc_128-1.4's folder moved aside). SIGNOFF PASS, 29 checks, with frozen, antenna, rebuilt,
faults and record not applicable (record wrote its 32 rows of ``runs/signoff.csv``).

=============================  ==================================  ==================================
figure                         release 1.3 (make-signoff-11)       hacksaw_lsc_128-7
=============================  ==================================  ==================================
setup, func, SS / TT / FF      +12.4 / +128.8 / +187.5 ps          +21.3 / +123.5 / +181.3 ps
setup, shift, SS               +674.0 ps                           +682.5 ps
hold, FF / TT / SS             +8.7 / +16.0 / +28.5 ps             +9.7 / +13.4 / +18.8 ps
cells at first synthesis       47,521 standard cells               47,650
placed cells at the top        77,626                              78,995
wire length                    1,285,622 um                        1,271,120 um
static IR drop                 1.76%                               1.79%
power at TT                    237.0 mW                            237.1 mW
clk latency, port skew, slew   308.0 ps, 22.0 ps, 36.5 ps          332.3 ps, 41.1 ps, 41.2 ps
mutants, control               93.3%, 100%                         96.7%, 95%
bench                          13 runs                             16 of 16 items, every rate 1,000
=============================  ==================================  ==================================

The surviving mutants: 13 (the timeout scan's reset index, as on the released RTL) and control
mutant 106, which holds bit 0 of the clear handshake's settle count at 0 in its hold path, the same
change as the second ECO's control mutant 104. Control mutant 98 was proved equivalent. The DRC
check judged its default draw of 90 of the 448 windows, and every window differs from release
1.3's GDS (``eco/eco_windows.py``), so the union of release 1.3's draws does not carry over.

Checks and hand-off
-------------------

Run checks-d128-7, in the same build: ``make d128-checks`` passed 10 of 10. Scan shift through 40
chains (39 ``clk`` chains of 477 to 478 flops and one ``hclk`` chain of 224, 18,841 scan flops), the
reset X check on the RTL and the synthesized netlist, flat timing (func setup +19.7 ps at SS, hold
+10.0 ps at FF; shift +772.7 ps), Vt 0% SLVT of 88,538 cells, clocks (``clk`` insertion 297.7 to
408.4 ps at SS), gate-level BIST with and without a forced fault on both netlists (macro 13 alone
flagged), macro paths on both netlists, mutant equivalence, and the floorplan check 10 of 10 (52.3%
on the placed database). ``make d128-handoff`` passed its four checks. Read-back of the views: func
setup +20.1 ps at SS, hold +9.7 ps at FF.

The integration notes' pin table is the one that ``scripts/pin_table.py`` writes from this layout's
DEF, and release 1.3's DEF places all 3,227 pins at the same points.
