Release 1.2: functional ECO of the snoop macro accesses
=======================================================

Release 1.1 kept three exceptions to the macro access rule (specification, section Macro accesses and
power). Two of them served no latency of the edge table: the snoop CRC macro shared the payload
macro's read enable, so it was read for every RSP entry, and the line buffer was written and read by
snoop DAT flits while the block was quiet after a fault. Release 1.2 takes them out as a functional ECO
on the signed-off layout of release 1.1, whose RTL, scripts and database stay as they are.

The change
----------

``eco/snoop_access.patch`` changes ``rtl/lsc_snoop.sv`` and the bench, and ``make eco-src`` applies it
to a copy in ``build/eco/src``. In the RTL, the CRC macro gets its own read enable, set for a later DAT
arrival and for a ready DAT readout, and the line buffer's write enable and its read at the trailing
port register are gated off while the block is quiet. The early write and read that the edge table
needs stay, and the specification now lists them as its two exceptions.

The bench part of the patch tightens the macro access checks to the new rule. A CRC read must come
with a payload read, and a CRC read of a table row that holds an RSP entry fails the run (a payload
write without a CRC write marks a row as RSP). Any line buffer access from the first quiet edge on
fails too. Every run prints ``FIGURE crc_reads_rsp`` and ``FIGURE line_accesses_quiet``, which count
these accesses over the whole run, and the faults and readout_crc runs now send snoop data after the
fault so that the quiet check has traffic to judge.

The ECO stage (``make eco-layout``) synthesizes the patched RTL with the frozen top's script and
settings, and ``eco/cones.py`` compares the two synthesized netlists endpoint by endpoint on 16,384
random and biased patterns. It then builds the patch against the frozen layout's own netlist, whose
repairs have restructured some gates:

* Where the change reaches a single input of a frozen gate that serves the endpoint alone, as at the
  collar mux of each line buffer read enable, that input moves to the new logic and the gate stays.
* Where another input of the frozen gate can take the change, as the functional input of each
  write enable collar mux, that input moves to one new gate of two standing nets.
* Otherwise the new cone is copied from the patched netlist back to layout nets of the same function.
  A match is trusted only for a function that is 1 on at least 1 in 256 patterns, or for a net of
  the same structure, because rare functions such as decodes of a wide compare can share their few
  patterns.

``eco/eco.tcl`` applies the patch to the frozen top's routed database, sweeps the gates that drive
nothing, places the new cells with every start cell locked, repairs slew and the timing ends that
miss, routes the touched nets, fills, sizes up any new cell whose routed net misses slew, and writes
the results. No flop is added, so no scan chain changes. The sign-off equivalence check proves the
changed layout against the patched RTL's netlist.

Estimate
--------

Written before run eco-1, from the cone comparison of the two synthesized netlists:

