Release 1.5: third functional ECO of the released layout
========================================================

Release 1.4's credit rule gave away the outbound pool's last RSP or DAT credit while a trailing snoop
flit was between its pins and its entry, and its layout left the status handshake's two new settle
registers off the scan chains. Release 1.5 mends both as one functional ECO on the routed database
of release 1.4 (the second ECO's), with ``rtl/``, the frozen top's scripts and the first two ECOs
unchanged. The derivative takes the same patch by a new run of its flow
(``runs/d128_06_admission_reserve.rst``).

The credit fault and the mend
-----------------------------

With two receiver credits per channel and nothing in flight, the trailing copy holds one RSP credit
and the block keeps the other, because ``trail_holds`` is in the reserve. When the trailing copy
sends a SnpResp on its credit, its outstanding count is 0 from the next cycle, while the entry's
trailing-first state (``snp_trail_owed``) rises only after admission has written it, two or more
cycles later. In between ``reserve_rsp`` was 0, and ``pool_rsp > reserve_rsp`` forwarded the last
credit (``trail_rsp_lcrdv`` pulsed). A leading later arrival 1 or 2 cycles behind then found
``pool_rsp`` at 0, took the check-only path and left as a ready entry once the first arrival's credit
came back: 11 cycles after its flit instead of 7. Snoop data on DAT behaved the same.

``eco/admission_reserve.patch`` (on top of ``eco/snoop_access.patch`` and ``eco/port_faults.patch``)
has ``lsc_snoop_admit`` report a trailing snoop flit of each channel that is in its port register,
in its stream's queue or in the candidate register, and ``lsc_snoop`` adds that to the owed term of
the channel. The term covers every cycle from acceptance to the entry's state, however long the flit
waits in its queue, and on DAT the skew FIFO exception applies to it as to the entry term, so the
design review's full FIFO case keeps its free credit. ``lsc_outbound`` changes only in its comment.

The pipeline model took the rule first (``trail_on_way``: port register or queue; the model has no
candidate register) and passes at one, two and three outbound credits; the message model has no
state between a response's credit and its entry (``doc/models.rst``).

====================================  =======================  ======================
leading copy 1 and 2 cycles behind    release 1.4              release 1.5
====================================  =======================  ======================
one credit, RSP and DAT               11 cycles                11 cycles (limit 11)
two credits, RSP                      11 cycles: BENCH FAIL    7 cycles
two credits, snoop data               not reached              7 cycles
three credits, RSP and DAT            7 cycles                 7 cycles
====================================  =======================  ======================

Credits are the receiver's, per channel. Release 1.4's column is the patched bench on the second
ECO's source (``build/eco2/src``, a scratch copy, the latency run alone), release 1.5's the third's.
With the patch all 13 bench runs pass, and every FIGURE line equals that of the second ECO's
sign-off bench (snoop latency 7, ordered latency 6, every rate as before). The one-credit case is
contended by construction, since the only credit travels with the first arrival: the run checks
its 11 cycles and leaves it out of the recorded worst snoop latency.

The scan join
-------------

The second ECO added ``settle[2]`` and ``settle[3]`` of the status handshake as plain flops on
``clknet_leaf_34_clk``, a leaf of the ungated ``clk`` tree, outside every chain.
``eco/scan_join.tcl`` (``make eco3-join``) runs on the second ECO's routed database before the
functional patch: it makes each a ``SDFHx1_ASAP7_75t_L`` in place, ties its enable to the scan
enable leaf of its neighbour, and threads chain_12 from
``u_req_ordered.g_lane[1].u_lane.u_collar.command[1]`` through ``settle[3]`` and ``settle[2]`` into
``u_req_ordered.g_lane[0].u_lane.u_collar.command[2]``. All four stand on the ungated ``clk``
branch, so the chain keeps one branch and takes no lockup latch; of the hops between such flops this
one adds the least wire (13 um). The script stops when a flop of the hop is on another branch (seen
with a hop between two flops of a lane's read clock gate: "it would need a lockup latch").
``settle[3]`` moved 0.27 um, since the scan twin is wider. 7 nets were routed again, with no router
violation. ``eco/join_chain.py`` writes the stitched chain table with chain_12 at 404 flops (limit
500); it fails on a hop that no chain holds and on a flop already on a chain (both seen).

The hop from ``settle[2]`` into the collar flop (leaves 34 and 113) missed hold at the fast corner
by 40.1 ps on the flow's extraction; the ECO stage's hold repair put 4 buffers on it.

The ECO stage
-------------

``make eco3-layout``: the patched RTL synthesized with the frozen top's settings, ``eco/cones.py``
against the second ECO's netlist and the joined layout, and ``eco/eco.tcl`` on the joined database
with every start cell kept. The changed rule acts only with the trailing link in RUN, no entry
owing a credit and no response waiting for a slot, so a fourth pattern block holds the entries'
state bits low. 7 of 38,143 endpoints changed, all mended by substituting the trailing RSP and DAT
credit grants at their roots, as in the second ECO.

Run eco3-1 (commit 4d050e9): 131 cells added (127 of the new grants, 4 hold buffers), the second
ECO's 126 grant cells swept, no start cell of the joined database moved or resized, 262 nets
rerouted, final DEF sha256 006d4e21.... Against release 1.4's DEF, sign-off counts 2 cells resized
and 1 moved: the two settle registers. From ``build/eco3/reports/eco.rpt``::

                                    before      after
   setup, slow corner (ps)            15.5       15.5
   setup, fast corner (ps)           187.3      187.3
   hold, slow corner (ps)            -49.9       18.5
   hold, fast corner (ps)            -40.1        6.5

The "before" column is the joined database, whose hold misses are the hop above.

Sign-off
--------

Run hacksaw_lsc_eco3-1 failed ``frozen`` on ``frozen.except``: ``settle[2]`` kept its place, and a
master change alone is no placement change, so its entry matched nothing. It was stopped, the entry
removed, and run hacksaw_lsc_eco3-2 (``signoff run signoff/hacksaw_lsc_eco3.toml --record -j 10``,
on run eco3-1's layout with the configuration of commit a1f74cf, 45 minutes) gave SIGNOFF PASS with
30 checks::

   PASS  frozen       7 of 7 items passed    (placement: frozen.except allows 127 changes)
   PASS  equiv        6 of 6 items passed
   PASS  bench       16 of 16 items passed
   PASS  gatesim     24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS hacksaw_lsc-eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

================================  ========================  ==========================
figure                            second ECO (release 1.4)  third ECO, run -2
================================  ========================  ==========================
setup, func at SS                 +17.2 ps                  +16.5 ps
setup, func at TT / FF            +127.9 / +188.5 ps        +128.3 / +188.3 ps
hold, every mode at FF / SS       +6.0 / +18.1 ps           +6.0 / +18.1 ps
setup, shift at SS                +688.0 ps                 +688.0 ps
cells added / removed             506 / 113                 131 / 126
nets rerouted (sign-off's count)  1,771                     574
power on the workload, TT         233.880 mW                233.881 mW
IR drop                           2.12%                     2.12%
mutants, control                  90.0%, 95.0%              93.3%, 95.0%
================================  ========================  ==========================

Mutants: survivors 13 and 28 as on the released RTL (test plan, section Mutants that no test can
catch); control survivor 105 is the clear handshake's settle count, as in release 1.4 (README, Known
limitations).

DRC
---

The third ECO's GDS differs from the second's in 71 of the 405 windows (``make eco3-windows``). The
sign-off run's default draw and seeds 2 to 9 drew 57 of them, and seeds 10 and 11 two more. For the
last 12, draws of candidate seeds were started and stopped once they had written their window files
(about three minutes each, a scratch script outside the repository that reads those files as
``eco/eco_windows.py`` does), and the seeds whose windows covered the 12 were run in full: 18143,
6582, 147929, 169871, 14, 725395 and 19. All 17 draws passed. Together with the default draw they
drew all 71 changed windows (``make eco3-windows`` with their ``drc`` folders). ``make
drc-union-eco3``, which also counts the second ECO's default draw where the two GDS files are equal,
reports 353 of the 405 windows judged; the 52 others are unchanged from release 1.4 and no passing
draw of either layout drew them.
