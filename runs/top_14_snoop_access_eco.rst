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
still differs by 7.0 mW between the two runs, and the cause was not found.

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

Not run
-------

``make signoff`` from a fresh clone with an empty build folder was not run for release 1.2, so no run
has signed off ``lsc_crc``, the frozen top and the ECO together, ``--release`` was not run on any of
the three, and CI was not run on these commits. The frozen top's DEF could not be compared with
make-signoff-5's, whose build is gone.
