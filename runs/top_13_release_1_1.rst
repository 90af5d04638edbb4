Release 1.1: macro access checks, BIST with stuck cells, and the top signed off
================================================================================

Release 1.0 left the top SIGNOFF OPEN on mutants: the bench caught 25 of the 30 mutants drawn over
the whole design, one short of the bar of 26 (run make-signoff-4). Three of the survivors, and two in
the control draw, changed only the macros' pins: the snoop CRC macro reading in every cycle, a DAT
FIFO collar that ignores ``bist_mode``, and the DAT FIFO written while the block is quiet. No test
looked at macro accesses, and the top bench had no BIST run with a faulty macro.

This release changes no RTL, constraint, flow or layout script. The specification gained a rule for
macro accesses (section Macro accesses and power) with three exceptions that the design keeps. The
SRAM simulation models count each macro's reads and writes at its pins and can hold a cell stuck at
one, and the top bench checks the rule in every run and adds two BIST runs with stuck cells (test
plan, sections Macro access checks and Mutants).

Checks seen to fail
-------------------

Before the bench was committed, each new check was run on a changed copy of the RTL with
``verilator`` and all eleven runs. Every copy failed in at least one run, with the message of the
check that was meant to catch it:

====================================================  ======================================================
change to the RTL                                     first failure
====================================================  ======================================================
CRC macro ``rd_en`` held high                         every run: CRC and payload reads differ in one edge
table read enable held high                           every run: a macro accessed in reset
FIFO read on every write as well                      8 runs: REQ FIFO read 2020 and written 2000 times for
                                                      2000 REQ flits (workload)
one DAT FIFO macro also read on writes                10 runs: DAT FIFO 0 and 3 differ in one edge
line buffer written by trailing flits too             4 runs: line buffer written 2 times for 1 leading flit
CRC macro written for RSP first arrivals              10 runs: snoop CRC written 2000 times for 0 snoop data
                                                      responses (workload)
DAT FIFO written while quiet                          faults: DAT FIFO 0 written while quiet
FIFO read enable without its reset                    resets and fill: accessed in reset; faults: read while
                                                      quiet
collar of DAT FIFO macro 8 ignoring ``bist_mode``     bist: DAT FIFO 0 and 8 differ in one edge
``BIST_FAIL`` reporting each bit on its neighbour      bist: ``BIST_FAIL`` 0x600 where 0x400 was expected
====================================================  ======================================================

Trial sign-off runs of the new bench
------------------------------------

The uncommitted bench (the committed one apart from two header comments) was run through sign-off's
function checks on make-signoff-4's netlists, each with its own ``--out``:

=============  ==================================  =============================================================
run            checks                              result
=============  ==================================  =============================================================
so-gate-1      design, bench, gatesim              pass: 15 of 15, 22 of 22 (every run from three random starts
                                                   and from all ones, on both netlists)
so-mutants-1   mutants                             pass: 26 of 30 caught, control 20 of 20 (1 more proved
                                                   equivalent), 366 s
so-cov-1       coverage                            pass: lines 956 of 958, branches 360 of 364
=============  ==================================  =============================================================

Run make-signoff-5: commit 117f770
----------------------------------

A fresh clone of commit 117f770 beside the locked limits, with ``build`` linked to an empty folder,
started at 02:17 as ``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=4``.

=====================================  ==================================================================
step                                   result
=====================================  ==================================================================
``make crc-gds crc-views``             GDS and three views
``signoff run signoff/lsc_crc.toml``   SIGNOFF PASS, 26 passed (lock among them; record wrote its 12
                                       figures)
``make top-gds top-views top-image``   GDS, views, routed picture and floorplan picture
``signoff run signoff/hacksaw_lsc``    SIGNOFF PASS, 29 passed (lock among them; record wrote its 31
                                       figures)
``make -k checks``                     every check passes, with the figures of make-signoff-4 (scan
                                       shift through 40 chains, reset X check, flat timing func +12.4 ps
                                       setup at the slow corner and +6.4 ps hold at the fast, Vt mix 0%
                                       SLVT of 72,294 cells, clocks, gate-level BIST with and without a
                                       forced fault, macro paths on both netlists, mutant equivalence)
``make handoff``                       every view written, and its four checks pass (read-back func
                                       +17.5 ps setup at the slow corner, +6.0 ps hold at the fast); the
                                       target ended at 04:21 with exit 0, after 2 hours 4 minutes
=====================================  ==================================================================

The top's sign-off report, in short::

   PASS  lock, size, placement, structure, design, grid, bench, macros, coverage, crossings,
         parasitics, electrical, corners, slack, gatesim, rtl, equiv, lvs, power, routing, ir,
         mutants, drc, clocks, sdc, constrained, exceptions, levels, goals
         mutants all: 86.667 % (at least 85), 26 of 30 caught
         mutants control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   N/A   frozen, antenna, rebuilt, faults; record (31 figures written to runs/signoff.csv)
   SIGNOFF PASS hacksaw_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every layout figure equals make-signoff-4's, as the RTL, constraints and scripts are the same: setup