* endpoints changed: 18 (the eight line buffer macros' ``ren_in`` and ``wen_in``, the CRC macro's
  ``ren_in`` and the readout's ``line_read_done`` register),
* cells added: 19 from the patch (one AND2 on the shared line read enable, one AND2 on the functional
  input of the eight write enable collar muxes, and 17 gates of the CRC read enable, whose pair
  decode has no net in the layout that the comparison can trust), and up to 6 buffers from the
  repair of slew and hold, so 25,
* cells removed: the repair buffers of the old functional write enable that only it used, about 4,
* nets rerouted: about 40 nets touched by the patch, and as many again of neighbours that the router
  moves, so 80.

The goals of the sign-off configuration are twice these: at most 50 cells added and at most 160 nets
rerouted. Note that trial runs of the stage on builds of the same frozen layout preceded this estimate. They
are described below, and the last of them gave these figures, so the estimate is not a blind one.

Trial runs
----------

The stage was first tried on a dev build of the frozen top made from commit 503584f, whose final
stage gave the figures of make-signoff-5 (setup 15.7 ps, hold 6.5 ps). The sign-off checks named
below ran on each trial's layout with their own ``--out``.

=========  ===============================================  =====================================================
trial      patch                                            result
=========  ===============================================  =====================================================
1          functions from the frozen synthesized netlist,   equiv failed on the CRC macro's ``ren_in``, and
           15 cells, 30 removed                             gate-level runs read the CRC macro in reset
2          functions from the layout's netlist, 14 cells    equiv still failed on the same pin; 5 slew misses
           and a stronger twin for a slow copied NOR2       on a copied NOR2 that drives all eight write
                                                            collars, mended by the resize
3          moved collar mux inputs, trusted matches only,   equiv passed; frozen placement failed on the 4
           19 cells, 4 removed                              removed buffers, which the configuration now lists
=========  ===============================================  =====================================================

In trial 1, an inverter that the patch reused (``_40630_``) drives the complement of its synthesized
function in the layout, because a timing repair had rebuilt the logic around it. In trial 2, the
three inputs of the copied OR3 matched on all patterns, but two of them are 1 on only 7 and 13 of
the 16,384 patterns, and the equivalence check found an input on which one of them differs.

Run eco-1: commit 53e1c51
-------------------------

``make eco-src eco-gds eco-lookup eco-views eco-image`` ran from an empty ``build/eco`` on the dev
build of the frozen top (commit 503584f, final stage setup +15.7 ps, hold +6.5 ps, final DEF
sha256 404b4c58...0fcbb47; make-signoff-5's build was no longer at hand to compare). It took
2 minutes 37 seconds on four threads and gave the layout of trial 3 again (final DEF sha256
c2990db8...ec0d7be1). From ``build/eco/reports/eco.rpt``::

   added: 19 cells, removed: 4 cells (rebuffer545 rebuffer547 rebuffer5427 rebuffer5585)
   resized: 0 cells, moved: 0 start cells, rerouted: 40 nets
                                    before      after
   setup, slow corner (ps)            15.7       15.7
   setup, fast corner (ps)           187.4      187.4
   hold, slow corner (ps)             18.4       18.4
   hold, fast corner (ps)              6.5        6.5

Sign-off of that layout (run hacksaw_lsc_eco-1, 1,895 s) passed 28 checks, among them equiv, rtl,
frozen (7 of 7, the 4 listed removals allowed), slack (63 items), electrical, gatesim (24 items),
mutants, coverage, power, ir, drc, lvs, routing and goals (8 of 8). It failed three:

* design: the bench bound a row recorder into the SRAM models, which the check counts as reaching
  inside the design. Commit 1cd5d91 moves the rows into the models' own test hooks; design (14 of 14)
  and bench (16 of 16) then passed on the ECO's configuration in a scratch copy of the tree.
* levels: ``lsc_crc`` had no sign-off run of its own in the same output folder, which ``make
  signoff`` gives and this single run did not.
* record: ``runs/signoff.csv`` has no row for hacksaw_lsc-eco yet, which a ``--record`` run writes.

==============================  ======================  ======================
figure                          frozen, make-signoff-5  ECO, hacksaw_lsc_eco-1
==============================  ======================  ======================
setup, func at SS               +18.4 ps                +17.3 ps
setup, func at FF               not read                +189.1 ps
hold, func at FF                +6.0 ps                 +6.0 ps
hold, func at SS                not read                +18.0 ps
setup, shift at SS              +688 ps                 +688.0 ps
cells_added / nets_rerouted     none                    19 / 78 (goals 50, 160)
cells_removed / moved / resized none                    4 / 0 / 0
CRC reads of RSP rows           2,000 (workload)        0 (every run)
line accesses while quiet       128 (faults)            0 (every run)
power on the workload, TT       233.8 mW                226.8 mW
IR drop                         2.12% VDD               2.12%
mutants, control                86.7%, 100%            90.0%, 100%
==============================  ======================  ======================

The access counts of the frozen column come from the ECO's bench run on the frozen RTL and its
synthesized netlist, in which the tightened checks fail in 11 of 12 runs. The kit's views charge the
macros per clock edge, so the accesses themselves cost nothing in sign-off's power figure. The figure
still differs by 7.0 mW between the two runs. The cause is the three ``lsc_crc`` blocks: sign-off
counts each with the 2.323 mW of ``lsc_crc``'s own run in the same output folder, which
hacksaw_lsc_eco-1 did not have. Run hacksaw_lsc_eco-2 below had it and read 233.789 mW, against
233.788 mW for the frozen top of the same build; the cells' figures of the two runs, instance by
instance, differ by 1.2 uW in all.

Lookup at the trailing port register
------------------------------------

``make eco-lookup`` times the entry state lookup that would gate the trailing-first line read, on
the layout of eco-1 at the slow corner. From ``build/eco/reports/lookup.rpt``::

   entry state lookup from the trailing DAT port register: arrives at 1087.4 ps, required 1190.5 ps
   line read enable: gate input at 878.3 ps, macro pin at 1085.1 ps, required 1167.8 ps
   lookup on the read enable: arrives at 1294.2 ps, required 1167.8 ps, slack -126.4 ps

The worst lookup path runs from ``u_trail_port.dat_data[578]`` through the state table's mux tree
(``_56344_`` to ``_56379_``) to ``u_snoop.u_admit.c_state[2]``. Put in front of the collar mux of the
line buffer's read enable, it misses by 126 ps, so exception 2 of the specification stays. In trial 2,
whose line read gate came out as an AND2x6, the same projection missed by 56 to 71 ps.


On the layout of eco-2 below, whose line read gate stands nearer the line buffer, the same lookup
arrives at 1,287.9 ps against 1,167.8 ps required (slack -120.1 ps, ``make eco-lookup`` at commit
f65aa6c), so the exception stays.

Record run: hacksaw_lsc_eco-2
-----------------------------

``signoff run signoff/hacksaw_lsc_eco.toml --record`` on a dev build of commit d6760f1, with
``lsc_crc``'s run (SIGNOFF PASS, 27 checks) in the same output folder, and the frozen top's run
beside it. The frozen top and the ECO were rebuilt from an empty build folder, and their final DEFs
were those of the runs above (sha256 404b4c58...0fcbb47 and c2990db8...ec0d7be1). The routed and
floorplan pictures of the frozen top equal ``runs/hacksaw_lsc.png`` and
``runs/hacksaw_lsc_floorplan.png`` byte for byte, which make-signoff-4 drew and make-signoff-5 drew
again.

* ``hacksaw_lsc``: SIGNOFF PASS, 30 checks, record among them (its 31 figures compared with the
  rows that make-signoff-5 wrote: each equal as printed).
* ``hacksaw_lsc-eco``: SIGNOFF PASS, 30 checks; record was not judged, since the run wrote it.
  Commit 7f30bbf holds the rows.

Reading the ECO's timing ends against the frozen top's, the paths from the fault register had lost
much of their margin at SS: the worst setup end through ``u_fault.fault`` fell from +143.5 to
+49.7 ps (``u_snoop.u_admit.u_crc_queue.g_slot[1].u_icg``) and the ``fault`` output from +157.1 to
+66.5 ps, although every figure stayed positive. The patch had hung the write collar gate
``eco_cell_1`` on the fault register's own QN net, an SDFHx1 output, 42 um from the register, and
``eco_cell_0`` on an inverter branch 105 um to the west.

Run eco-2: commit f65aa6c
-------------------------

The stage now takes each input of a new cell from the nearest copy of its signal: the nets reached
from the same root through buffers and pairs of inverters, nearest by the pin closest to the new
cell. Both quiet gates move to ``net2628``, the fault register's BUFx3 branch, which already runs to
the payload macros. From ``build/eco/reports/eco.rpt``::

   tap: eco_cell_0/B from net2629 to net2628, whose nearest pin is 30.8 um away
   tap: eco_cell_1/B from _15549_ to net2628, whose nearest pin is 3.8 um away
   added: 19 cells, removed: 4 cells (rebuffer545 rebuffer547 rebuffer5427 rebuffer5585)
   resized: 0 cells, moved: 0 start cells, rerouted: 41 nets
                                    before      after
   setup, slow corner (ps)            15.7       15.7
   setup, fast corner (ps)           187.4      187.4
   hold, slow corner (ps)             18.4       18.4
   hold, fast corner (ps)              6.5        6.5
   joined: 19 start nets gained a load

The worst paths through the new cells, in the flow's own timing (``eco.rpt``):

==============================================================  ======  ==========  ==========
path                                                            check   eco-1       eco-2
==============================================================  ======  ==========  ==========
``u_readout.u_ready.head_ptr[2]`` to line macro 5 ``ren_in``    setup   +24.1 ps    +38.6 ps
``u_readout.u_ready.head_ptr[2]`` to line macro 2 ``ren_in``    setup   +26.2 ps    +41.2 ps
``u_admit.later_pointer[0]`` to the CRC macro ``ren_in``        hold    +75.2 ps    +78.5 ps
``u_outbound.pool_dat[3]`` to line macro 0 ``wen_in``           hold    +116.1 ps   +111.2 ps
==============================================================  ======  ==========  ==========

Of the start nets that gained a load, the worst setup end is
``u_snoop.u_admit.u_crc_queue.g_slot[14].u_icg`` at +35.2 ps, which read +41.9 ps on the frozen top:
the copied CRC read enable cone shares six inputs with the CRC queue's clock gate enables. A
timing-only sign-off run on this layout (``--only timing,logic``, stopped after slack) read the
fault register's worst setup end at +141.9 ps and the ``fault`` output at +156.9 ps again, and
passed equiv and frozen. The ECO's final DEF has sha256 d2b7924f...4fa176a30.

Run make-signoff-6: commit f65aa6c
----------------------------------

``make signoff`` in a fresh clone of commit f65aa6c, with ``build`` a link
to an empty folder, on four flow threads: 1 hour 44 minutes (16:11 to 17:55), 11.5 GB at most in
one process. The three final DEFs equal those of the dev build above (sha256: ``lsc_crc``
0cf0ddbb..., frozen top 404b4c58...0fcbb47, ECO d2b7924f...4fa176a30). The ECO's record check
compared its figures with the rows of commit 7f30bbf, written on eco-1's layout, since the rows of
eco-2's layout (commit 8b81c7a) came from run hacksaw_lsc_eco-3 while this run went on; both lie
within sign-off's 2% (setup 17.263 against 17.266 ps, wire 994,565 against 994,700 um).

=====================================  =====================================================
step                                   result
=====================================  =====================================================
``lsc_crc`` sign-off                   SIGNOFF PASS, 27 checks
frozen top ``hacksaw_lsc`` sign-off    SIGNOFF PASS, 30 checks; record 33 of 33: every figure
                                       of make-signoff-5 again
ECO ``hacksaw_lsc-eco`` sign-off       SIGNOFF PASS, 31 checks; frozen 7 of 7, goals 8 of 8,
                                       levels, record 35 of 35
``make -k checks`` on the ECO          every check passes (below)
``make handoff`` on the ECO            views written; the Liberty check failed (below)
=====================================  =====================================================

From the ECO's sign-off run (``build/signoff/hacksaw_lsc_eco/report.json``)::

   frozen: ports, pins, pin_order, outline, placement, clock_tree: 0 changes each
           (placement: frozen.except allows 4 changes)
   cells_added 19, cells_removed 4, cells_resized 0, cells_moved 0, nets_rerouted 85
   goals: bench_max_crc_reads_rsp 0 (at most 0), bench_max_line_accesses_quiet 0 (at most 0),
          cells_added 19 (at most 50), nets_rerouted 85 (at most 160)
   slack: setup/func/SS 0.017263 ns, hold/func/FF 0.006028 ns, setup/shift/SS 0.68799 ns
   power: 233.8 mW on the run test=workload, mode func, corner TT
   ir: drop/VDD 2.1166 %, drop/VSS 1.8313 % (at most 2.5)
   mutants: all 93.333 %, 28 of 30 caught (1 others proved equivalent); control 100 %, 20 of 20
   coverage: lines 958 of 958, branches 362 of 364

Setup and hold by mode and corner, sign-off's figures, frozen top and ECO of this run:

==================  ===========  ===========  ==================  ===========  ===========
check               frozen (ps)  ECO (ps)     check               frozen (ps)  ECO (ps)
==================  ===========  ===========  ==================  ===========  ===========
setup, func, SS     +18.4        +17.3        hold, func, SS      +18.0        +18.0
setup, func, TT     +128.1       +129.1       hold, func, TT      +10.1        +10.1
setup, func, FF     +188.3       +188.9       hold, func, FF      +6.0         +6.0
setup, shift, SS    +688.0       +688.0       hold, shift, FF     +6.0         +6.0
output setup, SS    +121.1       +122.3       output hold, SS     +81.7        +83.2
output setup, FF    +285.1       +284.5       output hold, FF     +40.4        +40.0
==================  ===========  ===========  ==================  ===========  ===========

The bist mode gives the func figures. ``make -k checks`` on the ECO's database: scan shift through
all 40 chains (39 of 402 to 404 flops, one of 224; 96 bits each, none wrong), the reset X check on
the RTL and the synthesized netlist, flat timing across the hierarchy (func setup +10.9 ps at the
slow corner and hold +6.4 ps at the fast one; shift +788.9 and +6.4 ps), Vt mix (0% SLVT of 72,309
cells), clocks (``clk`` 264.0 to 357.0 ps at SS), gate-level BIST with and without a forced fault on
both netlists (1,288 cycles; only macro 13 flagged when it is stuck), macro paths on both netlists
(read data straight to the flops, one collar mux on every input; the layout's input repeaters 179,
against 175 on the frozen top), the mutant equivalence check and the floorplan check (10 of 10).

``make handoff`` wrote every view from the ECO's database, and three of its four checks passed. The
Liberty check failed on 26 AHB ports without an arc: the unread inputs and constant outputs that the
sign-off configuration lists, which the check no longer found once the configuration had been split
into included files (commit 81f9432). Commit a881abe makes it follow the includes and read the ECO's
configuration; ``make handoff`` again in the same clone at that commit (6 minutes 34 seconds)
passed all four checks: abstract, Liberty (26 ports that need no arc, 3,193 ports checked, least
spare time 31.6 ps at ``trail_dat_flitv``), documents, and the read-back of the hand-off views and
SDCs (func setup +17.4 ps at the slow corner, hold +6.0 ps at the fast one). With
``HANDOFF_CHECK_TOML=tests/cases/signoff_without_allow.toml`` the Liberty check fails again on the
26 ports.

Mutants: sign-off draws them from the RTL that it checks, and the ECO's patch changes
``lsc_snoop.sv``, so the two draws differ at number 14. The frozen RTL's mutant 14 (``write_hit``
without its reset) survives there, as the test plan explains; the ECO's mutant 14 holds the new
quiet gate of the line write open (``'!quiet' stuck at 1``), and run readout_crc catches it. Sign-off
proved mutant 28 (bit 2 of the broadcast address in a 64-deep compare) equivalent in both runs;
survivors 12 and 13 are the same in both draws. The frozen top's run also proved mutant 28 equivalent (27 of 30 caught; survivors
12, 13 and 14). In run hacksaw_lsc_eco-3, which ran beside make-signoff-6, the same proof did not
finish and mutant 28 stood as a survivor (27 of 30, 90%), so the proof's outcome depends on the
machine's load; ``make checks-mutant-equivalence`` settles it in every run.

