Release 1.4: second functional ECO of the released layout
=========================================================

Three faults of the released function were found at the ports and in the clock crossings. Release
1.4 mends them as a second functional ECO on the routed database of release 1.2 (the first ECO's),
with ``rtl/``, the frozen top's scripts and the first ECO unchanged.

The faults and the mends
------------------------

``eco/port_faults.patch`` applies to the first ECO's patched copy of ``rtl/``, ``tb/`` and ``sim/``
(``make eco2-src`` writes it to ``build/eco2/src``).

1. A snoop data later arrival whose entry held the other copy's RSP first arrival took the
   check-only path and compared its input CRC with a CRC row that the RSP flit never wrote. With
   ``CTRL`` = 0x01C, ``FAULT_STATUS`` read 0x00C (header and CRC between copies), and unmasked
   ``FAULT_COUNT`` rose by 2. ``k_copies_ok`` now exempts the cross-channel pair, and the CRC macro
   is not read for it, which the bench's macro access check had counted as a CRC read of an RSP row.
2. The outbound pool kept one RSP and one DAT credit as a fixed reserve, so a receiver granting one
   credit stopped the channel with no fault. The message model found, before the RTL, that a
   reserve taken only while an entry holds a trailing first arrival or is ready deadlocks on the
   design review's full DAT FIFO case at one credit, and that forwarding the last DAT credit while
   the FIFO holds write data mends it. A bench probe of that rule then showed the snoop latency
   rise from 7 to 11 cycles when the leading copy is 1 or 2 cycles behind a trailing first arrival,
   at any credit count, because the trailing copy held every credit. The reserve therefore also
   holds while the trailing copy holds a credit on the channel. Both models pass with the rule at
   one and two credits (``doc/models.rst``).
3. ``lsc_cdc_handshake`` set ``hold`` to its idle value, and opened its clock gate, at the first
   source edge of a reset, while the destination could be loading it. The reset no longer touches
   ``hold`` or its enable. The unit bench ``tb/unit/handshake.sh``, with every held bit on its own
   delay within the 943 ps bound and the source reset swept across the destination's load, then
   found a second case: after an ``rst_n`` of one or two ``clk`` edges the status handshake launched
   again while the ``hclk`` side was still taking the word in flight, and the stale acknowledge
   matched the new request. The status handshake now waits 15 ``clk`` cycles after its reset.

========================  ================================================  ===============================
check                     released function (``build/eco/src``)             release 1.4 (``build/eco2/src``)
========================  ================================================  ===============================
handshake unit bench      BENCH FAIL: 3,908 trials, 2,578 torn loads        BENCH PASS: 0 torn, 0 changed
faults run                FAIL: ``FAULT_STATUS`` 0x00c, expected 0x004      PASS
credits run               FAIL: 20 REQ, 0 RSP and 0 DAT out at one credit   PASS
snoop_cases, resets       FAIL at one credit per channel                    PASS
latency run               7 cycles at offsets -1 and -2 (a probe)            PASS (7 cycles)
========================  ================================================  ===============================

The bench figures of throughput, snoop rate and latency are the same on both sources in every run.
The latency run's offsets of -1 and -2 failed on the intermediate rule (11 cycles), not on the
released function.

The ECO stage
-------------

``make eco2-layout`` synthesizes the twice-patched RTL with the frozen top's settings and runs
``eco/eco.tcl`` on the first ECO's routed database. ``eco/cones.py`` needed four additions, each
used only when a make file asks for it, so the first ECO's patch and layout are unchanged:

* ``--hold``: three more pattern blocks that hold named leaves. The credit rule differs only with
  the trailing link in RUN, one pool credit and no response waiting for a slot, which random
  patterns never gave: run eco2-1 found 4 changed endpoints and none of the credit logic.
* ``--tag``: the new cells are ``eco_cell_2_N``, since ``eco_cell_N`` stands in the first ECO
  (run eco2-2 stopped on the name clash).
* ``--substitute``: every layout net of the old trailing credit grant gives its loads to the new
  grant, so the pools and the trailing credit counters keep their gates. New cones for them sat
  behind the late outbound credit inputs (380 ps of input delay) and missed setup by 88 to 159 ps
  in runs eco2-3 to eco2-10. The substituted grant's cone and the cause between copies (``--whole``)
  are copied whole from the patched netlist, since cones built on pattern matches failed the
  equivalence check in runs eco2-17 and eco2-19.
* Registers that only the patched netlist has are added under their synthesized names: the status
  handshake's ``settle[2]`` and ``settle[3]``, on the clock leaf of their handshake.

``eco/eco.tcl`` keeps every start cell's master and place through the repairs when asked
(runs eco2-2 and eco2-3 had moved 9 to 12 start cells, three clock buffers among them), never sweeps
a dont-touch cell, never taps a port's own net (run eco2-13 failed ``port_buffers``), and escapes a
new register's brackets as the layout writes them (run eco2-13's new nets were unannotated).