+18.4 ps at SS (``trail_dat_flitv`` to the trailing DAT port's clock gate enable), hold +6.0 ps at FF,
worst slew 0.273 ns at SS, IR drop 2.12% VDD and 1.83% VSS, die 38,295 um2, 62,751 placed cells.
``lsc_crc`` also repeats its figures: setup +63.8 ps, hold +15.0 ps, IR drop 0.22%.

Mutants
-------

The draw over the whole design is the same as in make-signoff-4. The control draw numbers its
mutants differently from one run to the next, so the control mutants below are named by their change
and by their number in this run.

=========================================================  ==============  ==========================
mutant                                                     make-signoff-4  make-signoff-5
=========================================================  ==============  ==========================
18, CRC macro ``rd_en`` stuck at 1                         survived        caught (fill)
control, collar of DAT FIFO macro 8 ignoring ``bist_mode``  survived (94)   caught (94, bist)
control, DAT FIFO written while quiet                      survived (106)  caught (107, faults)
12, control handshake loading in every clock               survived        survived
13, timeout scan starting at entry 16                      survived        survived
14, ``write_hit`` without its reset                        survived        survived
28, bit 2 of the broadcast address in a 64-deep compare    survived        survived (equivalent)
=========================================================  ==============  ==========================

Sign-off's proof for mutant 28 stops undecided, as before, so it stays a survivor.
``make checks-mutant-equivalence`` evaluates the compare for all 128 addresses and finds no
difference. The reasons of the other three are in the test plan (section Mutants that no test can
catch). With 26 of 30 the row in ``signoff/pending`` was removed before this run.

Figures of the top, before and after
------------------------------------

Before: run make-signoff-4 (commit f98ada2). After: run make-signoff-5. Times are sign-off's own and
depend on the machine's load.

================================  ===============================  ===============================
figure                            make-signoff-4                   make-signoff-5
================================  ===============================  ===============================
verdict                           OPEN: mutants (listed)           PASS, 29 passed
mutants                           25 of 30, control 18 of 20       26 of 30, control 20 of 20
coverage                          lines 954 of 958, branches       lines 956 of 958, branches
                                  359 of 364                       360 of 364
bench runs on the RTL, together   1.1 s                            1.3 s
bench check (build and runs)      99.8 s                           152.5 s
gatesim, one start of all runs    synthesized 1.8 to 2.1 s, final  synthesized 3.1 to 4.1 s, final
                                  14.5 to 15.5 s                   22.3 to 24.4 s
gatesim check                     341.3 s                          473.5 s
mutants check                     989.1 s                          1,391.4 s
workload run length               2,147 cycles                     2,163 cycles (16 idle cycles
                                                                   watched after the drain)
power, workload at TT             234.1 mW                         233.8 mW (macros 179.9 mW)
================================  ===============================  ===============================

The workload is 16 cycles longer because the bench now watches the drained block for 16 cycles, and
the power over the longer run, whose last cycles are idle, is 0.3 mW lower. The bist run takes 4,493
cycles instead of 1,657, for its two runs with stuck cells. No other recorded figure moved.

Release runs
------------

The figures of make-signoff-5 were committed in a7751a7. A second clone of a7751a7 beside the locked
limits, with ``build`` linked to the build folder of make-signoff-5, ran ``signoff run
signoff/NAME.toml --release --out build/release/NAME``:

=================  ===========  =============================================================================
run                level        verdict
=================  ===========  =============================================================================
release-3          lsc_crc      SIGNOFF PASS, 27 passed (lock, record 14 of 14)
release-3          hacksaw_lsc  SIGNOFF PASS, 30 passed (lock, record 33 of 33, mutants 26 of 30 and 20 of 20
                                again); the run took 84 minutes, most of it in the clock checks
=================  ===========  =============================================================================

DRC on more of the die
----------------------

The final DEF of make-signoff-5 is the same byte for byte as make-signoff-4's (the GDS files differ
only in what the writer stamps into them). Two more draws of sign-off's DRC windows on the GDS of
make-signoff-5 (``signoff run signoff/hacksaw_lsc.toml --only drc --seed N``, runs drc-seed-6 and
drc-seed-7, 1,479 and 1,453 s) passed, each on 81 of the 405 windows. With the default draw and seeds 2 to
5 of release 1.0 that makes seven draws. Windows that none drew were not checked.

CI (``.ci/run`` in a fresh clone of 117f770 with an empty home folder) passed its nine steps in 12
minutes, the top's function step (lock, design, bench, coverage and mutants) in 275 s.
