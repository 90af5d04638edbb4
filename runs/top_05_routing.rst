hacksaw_lsc: detailed routing at the SRAM pins
==============================================

With the CRC blocks in place (run top-15) the top routed globally with about 5% of the die over 100%.
Runs top-16 to top-19 took it through detailed routing. The first three left thousands of faults, all
but a few hundred on M4 at the pin edges of the ordered SRAMs (``fakeregfile_128x64``)::

   [WARNING DRT-9910] 2694 violations are left after 4 rounds; this layout does not close.
   [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

   violation type: Short
           srcs: net:_17997_ net:VSS
           bbox = (76.9980, 38.4000) - (77.0170, 38.4240) on Layer M4

The macro at x = 76.95 um has its pin ``rdata_out[0]`` at 0 to 24 nm from its edge and 48 to 72 nm
up, and the kit's LEF starts a VSS stripe of the same height 48 nm from the edge. Every access to that
pin, by a via from M3 or M5 or by an M4 wire from the channel, needs metal within 24 nm of the
stripe. About a third of the 210 pins of each macro share their height with a supply stripe. The
smaller ``fakeregfile_64x64``, whose stripes start at 96 nm and stand twice as far apart, had few
faults.

Two changes that did not touch the LEF did not help. Putting the SRAM pins on the M5 tracks (top-17)
let the router reach them from M5, and the stacked landing pads on one track doubled the faults. Giving
each orientation its own SRAM grid, so that no M5 strap stands over a pin edge (top-18), removed
nothing, since the shorts were with the macro's own stripes. The macros have no layout, so the
layout now reads copies of their LEFs, written by ``flow/hacksaw_lsc/sram_lef.tcl``, in which every
supply stripe ends 148 nm from both edges, past the start of the M4 obstruction. Sign-off's
``[[macro]]`` entries name the same copies. Both of the other changes were kept, since neither costs
anything and the strap rule is still right.

==========================  ===========  ===========  ===========  ===========
figure                      top-16       top-17       top-18       top-19
==========================  ===========  ===========  ===========  ===========
WNS at global route (ps)    -64.0        -22.0        -154.6       -63.9
router violations           2,694        5,980        2,957        0
WNS on extracted wires      not run      not run      not run      +1.2
hold WNS, extracted (ps)    not run      not run      not run      -0.3
==========================  ===========  ===========  ===========  ===========

Extraction refuses a layout with shorts (RCX-0577), so the first three runs have no routed timing.
The global-route figures vary by about 100 ps between runs that differ only in the SRAM grid, which
says more about the estimate than about the layouts: run top-19 went from -63.9 ps at global routing
to +1.2 ps on extracted wires. These are the flow's own figures at the slow and fast corners; the
sign-off run of this layout has not been made.
