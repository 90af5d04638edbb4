Release 1.3: make signoff with --release, and DRC coverage
==========================================================

This record holds the runs that release 1.3 rests on: one ``make signoff`` from a fresh clone with
``--release`` on every sign-off run, the run before it that ran out of memory, and the sign-off DRC
draws whose union judges every window of the ECO's and the derivative's layouts.

make-signoff-10: out of memory
------------------------------

A fresh clone of commit bab1a21 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release``. ``lsc_crc`` gave SIGNOFF PASS (27 checks, lock and record among them).
The frozen top's and the derivative's sign-off runs, side by side as ``make signoff`` then ran them,
were killed by the kernel's out-of-memory killer after their lvs check (frozen top at 591 s,
derivative at 1,063 s), with two sign-off DRC draws and a 6 GB script beside them. The run was
stopped by hand during the ECO's sign-off.

Cause: a sign-off run sizes its parallel steps to 80% of the machine's memory on its own, so two
top-level runs side by side can ask for 1.6 times the machine between them; make-signoff-9 had lost
the same two runs the same way. Commit bd74c87 changes ``make signoff``: the layouts of the released
block and of the derivative are still built side by side (the flow takes minutes), but the three
top-level sign-off runs now go one after another, and the checks and hand-off of both then run side
by side. ``SIGNOFF_FLAGS`` is passed to each sign-off run.

make-signoff-11: every level, --release
---------------------------------------

A fresh clone of commit bd74c87 with an empty build folder ran::

  make signoff SIGNOFF_FLAGS="--release -j 12"

from 07:10 to 09:23 (133 minutes), exit 0. Each sign-off run judged the release bars as well
(``--release``: nothing may be open) on 12 cores. Sign-off DRC draws ran beside it on 3 cores each,
one at a time and from 07:43 two at a time, so two draws ran beside each top-level sign-off run;
from 07:45 a watch would have stopped a draw below 5 GB of free memory, and it never did.

=====================  ==============  ========  ================================================
level                  verdict         checks    run time and notes
=====================  ==============  ========  ================================================
``lsc_crc``            SIGNOFF PASS    27        lock, record 14 of 14
frozen ``hacksaw_lsc`` SIGNOFF PASS    30        1,989 s; levels, goals 4 of 4, record 33 of 33
ECO ``hacksaw_lsc-eco`` SIGNOFF PASS   31        1,970 s; frozen 7 of 7, goals 8 of 8, record 35 of 35
``hacksaw_lsc_128``    SIGNOFF PASS    30        2,360 s; levels, goals 8 of 8, record 34 of 34
=====================  ==============  ========  ================================================

The last line of each run::

  SIGNOFF PASS lsc_crc: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hacksaw_lsc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS hacksaw_lsc-eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS hacksaw_lsc_128: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The derivative's ``record`` check now compares with the rows that make-signoff-9-d128-record wrote,
so its run passes 30 checks where that recording run passed 29.

Final DEFs (sha256), equal to make-signoff-9's and, for the released block, make-signoff-8's:

* ``lsc_crc`` 0cf0ddbb...bc539e
* frozen top 404b4c58...0fcbb47
* ECO d2b7924f...4fa176a30
* ``hacksaw_lsc_128`` 9d8f33ad...1b032e

Every sign-off figure equals make-signoff-9's but the RTL simulation's run time. Slack by mode and corner (ps):

==========================  ===========  ===========  ===========
figure                      frozen top   ECO          derivative
==========================  ===========  ===========  ===========
setup func and bist SS      +18.4        +17.3        +12.4
setup func and bist TT      +128.1       +129.1       +128.8
setup func and bist FF      +188.3       +188.9       +187.5
setup shift SS              +688.0       +688.0       +674.0
hold, every mode, SS        +18.0        +18.0        +28.5
hold, every mode, TT        +10.1        +10.1        +16.0
hold, every mode, FF        +6.0         +6.0         +8.7
==========================  ===========  ===========  ===========

Power 233.8, 233.8 and 237.0 mW; IR drop 2.12%, 2.12% and 1.76% (estimates); mutants 90.0%,
93.3% and 93.3% with control 100% in each; snoop rate at 120 cycles of skew 257, 257 and 1,000 per
1,000 cycles (the derivative's snoop data rate 1,000 too); ``lsc_crc`` setup +63.8 ps SS, hold
+15.0 ps FF.

Own checks and hand-off, in the same run:

* ``make -k checks`` on the ECO's database: 10 passed, 0 failed (scan shift through 40 chains, reset
  X check on the RTL and synthesized netlist, flat timing func +10.9 ps setup SS and +6.4 ps hold FF,
  Vt 0% SLVT of 72,309 cells, clocks, gate-level BIST with and without a forced fault on both
  netlists, macro paths on both netlists, mutant equivalence, floorplan).
* ``make d128-checks``: 10 passed, 0 failed (flat timing func +9.0 ps setup SS and +8.8 ps hold FF,
  Vt 0% SLVT of 87,169 cells, BIST flags macro 13 alone with the forced fault).
* ``make handoff``: four checks pass; read-back func +17.4 ps setup SS, +6.0 ps hold FF.
* ``make d128-handoff``: four checks pass; read-back func +11.3 ps setup SS, +8.7 ps hold FF.

