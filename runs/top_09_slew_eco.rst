hacksaw_lsc: slew repair on the routed top
==========================================

Sign-off run hacksaw_lsc-2 found 19 pins over the Liberty slew limit of 0.32 ns at SS on the routed top
of run top-24 (``runs/top_08_signoff.rst``). This record covers the runs that tried to mend them by a
scripted repair on the routed database, and what they showed. All ran on four threads from commit
c7417e4's flow, with only ``flow/hacksaw_lsc/eco.tcl`` changed for runs top-26 and top-27.

Run top-25: the layout made again
---------------------------------

``make crc-gds crc-views top-gds`` in an empty build gave the same top as run top-24: 69,951 cells,
setup +26.2 ps and hold +9.7 ps in the flow's final report, no router violation. ``signoff run
--only electrical`` on it (run top-el1) failed with the same pins as run hacksaw_lsc-2::

   fail slew/func/SS: 19 pins over; worst load_slew28882/A 0.4435 ns (at most 0.32), output8232/A 0.4362 ns
   fail slew/func/TT: 3 pins over; worst load_slew28882/A 0.3889 ns (at most 0.32), output8232/A 0.3847 ns
   fail slew/func/FF: 2 pins over; worst load_slew28882/A 0.363 ns (at most 0.32), output8232/A 0.3599 ns

The routed repair of the final stage had counted 57 slew misses on its own extraction, buffered 45
nets and then measured nothing more. Read in the flow's timer with sign-off's SS parasitics, the same
layout gave the same 19 pins, so the timer agrees and the parasitics differ. Sign-off's extraction gives
every cut layer the resistance of the kit's RC settings (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2
on V6 and V7, 6.3 on V8), which the technology LEF leaves out and the flow's extraction therefore took
as zero. With those values set in the flow, the layout read 25 pins over, a little more pessimistic
than sign-off.

Every failing net is long for the distance between its pins. Examples from the layout of run top-26,
with the routed length by layer:

=================  ========  ==========  ==============================================
net                HPWL um   routed um   driver and load
=================  ========  ==========  ==============================================
net30456           23.2      252.3       BUFx3 at (166.1, 102.3), BUFx2 at (185.0, 98.0)
net30444           25.9      233.2       BUFx8 at (167.2, 74.0), BUFx2 at (183.7, 83.4)
net28838           21.2      229.4       BUFx4 at (182.6, 59.4), BUFx2 at (203.3, 58.9)
net28854           26.4      205.6       BUFx5 at (185.0, 95.6), BUFx2 at (203.3, 87.5)
net28846           20.3      203.6       BUFx4 at (185.7, 74.5), BUFx2 at (203.3, 77.2)
=================  ========  ==========  ==============================================

All of them cross one SRAM of the line-buffer columns (x 155 to 213 um, y 44 to 102 um), from a
channel of a pair to the gap beside it. Over an SRAM only M1 to M4 are closed, but M5 and M7 run
north to south, so M6 is the only layer that crosses an SRAM east to west, and M6 is the most used
layer of the top (63.8% in global routing). The routes are 8 to 11 times as long as the distance
between their pins, with 64 to 167 um on M6 and M7 and 10 to 95 um on M2 and M3, whose resistance
per micron is three to four times that of M6.

Run top-26: repeated rounds
---------------------------

The routed repair measured the extracted wires with the cut resistances, and after the first round of
repair_design, setup and hold repair ran up to three more rounds of repair_design, each on the wires
that the previous detailed route had left:

=======  =========  ========  ==========================
round    setup ps   hold ps   slew misses (flow, SS)
=======  =========  ========  ==========================
0        +26.3      -0.05     57
1        +26.2      +9.7      25
2        +25.3      +9.2      16
3        -30.4      +9.1      9
=======  =========  ========  ==========================

Each round's buffers got routes with new detours (one at 0.549 ns), and the last round cost 56 ps of
setup. The final report read setup -51.7 ps, and the flow's timer with the cut resistances counted 5
pins over. Not taken.

Run top-27: fewer hold buffers, two rounds
------------------------------------------

