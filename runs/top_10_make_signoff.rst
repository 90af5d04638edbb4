make signoff from a clean checkout
==================================

``make signoff`` builds both levels in an empty build folder, from synthesis to GDS, runs ``signoff
run`` on each, then the own checks (``make -k checks``) and the hand-off (``make handoff``). Each step
runs even when an earlier one fails, and the target fails at the end if any did.

Run make-signoff-1: commit a0c65b0
----------------------------------

A fresh clone of commit a0c65b0 with ``build`` linked to an empty folder, started at 13:16 as
``make signoff SIGNOFF_FLAGS=--record``. Its two sign-off runs wrote to ``build/signoff/lsc_crc`` and
``build/signoff/hacksaw_lsc`` of that clone.

=====================================  ==================================================================
step                                   result
=====================================  ==================================================================
``make crc-gds crc-views``             GDS and three views, one corner a session
``signoff run signoff/lsc_crc.toml``   SIGNOFF PASS, 26 passed (figures equal to run lsc_crc-lead2's)
``make top-gds top-views top-image``   GDS and views; the picture step failed (below)
``signoff run signoff/hacksaw_lsc``    SIGNOFF OPEN, 28 passed, open: electrical (75 minutes)
``make -k checks``, ``make handoff``   not reached: the make was stopped at 14:45 (below)
=====================================  ==================================================================

The top's sign-off report, in short::

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
         placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
         sdc, constrained, exceptions, levels, goals
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 19 pins over; worst load_slew28882/A 0.4435 ns (at most 0.32)
         fail slew/func/TT: 3 pins over; worst load_slew28882/A 0.3889 ns (at most 0.32)
         fail slew/func/FF: 2 pins over; worst load_slew28882/A 0.363 ns (at most 0.32)
         (the same in shift and bist)
   N/A   frozen, antenna, rebuilt, faults; record (31 figures written to runs/signoff.csv)
   SIGNOFF OPEN hacksaw_lsc (not signed off): 28 passed; open: electrical

Figures of the top from that run:

===========================  ==========================================================
setup at SS                  +41.4 ps, lead_dat_flit[531] to u_lead_port.protocol_error
hold at FF                   +7.9 ps, inside u_snoop.g_line[6].u_line.command
hold at SS                   +26.3 ps
port skew at SS, clk         23.4 ps (at most 47.2), 3,148 port registers
clock slew at TT             27.8 ps (at most 60)
power, workload at TT        237.9 mW
static IR drop               2.10% on VDD, 1.77% on VSS (at most 2.5%)
coverage                     lines 99.6% (944 of 948), branches 98.9% (353 of 357)
mutants                      26 of 30 (86.7%, at least 85), control 18 of 20 (90%)
cell area                    10,945.5 um2 in a core of 37,418 um2, die 38,295 um2
===========================  ==========================================================

Two things went wrong in the run, and neither touched a sign-off result:

* ``make top-image`` failed, because the top's setup named the picture's width under a variable that
  the flow does not read (``ValueError: invalid literal for int()`` in ``flow/lib/image.py``). Fixed in
  commit 960ef7b, after which the same step made the picture in 26 s.
* At 14:45 a command that stopped an unrelated flow run on the same machine matched the make's shell
  as well and ended it. The top's sign-off run, already started, went on to its verdict at 15:00; the
  own checks and the hand-off had not started.

The whole target was therefore run once more from a fresh clone of commit fa5be3c (run
make-signoff-2, below).

Run make-signoff-2: commit fa5be3c
----------------------------------

A fresh clone of commit fa5be3c (the picture fixed, the top's figures in ``runs/signoff.csv``) with an
empty build folder, started at 15:02 as ``make signoff``, without ``--record``, so that each record
check compared its figures with those of run make-signoff-1. It ran every step to the end in 2 hours 0 minutes, and the target ended without an error.

=====================================  ==================================================================
step                                   result
=====================================  ==================================================================
``make crc-gds crc-views``             GDS and three views, one corner a session
``signoff run signoff/lsc_crc.toml``   SIGNOFF PASS, 27 passed (record 14 of 14)
``make top-gds top-views top-image``   GDS, views and picture; the layout equals run make-signoff-1's
``signoff run signoff/hacksaw_lsc``    SIGNOFF OPEN, 29 passed (record 33 of 33), open: electrical
                                       (72 minutes)
``make -k checks``                     every check passes: scan shift, reset X check,
                                       flat timing, Vt mix, clocks,
                                       BIST with and without a fault
``make handoff``                       every view written to ``build/handoff``
=====================================  ==================================================================

The own checks gave the figures of ``runs/checks.rst`` (section on make-signoff-1) again: flat
timing func setup +26.4 ps at SS and hold +9.7 ps at FF, clk insertion 291.2 to 389.9 ps at SS, 0 SLVT
in 79,469 cells. The top's sign-off figures and failing items are those of run make-signoff-1 above,
to the last digit: setup
+41.4 ps at SS, hold +7.9 ps at FF, 19 slew pins at SS (worst load_slew28882/A 0.4435 ns), 3 at TT
and 2 at FF. ``lsc_crc``: setup +70.8 ps, hold +14.6 ps, IR drop 0.22% on each supply.

After run make-signoff-2 had started, commit 93eaa38 put the files that the stages source into their
content keys. That changes which stages a later make redoes, not the scripts that they run; no
``make signoff`` has been run at that commit.
