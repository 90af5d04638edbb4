Release build: make signoff and the release runs
=================================================

``make signoff`` builds both levels in an empty build folder, from synthesis to GDS, runs ``signoff
run`` on each, then the own checks (``make -k checks``) and the hand-off (``make handoff``). This
record gives the two whole runs with the new floorplan (``runs/top_11_floorplan.rst``), the 40 scan
chains and the same-cycle snoop pairs through the line buffer, and the release runs
(``signoff run ... --release``) on the second.

Run make-signoff-3: commit 52b69c2
----------------------------------

A fresh clone of commit 52b69c2 with ``build`` linked to an empty folder, run as ``make signoff
SIGNOFF_FLAGS=--record FLOW_THREADS=4``.

=====================================  ==================================================================
step                                   result
=====================================  ==================================================================
``make crc-gds crc-views``             GDS and three views, one corner a session
``signoff run signoff/lsc_crc.toml``   SIGNOFF PASS, 26 passed
``make top-gds top-views top-image``   GDS, views, routed picture and floorplan picture
``signoff run signoff/hacksaw_lsc``    SIGNOFF OPEN, 28 passed, open: mutants (the listed miss)
``make -k checks``                     flat timing and the Vt mix passed; the machine was shut down
                                       while scan shift, the reset X check, clocks, BIST and the macro
                                       path check ran, so none of them has a result
``make handoff``                       not reached
=====================================  ==================================================================

``signoff run signoff/lsc_crc.toml --release`` on that build gave SIGNOFF PASS (27 passed). The release
run of the top was cut by the same shutdown. Run make-signoff-4 below repeats its sign-off figures
(setup, hold, IR drop, power, coverage, mutants, cells, area, port skew, clock slew) and the two own
checks that had finished (flat timing, Vt mix) to the last digit, and the documents cite
make-signoff-4.

Run make-signoff-4: commit f98ada2
----------------------------------

Commit f98ada2 differs from 52b69c2 only in documents, the runs table and the reason of one
``[[allow]]`` entry in ``signoff/hacksaw_lsc.toml``: no RTL, constraint, flow or layout script
changed. A fresh clone with ``build`` linked to an empty folder, started at 20:42 as ``make signoff
SIGNOFF_FLAGS=--record FLOW_THREADS=4``.

=====================================  ==================================================================
step                                   result
=====================================  ==================================================================
``make crc-gds crc-views``             GDS and three views, one corner a session
``signoff run signoff/lsc_crc.toml``   SIGNOFF PASS, 25 passed (record wrote its 12 figures; lock
                                       N/A, since the clone has no locked limits beside it)
``make top-gds top-views top-image``   GDS, views, routed picture and floorplan picture
``signoff run signoff/hacksaw_lsc``    SIGNOFF OPEN, 27 passed, open: mutants (the listed miss); lock
                                       N/A as above, record wrote its 31 figures (50 minutes)
``make -k checks``                     every check passes (below)
``make handoff``                       every view written to ``build/handoff``, and its four checks
                                       pass (below); the target ended at 22:09 with exit 0, after
                                       1 hour 27 minutes
=====================================  ==================================================================

The top's sign-off report, in short::

   PASS  design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
         grid, routing, power, ir, drc, lvs, corners, parasitics, slack, electrical, clocks, sdc,
         constrained, exceptions, levels, goals
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         survivors 12, 13, 14, 18, 28 (all); 94, 106 (control, 18 of 20 caught)
   N/A   lock, frozen, antenna, rebuilt, faults; record (31 figures written to runs/signoff.csv)
   SIGNOFF OPEN hacksaw_lsc (not signed off): 27 passed; open: mutants

Mutant 28 changes bit 2 of the BIST address in a 64-deep collar's range compare, which only bit 6
decides. Sign-off's proof of its equivalence (``mutants/proofs/proof28.log`` of the run) ends with
"No output failed in 7 frames" and "Reached limit on the number of timeframes (8)" after 0.4 s, so
the mutant stays a survivor instead of being replaced by another draw. ``make
checks-mutant-equivalence`` evaluates the compare for all 128 addresses and finds no difference. The
other four survivors of the first draw are explained in the test plan (section Mutants that no test
can catch). The proof stops at the check's own frame limit and not at its time-out, so a larger
``patience``, which multiplies time-outs, is not expected to change it; that was not tried.

Figures of the top, before and after
------------------------------------

Before: run make-signoff-2 (commit fa5be3c, ``runs/top_10_make_signoff.rst``). After: run
make-signoff-4, whose figures equal make-signoff-3's.

==============================  ==========================================  ==========================================
figure                          make-signoff-2                              make-signoff-4
==============================  ==========================================  ==========================================
verdict                         OPEN: electrical (19 slew pins at SS)       OPEN: mutants (listed, tool limit)
setup at SS                     +41.4 ps, lead_dat_flit[531] to             +18.4 ps (func and bist), trail_dat_flitv
                                u_lead_port.protocol_error                  to the trailing DAT port's clock gate
                                                                            enable; shift +688 ps
hold at FF                      +7.9 ps                                     +6.0 ps, ahb_haddr[2] to
                                                                            u_ahb_regs.write_word[0]
slew at SS, TT, FF              19, 3 and 2 pins over 0.32 ns               none over; worst 0.273 ns at SS
port skew at SS, clk            23.4 ps (at most 47.2)                      12.8 ps, 3,170 port registers
clock slew at TT                27.8 ps (at most 60)                        26.4 ps
static IR drop                  2.10% VDD, 1.77% VSS                        2.12% VDD, 1.83% VSS (at most 2.5%)
power, workload at TT           237.9 mW                                    234.1 mW
coverage                        lines 99.6%, branches 98.9%                 lines 99.6% (954 of 958), branches
                                                                            98.6% (359 of 364)