The first round's hold repair had put in 1,544 buffers for 6 endpoints under 0, because it pads every
endpoint to the flow's 5 ps margin, and 1,529 nets lost their wires. With a margin of 3 ps it took
1,047, and two later rounds repaired slew and setup together:

=======  =========  ========  ==========================
round    setup ps   hold ps   slew misses (flow, SS)
=======  =========  ========  ==========================
0        +26.3      -0.05     57
1        +26.1      +8.3      22
2        +26.2      +8.3      12
final    +26.5      +8.3      10
=======  =========  ========  ==========================

``signoff run --only slack,electrical`` (run top-ecoB): slack passes its 63 items (setup +42.2 ps at
SS, hold +7.9 ps at FF), and electrical fails with 7 pins at SS (worst _052879_/B2 0.521 ns), 6 at TT
and 5 at FF. Fewer pins at SS than run top-25 but a worse worst pin and more at TT and FF, so it was
not taken either: the committed flow stays that of run top-25.

Runs top-28 and top-29: slew repair on the global routes
--------------------------------------------------------

If the detours already stand in the global routes, a slew repair on the routed estimate, ahead of the
timing repair of that stage, should leave the final stage less to do. Two runs tried it from the clock
tree stage on, with a hook that ran repair_design after global routing and antenna repair. Neither
change was committed.

* top-28, ``repair_design -slew_margin 20``: 560 slew misses on the estimate, 460 cells resized and
  628 buffers put in. Setup repair then started from -163.9 ps (an SRAM read address), and hold repair
  put in 6,646 buffers and stopped with no room left in the rows (RSZ-9913) at -67 ps on the fill-bus
  registers. Global route stage: setup -46.2 ps (TNS -368.1 ps), hold -62.1 ps. After detailed routing
  the flow counted 8 slew misses, against 57 in run top-25, but the final report read setup -44.9 ps
  and hold -7.2 ps.
* top-29, ``repair_design`` with no margin: 180 misses, 1,241 buffers in 1,154 nets; setup repair
  started from -107.8 ps, and hold repair again ran out of room. Global route stage: setup -21.0 ps
  (TNS -104.4 ps), hold -51.2 ps. Stopped in detailed routing.

Slew repair on the global routes works for slew, but its buffers take the room that hold repair needs
around the fill-bus registers, and both runs lost setup and hold. Not taken.

Run top-30: a wider stack gap
-----------------------------

The SRAM pairs of each column stood 2.16 um apart in y. With 6.48 um between them (``stack_gap`` in
``flow/hacksaw_lsc/macros.tcl``, not committed), M2 and M4 could cross each column at mid height. Global
routing was less crowded (3.4% of the die over 100%, against 5.7%), and the flow's final report read
setup +21.0 ps and hold +9.9 ps with 65,006 cells. ``signoff run --only slack,electrical`` (run
top-expE): slack passes (setup +20.4 ps, hold +9.7 ps), and electrical fails with 17 slew pins at SS
(worst rebuffer1046/A 0.439 ns), 8 at TT and 4 at FF, and with rst_n meeting logic without a port
buffer. No better than run top-25, so not taken; the crossings need more room than one gap.

What follows
------------

Repair on the routed database moves the problem, since every buffer that it adds is routed through the
same full M6. The cure lies in the floorplan: east-to-west room through the SRAM block, by a stack gap
between the pairs wide enough for M2 and M4 tracks, or by fewer SRAM pairs side by side at one height.
That changes the floorplan and every stage after it, and is open work. The slew misses stay listed in
``signoff/pending``.

The same work ran the checks of the whole run hacksaw_lsc-2 that had not reported on this layout
(run top-rest1, ``--only clocks,sdc,constrained,exceptions,levels,goals``, six cores, 2 hours 7
minutes, most of it in sign-off's exception audit at SS)::

   PASS  exceptions   3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  sdc          30 of 30 items passed
   PASS  levels       1 of 1 items passed
   ERROR goals        0 of 3 items passed
           error bench_req_per_kcycle: this run measured no figure bench_req_per_kcycle; ...

goals reads the bench's throughput figures, which only a run with the bench check measures; it is
judged in the whole run of ``make signoff`` (``runs/top_10_make_signoff.rst``).
