Release 1.5: one make signoff from a fresh clone, and the derivative's whole die drawn
===================================================================================

Run make-signoff-13: ``make signoff SIGNOFF_FLAGS="--release -j 12"`` in a fresh clone of commit
9cd0c5b with an empty build folder (a link to a new folder under ``/var/cache``), started at 20:58
and ended at 23:11, 133 minutes, exit 0. Its design, constraint, flow, ECO and sign-off files are
those of commit a1f74cf, which the development runs hacksaw_lsc_eco3-2 and hacksaw_lsc_128-8 judged;
later commits changed the test description's chain lengths (read by the hand-off's document check),
the specification, CI, records and the DRC draw lists. Beside it ran the derivative's DRC draws of
the section DRC below, in the development build, at most two at a time, and up to three draws
started for a few minutes each to read their windows. Every step is pinned to its thread count, so
the load changes run times only. The sign-off runs size their steps to 80% of the machine's memory
each and count nothing else; at most 34.4 GB of the 47 GB were in use at once (a scratch log of
``free`` every 30 s).

Layouts
-------

``make signoff`` built ``lsc_crc``, then the released block's four layouts (the frozen top, the
first ECO on it, the second on that and the third on the second) and the derivative's side by side.
Every final DEF equals the development build's byte for byte:

==========================  ==============================  ===================================
layout                      final DEF sha256                 development run
==========================  ==============================  ===================================
``lsc_crc``                 0cf0ddbbae7829c3...             release 1.3 and since
frozen top ``hacksaw_lsc``  404b4c58626b5d76...             release 1.1 (make-signoff-5 on)
first ECO                   d2b7924fd7d5f550...             release 1.2 (eco-2)
second ECO                  55c0106e6bd9d70b...             eco2-20
third ECO                   006d4e217e11b78d...             eco3-1
derivative                  90d088f4c4eeb9e7...             d128-new-8
==========================  ==============================  ===================================

The GDS files differ from the development build's only in the dates that their library and
structure records carry: read record by record with those dates left out, ``lsc_crc``, the third
ECO and the derivative are equal (a scratch comparison outside the repository).

Sign-off
--------

Each run with ``--release``, which compares the lock and every recorded figure of
``runs/signoff.csv``:

=====================  ===============  ==========================================================
level                  verdict          figures
=====================  ===============  ==========================================================
``lsc_crc``            SIGNOFF PASS,    setup SS +63.8 ps, hold FF +15.0 ps; mutants 100%; IR
                       27 checks        0.22%; 2.32 mW
``hacksaw_lsc-eco3``   SIGNOFF PASS,    setup SS +16.5, TT +128.3, FF +188.3 ps; shift SS +688.0
                       31 checks        ps; hold FF +6.0, TT +10.1, SS +18.1 ps; mutants 93.3%,
                                        control 95%; IR 2.12%; 233.9 mW; frozen 7 of 7 (131 cells
                                        added, 126 removed, 574 nets rerouted), goals 8 of 8,
                                        levels, record 35 of 35
``hacksaw_lsc_128``    SIGNOFF PASS,    setup SS +25.3, TT +128.6, FF +187.9 ps; shift SS +676.5
                       30 checks        ps; hold FF +6.2, TT +14.3, SS +27.4 ps; mutants 96.7%,
                                        control 95%; IR 1.79%; 237.7 mW; goals 8 of 8, levels,
                                        record 34 of 34
=====================  ===============  ==========================================================

Every figure equals the development run's (hacksaw_lsc_eco3-2, hacksaw_lsc_128-8); the record check
compared each recorded one. From the log::

   SIGNOFF PASS lsc_crc: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hacksaw_lsc-eco3: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS hacksaw_lsc_128: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The surviving control mutant is the clear handshake's settle count in both top-level runs (105), and
the surviving ones of the whole draw are 13 and 28 on the released block and 13 on the derivative,
as in the development runs.

Checks and hand-off
-------------------

``make -k checks`` on the third ECO and ``make d128-checks`` on the derivative passed 10 of 10
each: scan shift through 40 chains, the reset X check on the RTL and the synthesized netlist, flat
timing, Vt (0% SLVT of 72,707 and 89,387 cells), clocks, gate-level BIST with and without a forced
fault on both netlists, macro paths on both netlists, mutant equivalence and the floorplan check.
``make handoff`` and ``make d128-handoff`` passed their four checks each.

=============================  =====================================  =====================================
figure                         third ECO                              derivative
=============================  =====================================  =====================================
scan chains (floorplan check)  ``clk`` 403 to 404 flops, ``hclk``     ``clk`` 457 to 498 flops, ``hclk``
                               224; 15,951 scan flops                 224