mutants                         26 of 30, control 18 of 20                  25 of 30, control 18 of 20
cells at synthesis, top         40,860                                      38,727; all levels 46,243
cell area, utilization          10,945.5 um2, 55.7%                         10,155.7 um2, 54.1%
die                             38,295 um2                                  38,295 um2 (at most 38,300)
scan chains                     31 clk chains of 539 to 541 flops           39 clk chains of 402 to 404, hclk 224
==============================  ==========================================  ==========================================

Setup fell by 23 ps and hold by 1.9 ps. The worst setup path is now an input: the trailing copy's
DAT valid pin, under its port budget, into the enable of its port register's clock gate. Both margins stay positive at every corner and in every mode, and flat
timing across the hierarchy agrees (below).

The flow's own figures for the top's final stage in this run: setup +15.7 ps and hold +6.5 ps with
both corners loaded, 62,776 cells.

Own checks
----------

``make -k checks`` on the build of make-signoff-4:

===========================  ====================================================================
check                        result
===========================  ====================================================================
scan shift                   40 chains, 96 bits each through every chain, none wrong: 39 ``clk``
                             chains of 402 to 404 flops, the ``hclk`` chain 224; 15,949 flops
reset X check                no control output unknown after reset, on the RTL and on the
                             synthesized netlist (423 ``clk`` samples of 15 outputs and scan_out)
flat timing                  setup / hold in ps: func +12.4 / +18.4 at the slow corner and
                             +185.9 / +6.4 at the fast; shift +788.9 / +18.4 and +862.8 / +6.4;
                             bist as func
Vt mix                       0 SLVT in 72,294 cells over all levels (the top's 62,751 and 3 x
                             3,181 in ``lsc_crc``), all LVT
clocks                       ``clk`` registers 264.0 to 357.0 ps at the slow corner (mean
                             320.7), SRAMs 320.6 to 348.7, ``lsc_crc`` pins 264.0 to 285.4;
                             155.0 to 217.0 ps at the fast corner; ``hclk`` 120.4 to 126.8 ps
BIST, gate level             1,288 cycles, all 22 macros pass on the synthesized and the final
                             netlist; with bit 11 of word 21 of macro 13 stuck at one, only
                             macro 13 fails (``BIST_FAIL`` 0x00002000), on both
macro paths                  both netlists pass: 1,392 read bits to flops, 20 through an
                             inverter and none through a buffer, 16 unused; 1,804 inputs
                             through one collar mux, 1,344 tied; the final netlist has 175
                             buffers and 4 inverters on inputs, the synthesized one 4 inverters
mutant equivalence           bit 2 held at 0 changes the compare for none of 128 addresses
===========================  ====================================================================

The bad input of the macro path check (``tests/cases/macro_paths_bad.py``) was run on the same
synthesized netlist afterwards and failed on its two pins alone (test description, section Own
check of the macro paths).

``make handoff`` wrote the GDS, LEF, Liberty for three corners, netlist, SPEF, per-mode SDC and the
scan and BIST descriptions, and its checks passed: the abstract against the GDS (3,227 pins, 26
straps a supply on M9, the three ``lsc_crc`` merged, the 22 SRAMs as black boxes), the slow Liberty
against the port budgets of the func SDC (3,193 ports), the scan and BIST descriptions against the
documents (40 chains, 15,949 flops; March C- in 1,288 cycles), and the read-back of the views with
each mode's SDC: func setup +17.5 ps at the slow corner and hold +6.0 ps at the fast.

Release runs
------------

A second clone of commit f98ada2 beside the locked limits, with ``build`` linked to the build folder
of make-signoff-4, ran ``signoff run signoff/NAME.toml --release --out build/release/NAME``:

=================  ===========  =============================================================================
run                level        verdict
=================  ===========  =============================================================================
release-1          lsc_crc      SIGNOFF PASS, 27 passed (lock, and record 14 of 14 against the figures that
                                commit f98ada2's ``runs/signoff.csv`` held, those of make-signoff-2)
release-1          hacksaw_lsc  SIGNOFF FAIL, 28 passed; failed: mutants (the listed miss, which a release
                                does not accept) and record: 28 of 33 figures within their bands of the
                                make-signoff-2 figures that the commit held, and cell area, setup slack,
                                synthesized cells, timed endpoints and wire length outside them
=================  ===========  =============================================================================

The record check of a release compares the run with ``runs/signoff.csv`` as committed. The figures of
make-signoff-4, written there by its ``--record``, were committed after release-1 in commit
2b8ac64, and both levels were run again with ``--release`` on that commit (release-2):

=================  ===========  =============================================================================
run                level        verdict
=================  ===========  =============================================================================
release-2          lsc_crc      SIGNOFF PASS, 27 passed (lock, record 14 of 14)
release-2          hacksaw_lsc  SIGNOFF FAIL, 29 passed (lock and record among them); failed: mutants alone,
                                25 of 30 caught, the listed miss
=================  ===========  =============================================================================

CI (``.ci/run`` in a fresh clone of 2b8ac64 with an empty home folder) passed its nine steps.

DRC on more of the die
----------------------

Sign-off's DRC runs the deck on a sample of 81 of the top's 405 windows. Four more draws on the GDS of
make-signoff-4 (``signoff run signoff/hacksaw_lsc.toml --only drc --seed N`` for N = 2 to 5, 38 to 50
minutes each) passed as well: no marker outside the rules that stock blocks break too. The draws
overlap, and the windows that none of the five drew were not checked.