DRC coverage: every window judged
---------------------------------

Sign-off's DRC judges a sample of the die's windows of about 10 um in each run: 81 of the ECO's 405
and 90 of the derivative's 448. ``--seed`` draws another sample, so each extra draw is a sign-off
run ``--only drc --seed N`` in a folder of its own (``make drc-draws-eco``, ``make drc-draws-d128``),
and ``make drc-union-eco`` and ``make drc-union-d128`` (``scripts/drc_union.py``) list the windows
that the passing draws judged together, from the window files that each draw leaves. The script
stops on a draw whose drc check did not pass (``tests/cases/drc_run_failed``).

The sampler favours windows with many signal wires, so after the default and seeds 2 to 21 on the
ECO, 76 windows with little routing (the west strip, over the two west ``lsc_crc`` blocks, and the
north-east corner) had not been drawn, and the last ten seeds had added one to three windows each.
Sign-off's source states the sampler's rule: the draw of a window is fixed by a hash of the top's
name, the seed and the window, weighed by the window's signal wires. That rule was evaluated by a
scratch computation outside the repository for seeds up to 1,000,000, on each layout's wire counts,
and seeds were taken greedily, each the one that drew the most windows not yet judged. It judges no
rule and decides nothing: the union is read from the draws' own window files. The computed windows
equalled the drawn ones window by window for seeds 2 to 7 on the ECO and 2 and 3 on the derivative,
and each new draw added as many windows as computed.

ECO (``make drc-union-eco`` in make-signoff-11's clone at commit 336fa67, on its GDS, with its
default draw and the frozen top's default draw as reference; the seeded draws ran on builds of the
same DEF, d2b7924f...4fa176a30)::

  drc_union: build/eco/final.gds: die 261.684 x 146.340 um, 27 x 15 windows of 9.692 x 9.756 um
  drc_union: build/signoff/hacksaw_lsc_eco: pass, 81 windows drawn, 81 new, 81 so far
  drc_union: drc_eco_seed2: pass, 81 windows drawn, 52 new, 133 so far
  ...
  drc_union: drc_eco_seed21: pass, 81 windows drawn, 1 new, 329 so far
  drc_union: drc_eco_seed18143: pass, 81 windows drawn, 11 new, 340 so far
  drc_union: drc_eco_seed6582: pass, 81 windows drawn, 10 new, 350 so far
  drc_union: drc_eco_seed70994: pass, 81 windows drawn, 9 new, 359 so far
  drc_union: drc_eco_seed147929: pass, 81 windows drawn, 8 new, 367 so far
  drc_union: drc_eco_seed169871: pass, 81 windows drawn, 6 new, 373 so far
  drc_union: drc_eco_seed184192: pass, 81 windows drawn, 6 new, 379 so far
  drc_union: drc_eco_seed794957: pass, 81 windows drawn, 6 new, 385 so far
  drc_union: drc_eco_seed569861: pass, 81 windows drawn, 5 new, 390 so far
  drc_union: drc_eco_seed143602: pass, 81 windows drawn, 4 new, 394 so far
  drc_union: drc_eco_seed570469: pass, 81 windows drawn, 4 new, 398 so far
  drc_union: drc_eco_seed725395: pass, 81 windows drawn, 4 new, 402 so far
  drc_union: drc_eco_seed289942: pass, 81 windows drawn, 3 new, 405 so far
  drc_union: 36 windows differ from build/top/final.gds; its runs count for the other 369
  drc_union: build/signoff/hacksaw_lsc: pass, 68 equal windows drawn, 0 new, 405 so far
  drc_union: 405 of 405 windows judged by a passing draw; not drawn (0): none

The ECO's own 33 passing draws judge all 405 windows; the frozen top's draw adds none.

Derivative (``make drc-union-d128`` in make-signoff-11's clone at commit 336fa67, on its GDS, with
its default draw; the seeded draws ran on a build of the same DEF, 9d8f33ad...1b032e, whose GDS
differs from make-signoff-11's only in date stamps)::

  drc_union: build/d128/final.gds: die 270.486 x 151.200 um, 28 x 16 windows of 9.660 x 9.450 um
  drc_union: build/signoff/hacksaw_lsc_128: pass, 90 windows drawn, 90 new, 90 so far
  drc_union: drc_d128_seed2: pass, 90 windows drawn, 62 new, 152 so far
  drc_union: drc_d128_seed3: pass, 90 windows drawn, 46 new, 198 so far
  drc_union: drc_d128_seed50471: pass, 90 windows drawn, 52 new, 250 so far
  drc_union: drc_d128_seed41468: pass, 90 windows drawn, 39 new, 289 so far
  ...
  drc_union: drc_d128_seed55793: pass, 90 windows drawn, 3 new, 447 so far
  drc_union: drc_d128_seed48: pass, 90 windows drawn, 1 new, 448 so far
  drc_union: 448 of 448 windows judged by a passing draw; not drawn (0): none

Twenty passing draws judge all 448 windows. Every draw of both layouts passed: no marker beyond the
rules that stock blocks break.

CI
--

``.ci/run`` in a fresh clone of commit 336fa67 with an empty HOME passed 11 of 11 in 434 s.
