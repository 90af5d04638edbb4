Release 1.4: one make signoff from a fresh clone
================================================

Run make-signoff-12: ``make signoff SIGNOFF_FLAGS="--release -j 12"`` in a fresh clone of commit
69cecad with an empty build folder (a link to a new folder under ``/var/cache``), started at 04:41
and ended at 06:38, 117 minutes, exit 0. Nothing else ran on the machine beside it but a few short bench
runs of one scratch probe.

Layouts
-------

``make signoff`` built ``lsc_crc``, then the released block's three layouts (the frozen top, the
first ECO on it and the second ECO on that) and the derivative's side by side. Every final DEF
equals the development build's, byte for byte:

==========================  ==============================  ===================================
layout                      final DEF sha256                 development run
==========================  ==============================  ===================================
``lsc_crc``                 0cf0ddbbae7829c3...             release 1.3 and before
frozen top ``hacksaw_lsc``  404b4c58626b5d76...             release 1.1 (make-signoff-5 on)
first ECO                   d2b7924fd7d5f550...             release 1.2 (eco-2)
second ECO                  55c0106e6bd9d70b...             eco2-20
derivative                  b96d70a926e87f87...             d128-new-7
==========================  ==============================  ===================================

Sign-off
--------

Each run with ``--release``, which compares the lock and every recorded figure of
``runs/signoff.csv``:

=====================  ===============  ==========================================================
level                  verdict          figures
=====================  ===============  ==========================================================
``lsc_crc``            SIGNOFF PASS,    setup SS +63.8 ps, hold FF +15.0 ps; record 14 of 14
                       27 checks
``hacksaw_lsc-eco2``   SIGNOFF PASS,    setup SS +17.2, TT +127.9, FF +188.5 ps; hold FF +6.0 ps;
                       31 checks        mutants 96.7%, control 95%; IR 2.12%; 233.9 mW; frozen,
                                        levels, goals and record 35 of 35 among them
``hacksaw_lsc_128``    SIGNOFF PASS,    setup SS +21.3, TT +123.5, FF +181.3 ps; hold FF +9.7 ps;
                       30 checks        mutants 96.7%, control 95%; IR 1.79%; 237.1 mW; levels,
                                        goals and record 34 of 34 among them
=====================  ===============  ==========================================================

The second ECO's mutant score is one mutant better than its sign-off run hacksaw_lsc_eco2-20
(90.0%): commit 4beb914 added the latency check at three credits, which kills mutant 7
(run eco2-mutants22). In both top-level runs the surviving control mutant is the clear handshake's
settle count (104 in the second ECO's draw, 106 in the derivative's), and the surviving one of the
whole draw is mutant 13 as on the released RTL.

Checks and hand-off
-------------------

``make -k checks`` on the second ECO and ``make d128-checks`` on the derivative passed 10 of 10
each: scan shift through 40 chains, the reset X check on the RTL and the synthesized netlist, flat
timing, Vt (0% SLVT of 72,702 and 88,538 cells), clocks, gate-level BIST with and without a forced
fault on both netlists, macro paths on both netlists, mutant equivalence and the floorplan check.
``make handoff`` and ``make d128-handoff`` passed their four checks each.

======================  =====================================  =====================================
figure                  second ECO                             derivative
======================  =====================================  =====================================
flat timing, func       setup +10.9 ps SS, hold +6.5 ps FF     setup +19.7 ps SS, hold +10.0 ps FF
hand-off read-back      setup +17.3 ps SS, hold +6.0 ps FF     setup +20.1 ps SS, hold +9.7 ps FF
======================  =====================================  =====================================

The frozen top and the first ECO are the second ECO's start and were not signed off in this run
(``make signoff-earlier`` does that); their DEFs equal those of their release 1.3 sign-off runs.
DRC judged each run's default draw only: the windows of the two new layouts stay open
(``signoff/pending``).
