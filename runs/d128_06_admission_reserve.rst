hacksaw_lsc_128 with the third patch
====================================

Release 1.5 keeps the outbound pool's last RSP or DAT credit while a trailing snoop flit is on its
way to its entry (``runs/top_17_reserve_scan_eco.rst``). The derivative has the same fault, and
takes the mend by a new run of its flow: ``make d128-src`` now applies
``eco/admission_reserve.patch`` after the two earlier patches (``flow/hacksaw_lsc_128/setup.mk``).
The second item of the release, the settle registers off the chains, is the released layout's alone:
the derivative's flow inserts scan after synthesis, and its ``settle[2]`` and ``settle[3]`` were
scan flops on chains already. The floorplan, the flow scripts, the outline and the pins are
unchanged.

Source and bench
----------------

Synthesis of the patched source: 47,719 cells at the top (release 1.4: 47,675), 18,747 registers (as
before), area 14,317.6 um2 with the SRAMs. The bench at 128 entries is the sign-off run's below; its
latency run checks the new cases at 128 entries too.

Layout run d128-new-8
---------------------

The flow ran from synthesis with the floorplan of release 1.4 (run d128-new-7). The flow's own
figures at the slow and fast corners:

=====================  ===========  ==========  ==========  =========================================
stage                  setup        hold        cells       note
=====================  ===========  ==========  ==========  =========================================
3_place                -3.8 ps      -9.9 ps     55,465      ideal clocks
5_cts                  +5.2 ps      +5.7 ps     72,619
6_grt                  -10.4 ps     -0.7 ps     76,819      14,353 tracks of overflow before repair
7_route                +17.0 ps     +0.1 ps     76,819      0 violations
8_final, repaired      +21.1 ps     +5.2 ps                 routed again with 0 violations
8_final, round 2       +22.2 ps     +5.3 ps     79,869      0 violations
=====================  ===========  ==========  ==========  =========================================

Global route left more overflow than in d128-new-7 (14,353 tracks before the stage's repair and
14,442 after, against 4,943 and 7,134), but every gcell edge over its adjusted capacity still had
free tracks, the hottest gcell was at 120% (d128-new-7: 129%), and detailed routing ended with no
violation. ``runs/d128_06_congestion.png`` is the map after the stage's repair: the overflow is
spread thinner over the band north of the FIFO columns and along the columns' edges, where
d128-new-7 had it along the first column's west edge. No change to the floorplan was tried.

The PINS section of the final DEF is byte for byte d128-new-7's (3,227 pins), and so is the die
area, so the pin table of the integration notes stands (``make d128-pin-table`` prints the same
table). Final DEF sha256 90d088f4c4eeb9e7....

Sign-off
--------

Run hacksaw_lsc_128-8 (``signoff run signoff/hacksaw_lsc_128.toml --record -j 10`` on d128-new-8,
configuration of commit a1f74cf, 59 minutes, beside DRC draws of the third ECO) gave SIGNOFF PASS
with 29 checks, in the build where lsc_crc's run had passed::

   PASS  levels       1 of 1 items passed
   PASS  goals        8 of 8 items passed
   PASS  bench       16 of 16 items passed
   PASS  gatesim     24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS hacksaw_lsc_128: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  ========================  ==========================
figure                            release 1.4 (run -7)      release 1.5 (run -8)
================================  ========================  ==========================
setup, func at SS / TT / FF       +21.3 / +123.5 / +181.3   +25.3 / +128.6 / +187.9 ps
setup, shift at SS                +682.5 ps                 +676.5 ps
hold at FF / TT / SS              +9.7 / +13.4 / +18.8 ps   +6.2 / +14.3 / +27.4 ps
clk latency, port skew, slew TT   332.3, 41.1, 41.2 ps      338.6, 33.1, 29.8 ps
IR drop                           1.79%                     1.79%
power on the workload, TT         237.1 mW                  237.7 mW
cells at synthesis (sign-off)     47,650                    47,694
mutants, control                  96.7%, 95%                96.7%, 95%
================================  ========================  ==========================

The latency run at 128 entries gives 11 cycles at one receiver credit and 7 at two and three, on RSP
and snoop data, with the leading copy 1 and 2 cycles behind. The patched bench was not run on
release 1.4's derivative source; on the released block's it fails at two credits. Every other bench
figure equals release 1.4's: 1,000 per 1,000 cycles on every channel and on both snoop channels at
120 cycles of skew, ordered latency 6, snoop latency 7, BIST 1,288 cycles, no CRC read of an RSP row
and no line buffer access while quiet. Mutant 13 survives as on the released RTL; control mutant 105
is the clear handshake's settle count, as mutant 106 was in release 1.4.

DRC
---

Every window differs from release 1.4's GDS, so the whole die needs draws again. The sign-off run's
default draw and seeds 2 and 3 drew 199 of the 448 windows. Seeds for the rest were picked, as for
the third ECO, from the window files that a draw writes in its first minutes, and twelve were run in
full: 775109, 50471, 689300, 607608, 41468, 1367, 450694, 22290, 61538, 19066, 113536 and 55793.
Six of them first stopped when the build disk filled (the draws' window files and a CI clone beside
them); their folders were set aside and the draws run again. Every draw that ran to its end passed,
and ``make drc-union-d128`` counted 415 of the 448 windows judged. The other 33, mostly along the
west and south-west edge (columns 0 to 4), were drawn by eleven more seeds alongside run
make-signoff-13 (``runs/top_18_make_signoff_1_5.rst``), which brought the count to 448.

Own checks and hand-off, in the same build after the sign-off run: ``make d128-checks`` 10 of 10.
Scan shift passes through all 40 chains, whose stitching by location now gives ``clk`` chains of 457
to 498 flops (release 1.4: 477 to 478) and the ``hclk`` chain 224, 18,841 scan flops in all, within
the limit of 500. Flat timing func +22.2 ps setup at SS and +6.5 ps hold at FF, Vt 0% SLVT of 89,387
cells, floorplan check 10 of 10 (52.3% on the placed database), gate-level BIST and macro paths on
both netlists. ``make d128-handoff`` passed its four checks (read-back func +25.1 ps setup at SS,
+6.2 ps hold at FF). The test description of the derivative and the specification's scan table now
give the new chain lengths, which the hand-off's document check compares.
