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