==========  =====================================================  =================================
run         patch                                                  result (flow timing at SS)
==========  =====================================================  =================================
eco2-1      4 endpoints, 9 cells                                   credit logic missed
eco2-4      held patterns, cones behind the frozen pool logic      setup -156.5 ps
eco2-7      whole cones of every pool and credit counter bit       setup -100.1 ps
eco2-12     substituted credit grants                              setup +15.0 ps, equiv passed (-13)
eco2-17     with the trail_holds term                              setup +15.7 ps, equiv failed
eco2-20     whole cones of the grants and the cause between copies setup +15.5 ps, equiv passed
==========  =====================================================  =================================

Run eco2-20 (commit 6fe0ae2): 506 cells added, 113 swept, 0 start cells moved or resized,
988 nets rerouted, final DEF sha256 55c0106e.... From ``build/eco2/reports/eco.rpt``::

                                    before      after
   setup, slow corner (ps)            15.7       15.5
   setup, fast corner (ps)           187.4      187.3
   hold, slow corner (ps)             18.4       18.5
   hold, fast corner (ps)              6.5        6.5

The first ECO's final DEF stayed sha256 d2b7924f...4fa176a30 through every change to the scripts.

Sign-off
--------

Run hacksaw_lsc_eco2-20 (``signoff run signoff/hacksaw_lsc_eco2.toml --record -j 12`` on run
eco2-20's layout, configuration of commit 6fe0ae2, 34 minutes) gave SIGNOFF PASS with 30 checks,
beside lsc_crc's run in the same build (SIGNOFF PASS, 27)::

   PASS  frozen       7 of 7 items passed    (placement: 113 listed removals; clock_tree: 2 new sinks)
   PASS  equiv        6 of 6 items passed
   PASS  bench       16 of 16 items passed
   PASS  gatesim     24 of 24 items passed
   PASS  mutants      2 of 2 items passed    (90.0%, control 95.0%)
   SIGNOFF PASS hacksaw_lsc-eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

================================  ========================  ==========================
figure                            first ECO (release 1.2)   second ECO, run -20
================================  ========================  ==========================
setup, func at SS                 +17.3 ps                  +17.2 ps
hold, func at FF                  +6.0 ps                   +6.0 ps
setup, shift at SS                +688.0 ps                 +688.0 ps
cells_added / nets_rerouted       19 / 85                   506 / 1,771
power on the workload, TT         233.789 mW                233.880 mW
IR drop                           2.12%                     2.12%
mutants, control                  93.3%, 100%               90.0%, 95.0%
================================  ========================  ==========================

Every bench figure equals the first ECO's recorded row but the skew120 snoop rate, whose row (261)
came from the bench before release 1.3; the run prints 257 as the first ECO's bench does now.

Mutants. Survivors 13 and 28 survive on the released RTL too (test plan, section Mutants that no test
can catch). Survivor 7 is new: bit 1 of the trailing RSP credit count left out of ``trail_holds``.
It forwards the pool's last credit while the trailing copy holds exactly two, so a leading later
arrival 1 or 2 cycles behind a trailing first arrival waits as a ready entry. The latency run now
repeats those offsets with three outbound credits per channel, where the trailing copy holds two;
run eco2-mutants22 (``--only mutants`` at commit 4beb914) kills it: 28 of 30 (93.3%), control
95.0%. Control survivor 104 (105 in the sign-off run: the clear handshake's settle count stuck)
survives although the faults run now raises a cleared cause again and reads it back as one; the
README lists it.

Own checks and hand-off, in the same build after the sign-off run: ``make -k checks`` 10 of 10 (flat
timing func +10.9 ps setup at SS and +6.5 ps hold at FF, Vt 0% SLVT of 72,702 cells, scan shift
through 40 chains, gate-level BIST and macro paths on both netlists), and ``make handoff`` passed its
four checks (read-back func +17.3 ps setup at SS, +6.0 ps hold at FF). CI passed 16 of 16 in 757 s
at commit a7be50a.

Not run at this release: ``--release``, a ``make signoff`` from a fresh clone, and DRC draws beyond
the sign-off run's default: the second ECO's GDS differs from release 1.2's in 176 of 405 windows
(``eco/eco_windows.py``).

The derivative
--------------

``hacksaw_lsc_128`` keeps release 1.2's function and release 1.3's layout. Two ways to give it the
patch were tried and neither is done:

* A new run of its flow with both patches: the second attempt ended in detailed routing with 78
  violations (52 to 78 over the last passes, global route 2,154 tracks of overflow above the least
  near (52.4, 104.9) um), and the extraction stopped on 48 shorts. The first attempt, with an
  earlier draft of the patch, had routed.
* The same ECO on its routed database: the trailing RSP credit grant through the 128-entry reserve
  tree, behind the trailing link request's 515 ps of input delay, missed setup by 570.5 ps at SS
  in the flow's timing.

Its sign-off with this release's configuration (the three handshake waiver reasons now state the
fault) on release 1.3's layout, run hacksaw_lsc_128-1.4 in the same build after lsc_crc's run, gave
SIGNOFF PASS with 30 checks. The missing patch stays a listed miss in ``signoff/pending``. The specification and the integration notes say which
rules do not hold for it.

The derivative was then laid out again from both patches by a new run of its flow, with its two
west CRC blocks at the core's west edge (``runs/d128_05_port_faults.rst``).
