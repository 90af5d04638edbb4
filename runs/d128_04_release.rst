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