Run release-4: commit 8b81c7a
-----------------------------

``signoff run --release`` of the three levels, one after another, each with its own ``--out``, in a
clean clone of commit 8b81c7a whose ``build`` links to the dev build of hacksaw_lsc_eco-3 (the same
three final DEFs as make-signoff-6):

* ``lsc_crc``: SIGNOFF PASS, 27 checks.
* ``hacksaw_lsc``: SIGNOFF PASS, 30 checks, lock and record among them.
* ``hacksaw_lsc-eco``: SIGNOFF PASS, 31 checks, lock, frozen, goals, levels and record (35 of 35,
  against the rows of eco-2's layout) among them.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 10 of 10 at commit 8b81c7a in 427 s.

Run make-signoff-7: commit 865952b
----------------------------------

``make signoff`` again, in a fresh clone of commit 865952b (the hand-off check mended, the ECO's
record rows of eco-2's layout) with an empty build folder: 88 minutes (18:23 to 19:51), 12.0 GB at
most in one process, exit 0. ``lsc_crc`` SIGNOFF PASS (27 checks), frozen top SIGNOFF PASS (30,
record 33 of 33), ECO SIGNOFF PASS (31, record 35 of 35); ``make -k checks`` passed every check
(flat timing func +10.9 ps setup at the slow corner, +6.4 ps hold at the fast one; floorplan 10 of
10), and ``make handoff`` passed its four checks (read-back func +17.4 ps setup, +6.0 ps hold). The
three final DEFs equal make-signoff-6's, and so does every sign-off figure of the three runs but
the RTL simulation's run time. Mutants: ECO 28 of 30 (93.3%), frozen top 27 of 30 (90%), mutant 28
proved equivalent in both. CI (``.ci/run``, fresh clone, empty HOME) passed 10 of 10 at 865952b in
378 s.

Run make-signoff-8: commit b9065f8
----------------------------------

``make signoff`` in a fresh clone of commit b9065f8, whose design, constraint, flow, ECO and
sign-off files are those of 865952b, with an empty build folder: 97 minutes (20:29 to 22:07),
exit 0. ``lsc_crc`` SIGNOFF PASS (27 checks), frozen
top SIGNOFF PASS (30, record passed), ECO SIGNOFF PASS (31, frozen 7 of 7, goals 8 of 8, record
passed). The three final DEFs equal make-signoff-7's (sha256 0cf0ddbb...bc539e, 404b4c58...0fcbb47,
d2b7924f...4fa176a30); the ECO's GDS has make-signoff-7's size and differs from it only in the date
fields of its library and structure headers (990 bytes, all in BGNLIB and BGNSTR records). Every
sign-off figure equals make-signoff-7's but the RTL simulation's run time and the frozen top's
mutant score: there the proof that mutant 28 is equivalent did not finish while eight DRC-only runs
ran beside it (below), so it counts as a survivor, 26 of 30 (86.7%, at least 85% needed); the ECO's
run proved it (28 of 30, 93.3%). ``make checks-mutant-equivalence`` in the same run found the
mutant changes the compare for no address.

``make -k checks`` on the ECO's database passed every check, with the figures of make-signoff-7:
scan shift through 40 chains, reset X check on the RTL and the synthesized netlist, flat timing
(func +10.9 ps setup at SS, +6.4 ps hold at FF; shift +788.9 and +6.4 ps; bist as func), Vt mix
(0.0% SLVT of 72,309 cells), clocks, gate-level BIST with and without a forced fault on both
netlists, macro paths on both netlists, mutant equivalence and the floorplan check (10 of 10).
``make handoff`` passed its four checks; read-back of the hand-off views and SDCs:

========  ======  ==============  =============
mode      corner  setup WNS (ps)  hold WNS (ps)
========  ======  ==============  =============
func      slow    +17.4           +18.0
func      fast    +188.4          +6.0
shift     slow    +791.8          +18.0
shift     fast    +864.2          +6.0
bist      slow    +17.4           +18.0
bist      fast    +188.4          +6.0
========  ======  ==============  =============

DRC draws on the ECO's GDS: runs drc-eco-seed-2 to drc-eco-seed-9
----------------------------------------------------------------

Sign-off's DRC judges 81 of the top's 405 windows a run. To learn which windows the ECO changed,
``make eco-windows`` (``eco/eco_windows.py``, commit 49be5aa) XORs the ECO's GDS with the frozen
top's, layer by layer and flattened, on the grid of 27 by 15 windows of 9.692 x 9.756 um: they
differ in 36 windows, in the cell layers in 6 of them (the 19 added cells and the 4 removed
buffers) and in the metal and via layers in up to 33 (the rerouted nets). The script reads the
window that each GDS file of a DRC run's folder covers, and counts the changed windows that the
run drew. It judges no rule.

``signoff run signoff/hacksaw_lsc_eco.toml --only drc --seed N``, each with its own ``--out``, in
the clone of make-signoff-7 (commit 865952b), on its ECO GDS, whose DEF equals make-signoff-8's:

===========  ========  =====================  ================
seed         result    changed windows drawn  time (s)
===========  ========  =====================  ================
default      pass      13 of 36               763 (make-signoff-7's ECO run)
2            pass      11                     577
3            pass      16                     636
4            pass      23                     428
5            pass      15                     400
6            pass      10                     503
7            pass      15                     447
8            pass      12                     369
9            pass      12                     390
===========  ========  =====================  ================

Together the nine draws judged all 36 changed windows (``make eco-windows`` with the nine runs'
``drc`` folders: "the runs drew 36 of the 36 changed windows; not drawn: none"), with no marker
beyond a stock block's. The same script on make-signoff-8's frozen and ECO GDS, with the drc folders
of make-signoff-8's and release-5's ECO runs and of seeds 2 to 9, found the same 36 windows, 13 of
them in each default draw, and all 36 drawn. Seeds 7 to 9 were run because seeds up to 6 had left (20, 3), (16, 10) and
(17, 9) undrawn; no run was left out. Windows of the die that none of the nine draws drew, and
that the ECO did not change, were judged only by the frozen top's seven draws.

Run release-5: commit 49be5aa
-----------------------------

``signoff run --release`` of the three levels, each with its own ``--out``, in make-signoff-8's
clone brought to commit 49be5aa (it adds ``eco/eco_windows.py`` and the ``eco-windows`` target;
no design, flow or sign-off file changed), on make-signoff-8's build:

* ``lsc_crc``: SIGNOFF PASS, 27 checks, lock and record among them.
* ``hacksaw_lsc``: SIGNOFF PASS, 30 checks, lock and record (33 of 33) among them; mutants 27 of 30
  (90%), mutant 28 proved equivalent.
* ``hacksaw_lsc-eco``: SIGNOFF PASS, 31 checks, lock, frozen (7 of 7), goals (8 of 8), levels and
  record (35 of 35) among them; mutants 28 of 30 (93.3%).

The lsc_crc run went beside the frozen top's, and the ECO's beside the frozen top's second half: at
most two top-level sign-off runs at a time.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 10 of 10 at commit c28361f, which names
release 1.2's commit in the README, in 378 s.

Runs that did not finish
------------------------

A first ``make signoff`` from a clone of commit 7f30bbf, and a first ``--release`` of the three
levels on the dev build, ran beside a timing-only sign-off run and the record run: with four
top-level sign-off runs at once the machine ran out of memory, and the kernel stopped processes
of three of them. Both were stopped and started again as make-signoff-6 and release-4, with at most
two top-level sign-off runs at a time.

Open
----

* The frozen top's final DEF could not be compared with make-signoff-5's, whose build is gone; the
  routed and floorplan pictures drawn from it equal the committed ones, and its record check passes.
* Exception 2 (the trailing-first line read) stays: the lookup misses by 120 ps at SS.
* The ECO's record rows were renewed after make-signoff-6 had started; make-signoff-6 compared the
  ECO with the rows of eco-1's layout, release-4 with those of eco-2's.
* Sign-off's DRC of the ECO is a sample: nine draws covered the 36 windows that the ECO changed, and
  the rest of the die only as far as the frozen top's seven draws and these nine reached it.
* The proof that mutant 28 is equivalent finishes or not with the machine's load (make-signoff-8's
  frozen top: not finished, 26 of 30, still above the 85% bar); the project's own check settles it.