flat timing, func              setup +12.7 ps SS, hold +6.5 ps FF     setup +22.2 ps SS, hold +6.5 ps FF
hand-off read-back, func       setup +16.9 ps SS, hold +6.0 ps FF     setup +25.1 ps SS, hold +6.2 ps FF
=============================  =====================================  =====================================

The frozen top and the first two ECOs lead to the third ECO's start and were not signed off in this
run (``make signoff-earlier`` does that); their DEFs equal those of their own sign-off runs.

DRC
---

Sign-off's DRC draws 90 of the derivative's 448 windows a run, and every window changed in release
1.5. Before this run, the sign-off run's default draw and 14 seeded draws had judged 415
(``runs/d128_06_admission_reserve.rst``). Eleven more seeds were run in full, each as its own
sign-off DRC run in the development build on d128-new-8's GDS, which equals make-signoff-13's but
for the dates above:

* 305066, 429911, 569257, 75700 and 14127: seeds whose window files, read in the first minutes of a
  draw, had shown 21 of the 33 windows, picked greedily.
* 133813, 892, 2082, 19090, 113723 and 5309 for the last 12. Random seeds drew these windows
  rarely: 38 draws of random seeds, started and stopped, found 7 of them. Sign-off's source states
  the sampler's rule: a window is taken when its hash draw (of top name, seed and window) divided by
  the window's signal wire weight is among the 90 smallest, so windows with few top-level wires,
  most of these along the die's west edge, are seldom taken. A scratch computation outside the
  repository evaluated the hash draw alone for seeds up to 2,000,000 and kept seeds whose draw is
  so small for two or three of the 12 windows that they rank among the 90 whatever their weight; a
  greedy cover gave the six. Each was started and its window files read before it was run in full,
  and each drew the windows computed for it.

Every draw passed. ``make drc-union-d128``, run in make-signoff-13's clone on its GDS, with its
default draw and the 25 seeded draws of ``DRC_D128_SEEDS``::

   drc_union: build/d128/final.gds: die 270.486 x 151.200 um, 28 x 16 windows of 9.660 x 9.450 um
   drc_union: build/signoff/hacksaw_lsc_128: pass, 90 windows drawn, 90 new, 90 so far
   ...
   drc_union: DRAWS/drc_d128_seed55793: pass, 90 windows drawn, 6 new, 415 so far
   drc_union: DRAWS/drc_d128_seed305066: pass, 90 windows drawn, 5 new, 420 so far
   ...
   drc_union: DRAWS/drc_d128_seed113723: pass, 90 windows drawn, 2 new, 447 so far
   drc_union: DRAWS/drc_d128_seed5309: pass, 90 windows drawn, 1 new, 448 so far
   drc_union: 448 of 448 windows judged by a passing draw; not drawn (0): none

(``DRAWS`` stands for the development build's draw folder, given as ``DRC_DRAWS_OUT``.)

The third ECO's 71 changed windows were all judged before this run (``runs/top_17_reserve_scan_eco.rst``);
the default draw of make-signoff-13 takes the same windows as hacksaw_lsc_eco3-2's on the same GDS.
Over the released layout's whole die, ``make drc-union-eco3`` counted 353 of 405. A scratch run of
``eco/eco_windows.py`` on the first and third ECOs' GDS files found 174 windows that differ from
release 1.2's layout, whose draws at release 1.3 judged all 405 (``runs/d128_04_release.rst``), and
9 of them among the 52 not judged: 0,6 0,7 2,5 4,4 6,5 7,4 8,5 10,6 11,7, changed by the second ECO
and drawn by none of its or the third ECO's passing draws. Four seeds picked from the hash draw as
above, each seen to draw its windows before it ran in full, drew all nine: 63029, 207398, 56834 and
7097, in the development build on eco3-1's GDS (equal to make-signoff-13's but for dates). All four
passed, and ``make drc-union-eco3`` now counts 366 of 405::

   drc_union: build/drc/drc_eco3_seed19: pass, 81 windows drawn, 3 new, 353 so far
   drc_union: build/drc/drc_eco3_seed63029: pass, 81 windows drawn, 4 new, 357 so far
   drc_union: build/drc/drc_eco3_seed207398: pass, 81 windows drawn, 4 new, 361 so far
   drc_union: build/drc/drc_eco3_seed56834: pass, 81 windows drawn, 3 new, 364 so far
   drc_union: build/drc/drc_eco3_seed7097: pass, 81 windows drawn, 2 new, 366 so far
   drc_union: 71 windows differ from build/eco2/final.gds; its runs count for the other 334
   drc_union: build/signoff/hacksaw_lsc_eco2: pass, 60 equal windows drawn, 0 new, 366 so far
   drc_union: 366 of 405 windows judged by a passing draw; not drawn (39): 0,0 0,2 0,3 ...

The 39 windows left equal release 1.2's layout. Release 1.2's draws are not kept, so no union run
counts them; they were judged on that layout at release 1.3.
